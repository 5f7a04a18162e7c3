#!/usr/bin/env python3
"""Cells of a flat ASAP7 netlist (Verilog or DEF) by unit and kind, and the cells the layout added.

  cell_breakdown.py NETLIST.v|LAYOUT.def
"""
import argparse
import collections
import re
import sys

# Rows, first match wins; a named cell carries its hierarchy in its name
UNITS = [
    ("input stage", r"u_input_stage\."),
    ("cube store", r"u_cube_store\.(?!u_z_former\.)"),
    ("z former", r"u_cube_store\.u_z_former\."),
    ("sequencer", r"u_decoder_core\.u_sequencer\."),
    ("lanes", r"u_decoder_core\.g_lane\["),
    ("update network", r"u_decoder_core\.u_network\.(?!g_queue\[)"),
    ("flip queues", r"u_decoder_core\.u_network\.g_queue\["),
    ("syndrome stores", r"u_decoder_core\.g_store\["),
    ("decoder core, rest", r"u_decoder_core\."),
    ("output stage", r"u_output_stage\."),
    ("resets and crossings", r"u_(core|apb)_reset\w*\.|u_apb_regs\.u_\w*(crossing|handshake)\."),
    ("APB registers", r"u_apb_regs\."),
    ("other named", r"\S+\."),
]
UNIT_NAMES = [name for name, _ in UNITS]
UNIT_PATTERNS = [(name, re.compile(pattern)) for name, pattern in UNITS]

# Cells the layout adds, by name prefix
ORIGINS = [
    ("clock tree", r"(clkbuf|clkload|delaybuf|macro_clock_buffer_)"),
    ("hold", r"hold\d"),
    ("repair", r"(rebuffer|split|wire|load_slew|max_cap|remap|clone)\d"),
    ("port buffer", r"(port_buffer_|input\d|output\d)"),
    ("scan_en tree", r"scan_enable_buffer"),
    ("spare", r"spare_"),
    ("tap", r"(TAP_|PHY_)"),
    ("fill", r"(FILLER|DECAP|FILL)"),
]
ORIGIN_PATTERNS = [(name, re.compile(pattern)) for name, pattern in ORIGINS]
LAYOUT_COLUMNS = ["repair", "hold", "clock tree", "scan_en tree", "port buffer"]
MAPPER_NAME = re.compile(r"_\d+_$")
SPLIT_NAME = re.compile(r"(.+)_(\d+)$")

KINDS = ["flop", "clock gate", "logic", "buffer", "macro"]
PHYSICAL = ("tap", "fill")

# ASAP7 output pins; macro outputs end in _out
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN"}


class NetlistError(Exception):
    pass


def cell_kind(master):
    """The flow's own classes of cells."""
    if "_ASAP7_" not in master:
        return "macro"
    if master.startswith("TAPCELL"):
        return "tap"
    if master.startswith(("FILLER", "DECAP")):
        return "fill"
    if master.startswith("ICG"):
        return "clock gate"
    if re.match(r"(SDF|DFF|DHL|DLL)", master):
        return "flop"
    if re.match(r"(BUF|INV|HB)", master):
        return "buffer"
    return "logic"


def is_output(pin):
    return pin in OUTPUT_PINS or pin.endswith("_out")


class Design:
    """Instances, their pins' nets and the ports, whatever the format."""

    def __init__(self):
        self.names = []
        self.masters = []
        self.pins = []  # per instance: [(pin, net id)]
        self.net_ids = {}
        self.input_ports = set()  # net ids
        self.declared = None  # instance count that the file states or a raw count of it

    def net(self, name):
        index = self.net_ids.get(name)
        if index is None:
            index = len(self.net_ids)
            self.net_ids[name] = index
        return index

    def add(self, name, master, connections):
        self.names.append(name)
        self.masters.append(master)
        self.pins.append([(pin, self.net(net)) for pin, net in connections])


# ------------------------------------------------------------------ Verilog

TOKEN = re.compile(r"""
    (?P<skip>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<word>[A-Za-z_][\w$]*)
  | (?P<punct>[()\[\]{},;:.=#])
  | (?P<bad>.)
""", re.X | re.S)
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "wand", "wor"}
RAW_INSTANCE = re.compile(r"^[ \t]*([A-Za-z_][\w$]*)[ \t]+(\\\S+|[A-Za-z_][\w$]*)[ \t]*(\(|#)", re.M)
KEYWORDS = {"module", "macromodule"} | DECLARATIONS | {"assign", "endmodule"}


class VerilogReader:
    def __init__(self, path):
        text = open(path, encoding="utf-8", errors="replace").read()
        self.tokens = self.tokenize(text)
        self.position = 0
        self.vectors = {}
        self.aliases = {}
        self.design = Design()
        bare = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
        self.design.declared = sum(1 for match in RAW_INSTANCE.finditer(bare) if match.group(1) not in KEYWORDS)
        del bare
        del text
        self.read()

    @staticmethod
    def tokenize(text):
        tokens = []
        for match in TOKEN.finditer(text):
            kind = match.lastgroup
            if kind == "skip":
                continue
            if kind == "bad":
                line = text.count("\n", 0, match.start()) + 1
                raise NetlistError("line %d: unexpected character %r" % (line, match.group()))
            value = match.group()
            if kind == "escaped":
                value = value[1:]
            tokens.append((kind, value))
        return tokens

    def peek(self):
        if self.position >= len(self.tokens):
            raise NetlistError("unexpected end of file")
        return self.tokens[self.position]

    def take(self, expected=None):
        token = self.peek()
        self.position += 1
        if expected is not None and token[1] != expected:
            raise NetlistError("expected %r, found %r (token %d)" % (expected, token[1], self.position))
        return token

    def skip_parenthesised(self):
        self.take("(")
        depth = 1
        while depth:
            value = self.take()[1]
            if value == "(":
                depth += 1
            elif value == ")":
                depth -= 1

    def identifier(self):
        kind, value = self.take()
        if kind not in ("word", "escaped"):
            raise NetlistError("expected a name, found %r (token %d)" % (value, self.position))
        return value

    def read(self):
        modules = 0
        while self.position < len(self.tokens):
            kind, value = self.take()
            if value not in ("module", "macromodule"):
                raise NetlistError("expected a module, found %r" % value)
            modules += 1
            if modules > 1:
                raise NetlistError("more than one module: the netlist must be flat")
            self.module()

    def range_bits(self):
        self.take("[")
        high = int(self.take()[1])
        self.take(":")
        low = int(self.take()[1])
        self.take("]")
        step = -1 if high >= low else 1
        return list(range(high, low + step, step))

    def module(self):
        self.identifier()
        if self.peek()[1] == "#":
            self.take()
            self.skip_parenthesised()
        if self.peek()[1] == "(":
            self.take()
            direction, bits = None, None
            while self.peek()[1] != ")":
                kind, value = self.peek()
                if value in DECLARATIONS:
                    self.take()
                    if value in ("input", "output", "inout"):
                        direction, bits = value, None
                    continue
                if value == "signed":
                    self.take()
                    continue
                if value == "[":
                    bits = self.range_bits()
                    continue
                if value == ",":
                    self.take()
                    continue
                name = self.identifier()
                if direction is not None:
                    self.declare(direction, bits, name)
            self.take(")")
        self.take(";")
        while True:
            kind, value = self.peek()
            if value == "endmodule":
                self.take()
                return
            if value in DECLARATIONS:
                self.declaration()
            elif value == "assign":
                self.assignment()
            elif value in ("parameter", "localparam", "defparam", "specify", "initial", "always"):
                raise NetlistError("%s is not a gate-level statement" % value)
            else:
                self.instance()

    def declare(self, head, bits, name):
        names = [name] if bits is None else ["%s[%d]" % (name, bit) for bit in bits]
        if bits is not None:
            self.vectors[name] = names
        for bit in names:
            net = self.design.net(bit)
            if head == "input":
                self.design.input_ports.add(net)

    def declaration(self):
        head = self.take()[1]
        bits = None
        while True:
            kind, value = self.peek()
            if value in DECLARATIONS or value == "signed":
                self.take()
            elif value == "[":
                bits = self.range_bits()
            elif value == "=":
                raise NetlistError("a net declaration with an assignment is not read")
            elif value == ",":
                self.take()
            elif value == ";":
                self.take()
                return
            else:
                self.declare(head, bits, self.identifier())

    def expression(self):
        """The bits of an expression, most significant first; None for a constant bit."""
        kind, value = self.peek()
        if value == "{":
            self.take()
            if self.peek()[0] == "number" and self.tokens[self.position + 1][1] == "{":
                count = int(self.take()[1])
                inner = self.expression()
                self.take("}")
                return inner * count
            bits = []
            while True:
                bits.extend(self.expression())
                if self.peek()[1] == ",":
                    self.take()
                    continue
                self.take("}")
                return bits
        if kind == "number":
            self.take()
            match = re.match(r"(\d*)\s*'", value)
            width = int(match.group(1)) if match and match.group(1) else 1
            return [None] * width
        name = self.identifier()
        if self.peek()[1] == "[":
            self.take()
            high = int(self.take()[1])
            if self.peek()[1] == ":":
                self.take()
                low = int(self.take()[1])
                self.take("]")
                step = -1 if high >= low else 1
                return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)]
            self.take("]")
            return ["%s[%d]" % (name, high)]
        if kind == "word" and name in self.vectors:
            return list(self.vectors[name])
        return [name]

    def assignment(self):
        self.take("assign")
        while True:
            left = self.expression()
            self.take("=")
            right = self.expression()
            if len(left) != len(right):
                raise NetlistError("assign of %d bits from %d" % (len(left), len(right)))
            for target, source in zip(left, right):
                if target is not None and source is not None:
                    self.aliases.setdefault(source, []).append(target)
            if self.peek()[1] == ",":
                self.take()
                continue
            self.take(";")
            return

    def instance(self):
        master = self.identifier()
        if self.peek()[1] == "#":
            self.take()
            self.skip_parenthesised()
        name = self.identifier()
        if self.peek()[1] == "[":
            raise NetlistError("instance arrays are not read (%s)" % name)
        self.take("(")
        connections = []
        while self.peek()[1] != ")":
            if self.peek()[1] == ",":
                self.take()
                continue
            if self.peek()[1] != ".":
                raise NetlistError("%s: connections by position are not read" % name)
            self.take(".")
            pin = self.identifier()
            self.take("(")
            if self.peek()[1] != ")":
                for bit in self.expression():
                    if bit is not None:
                        connections.append((pin, bit))
            self.take(")")
        self.take(")")
        self.take(";")
        self.design.add(name, master, connections)

    def result(self):
        design = self.design
        if self.aliases:
            merge_aliases(design, self.aliases)
        return design


def merge_aliases(design, aliases):
    """An assign joins two nets into one."""
    parent = {}

    def root(net):
        while parent.get(net, net) != net:
            net = parent[net]
        return net

    for source, targets in aliases.items():
        for target in targets:
            a, b = root(design.net(source)), root(design.net(target))
            if a != b:
                parent[b] = a
    for pins in design.pins:
        for index, (pin, net) in enumerate(pins):
            pins[index] = (pin, root(net))
    design.input_ports = {root(net) for net in design.input_ports}


# ------------------------------------------------------------------ DEF

def def_name(text):
    return re.sub(r"\\(.)", r"\1", text)


def read_def(path):
    design = Design()
    components = {}
    directions = {}
    stated = None
    section = None
    statement = []
    routing = False  # past a net's connections, up to its ';'
    with open(path, encoding="utf-8", errors="replace") as handle:
        for line in handle:
            if routing:
                if ";" not in line:
                    continue
                routing = False
                statement = []
                continue
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                    if section == "COMPONENTS":
                        stated = int(words[1])
                continue
            if words[0] == "END":
                if section == "NETS" and statement:
                    raise NetlistError("net %s has no end" % statement[1])
                section = None
                statement = []
                continue
            for word in words:
                if section == "NETS" and word == "+":
                    def_net(design, components, directions, statement)
                    routing = True
                    break
                if word == ";":
                    if section == "COMPONENTS":
                        if len(statement) < 3 or statement[0] != "-":
                            raise NetlistError("cannot read component: %s" % " ".join(statement[:6]))
                        components[def_name(statement[1])] = (statement[2], [])
                    elif section == "PINS":
                        if "DIRECTION" in statement:
                            directions[def_name(statement[1])] = statement[statement.index("DIRECTION") + 1]
                    else:
                        def_net(design, components, directions, statement)
                    statement = []
                    continue
                statement.append(word)
            if routing and ";" in line[line.index("+"):]:
                routing = False
                statement = []
    if stated is None:
        raise NetlistError("no COMPONENTS section")
    design.declared = stated
    for name, (master, pins) in components.items():
        design.add(name, master, pins)
    return design


def def_net(design, components, directions, statement):
    """One net's connections: ( instance pin ) or ( PIN port )."""
    if len(statement) < 2 or statement[0] != "-":
        raise NetlistError("cannot read net: %s" % " ".join(statement[:6]))
    net = def_name(statement[1])
    items = statement[2:]
    if len(items) % 4:
        raise NetlistError("cannot read the connections of net %s" % net)
    for index in range(0, len(items), 4):
        opening, owner, pin, closing = items[index:index + 4]
        if opening != "(" or closing != ")":
            raise NetlistError("cannot read the connections of net %s" % net)
        owner, pin = def_name(owner), def_name(pin)
        if owner == "PIN":
            if directions.get(pin, "INPUT") == "INPUT":
                design.input_ports.add(design.net(net))
        elif owner in components:
            components[owner][1].append((pin, net))
        else:
            raise NetlistError("net %s names an unknown component %s" % (net, owner))


def read_netlist(path):
    if path.endswith(".def"):
        return read_def(path)
    return VerilogReader(path).result()


# ------------------------------------------------------------------ classes

def unit_of_name(name):
    for unit, pattern in UNIT_PATTERNS:
        if pattern.match(name):
            return unit
    return None


def origin_of_name(name, names, kind):
    """'synthesis' for the mapper's and the RTL's cells, else the layout's class."""
    for origin, pattern in ORIGIN_PATTERNS:
        if pattern.match(name):
            return origin
    if MAPPER_NAME.match(name):
        return "synthesis"
    split = SPLIT_NAME.match(name)
    if split and kind in ("logic", "buffer") and split.group(1) in names:
        # a cell split off for one load is named after that load
        return "repair"
    if "." in name:
        return "synthesis"
    return "unrecognised"


# ------------------------------------------------------------------ attribution

class Attribution:
    """Units of the named cells, and of every other cell through its connections.

    A named cell (register, clock gate, macro) belongs to the unit in its name.
    Any other cell takes the unit that holds most of the named cells that its
    outputs reach through cells that are neither registers nor macros; a clock
    path also passes from a clock gate's CLK to its GCLK. A cell whose outputs
    reach no named cell takes the majority of the named cells that reach its
    inputs in the same way. Ties go to the unit listed first.
    """

    def __init__(self, design):
        self.design = design
        count = len(design.names)
        self.kinds = [cell_kind(master) for master in design.masters]
        names = set(design.names)
        self.origins = [origin_of_name(design.names[index], names, self.kinds[index]) for index in range(count)]
        self.units = [None] * count
        self.rule = [None] * count
        self.by_inputs = [None] * count  # the other order, to show how far the estimate can move
        anchors = []
        for index, name in enumerate(design.names):
            if self.origins[index] == "synthesis" and not MAPPER_NAME.match(name):
                unit = unit_of_name(name)
                if unit is not None:
                    self.units[index] = unit
                    self.rule[index] = "name"
                    anchors.append(index)
        order = {unit: position for position, unit in enumerate(UNIT_NAMES)}
        anchors.sort(key=lambda index: order[self.units[index]])
        self.bit = {}
        self.unit_ranges = []
        for position, index in enumerate(anchors):
            self.bit[index] = position
        start = 0
        for unit in UNIT_NAMES:
            end = start
            while end < len(anchors) and self.units[anchors[end]] == unit:
                end += 1
            self.unit_ranges.append((unit, start, end))
            start = end
        self.build_graph()
        self.forward = self.propagate(forward=True)
        self.backward = self.propagate(forward=False)
        self.assign()

    def build_graph(self):
        design = self.design
        count = len(design.names)
        self.drivers = collections.defaultdict(list)
        self.loads = collections.defaultdict(list)
        for index in range(count):
            if self.kinds[index] in PHYSICAL:
                continue
            for pin, net in design.pins[index]:
                if is_output(pin):
                    self.drivers[net].append(index)
                else:
                    self.loads[net].append((index, pin))
        self.multiple_drivers = [net for net, drivers in self.drivers.items()
                                 if len(drivers) + (net in design.input_ports) > 1]

    def passes(self, index):
        """Cells that a cone runs through: neither registers nor macros, and not named."""
        return self.kinds[index] in ("logic", "buffer") and index not in self.bit

    def propagate(self, forward):
        """The named cells that each cell's outputs (or inputs) reach, as a bit set."""
        design = self.design
        count = len(design.names)
        reach = [0] * count
        depends = [[] for _ in range(count)]  # cells whose set is needed first
        for index in range(count):
            if self.kinds[index] in PHYSICAL:
                continue
            through_gate = forward and self.kinds[index] == "clock gate"
            if index in self.bit and not through_gate:
                continue
            for pin, net in design.pins[index]:
                if forward and is_output(pin):
                    for load, load_pin in self.loads.get(net, ()):
                        if load in self.bit:
                            reach[index] |= 1 << self.bit[load]
                        if self.passes(load) or (self.kinds[load] == "clock gate" and load_pin == "CLK"):
                            depends[index].append(load)
                elif not forward and not is_output(pin):
                    for driver in self.drivers.get(net, ()):
                        if driver in self.bit:
                            reach[index] |= 1 << self.bit[driver]
                        elif self.passes(driver):
                            depends[index].append(driver)
        waiting = [len(items) for items in depends]
        users = [[] for _ in range(count)]
        for index, items in enumerate(depends):
            for item in items:
                users[item].append(index)
        ready = [index for index in range(count) if waiting[index] == 0]
        while ready:
            index = ready.pop()
            for user in users[index]:
                reach[user] |= reach[index]
                waiting[user] -= 1
                if waiting[user] == 0:
                    ready.append(user)
        # combinational loops, if any: settle by repetition
        looped = [index for index in range(count) if waiting[index] > 0]
        changed = True
        while changed and looped:
            changed = False
            for index in looped:
                value = reach[index]
                for item in depends[index]:
                    value |= reach[item]
                if value != reach[index]:
                    reach[index] = value
                    changed = True
        self.loops = len(looped)
        return reach

    def majority(self, bits):
        best, best_count = None, 0
        for unit, start, end in self.unit_ranges:
            if end == start:
                continue
            number = ((bits >> start) & ((1 << (end - start)) - 1)).bit_count()
            if number > best_count:
                best, best_count = unit, number
        return best

    def assign(self):
        for index in range(len(self.design.names)):
            if self.units[index] is not None or self.kinds[index] in PHYSICAL:
                continue
            if self.origins[index] == "spare":
                continue
            forward = self.majority(self.forward[index]) if self.forward[index] else None
            backward = self.majority(self.backward[index]) if self.backward[index] else None
            self.units[index] = forward or backward
            self.by_inputs[index] = backward or forward
            self.rule[index] = "outputs" if forward else "inputs" if backward else "none"


# ------------------------------------------------------------------ report

def table(header, rows, first_width=24):
    widths = [first_width] + [max(9, len(title) + 1) for title in header[1:]]
    lines = []
    for row in [header] + rows:
        cells = [str(row[0]).ljust(widths[0])]
        for value, width in zip(row[1:], widths[1:]):
            text = "{:,}".format(value) if isinstance(value, int) else str(value)
            cells.append(text.rjust(width))
        lines.append("".join(cells).rstrip())
    return lines


def name_prefix(name):
    for origin, pattern in ORIGIN_PATTERNS:
        match = pattern.match(name)
        if match:
            return re.sub(r"\d+$", "", match.group()) + "*"
    if SPLIT_NAME.match(name):
        return "LOADNAME_N"
    return re.sub(r"\d.*", "", name) + "*"


def spare_region(name):
    match = re.match(r"spare_([A-Za-z]+)", name)
    return match.group(1) if match else "other"


def report(path, design, attribution):
    kinds, origins, units, rules = attribution.kinds, attribution.origins, attribution.units, attribution.rule
    count = len(design.names)
    layout = any(origin != "synthesis" for origin in origins)
    columns = [column for column in LAYOUT_COLUMNS if column in origins]
    by_unit = collections.defaultdict(collections.Counter)
    rows_order = UNIT_NAMES + ["spare cells", "not attributed"]
    physical = collections.Counter()
    for index in range(count):
        kind, origin = kinds[index], origins[index]
        if kind in PHYSICAL:
            physical[(origin if origin in PHYSICAL else "unrecognised", kind)] += 1
            continue
        if origin == "spare":
            row = "spare cells"
        elif units[index] is None:
            row = "not attributed"
        else:
            row = units[index]
        by_unit[row][kind] += 1
        by_unit[row]["total"] += 1
        if origin in columns:
            by_unit[row][origin] += 1
        by_unit[row]["rule " + str(rules[index])] += 1
        if origin != "spare":
            other = units[index] if rules[index] == "name" else attribution.by_inputs[index]
            by_unit[other or "not attributed"]["inputs first"] += 1

    lines = ["Cells of %s (%s)" % (path, "DEF" if path.endswith(".def") else "Verilog"), ""]
    header = ["unit", "flops", "ICGs", "logic", "buf/inv", "macros", "total"] + columns
    rows = []
    totals = collections.Counter()
    for row in rows_order:
        counts = by_unit.get(row)
        if not counts and row in ("other named", "spare cells", "not attributed"):
            continue
        counts = counts or collections.Counter()
        rows.append([row] + [counts[kind] for kind in KINDS] + [counts["total"]] + [counts[column] for column in columns])
        totals.update(counts)
    rows.append(["all cells"] + [totals[kind] for kind in KINDS] + [totals["total"]] + [totals[column] for column in columns])
    lines += table(header, rows)
    placed = totals["total"] - totals["macro"]
    lines += ["", "placed cells (all cells less macros, taps and fill): {:,}".format(placed)]
    if columns:
        lines.append("columns from '%s' on count the cells of the row that the layout added" % columns[0])

    lines += ["", "How each row's cells were attributed"]
    header = ["unit", "by name", "by outputs", "by inputs", "none", "inputs first"]
    rows = []
    for row in rows_order:
        counts = by_unit.get(row)
        if not counts or row == "spare cells":
            continue
        rows.append([row, counts["rule name"], counts["rule outputs"], counts["rule inputs"], counts["rule none"],
                     counts["inputs first"]])
    lines += table(header, rows)
    lines += [""] + [line.strip() for line in Attribution.__doc__.strip().splitlines()]
    lines += ["This attribution is an estimate: a cell shared by several units counts once, for the largest,",
              "and logic counts with the registers that capture its result. The column 'inputs first'",
              "gives each row's cells when the inputs are asked first, as a measure of that choice."]
    if attribution.loops:
        lines.append("%d cells sit on combinational loops; their cones were settled by repetition" % attribution.loops)

    if layout:
        lines += ["", "Cells by origin (name prefix)"]
        prefixes = collections.defaultdict(collections.Counter)
        by_origin = collections.defaultdict(collections.Counter)
        for index in range(count):
            origin = origins[index]
            by_origin[origin][kinds[index]] += 1
            by_origin[origin]["total"] += 1
            if origin not in ("synthesis",):
                prefixes[origin][name_prefix(design.names[index])] += 1
        header = ["origin", "flops", "ICGs", "logic", "buf/inv", "macros", "taps", "fill", "total", ]
        rows = []
        for origin in ["synthesis"] + [name for name, _ in ORIGINS] + ["unrecognised"]:
            counts = by_origin.get(origin)
            if not counts:
                continue
            rows.append([origin] + [counts[kind] for kind in KINDS + list(PHYSICAL)] + [counts["total"]])
        lines += table(header, rows)
        lines += ["", "name prefixes by origin"]
        for origin in [name for name, _ in ORIGINS] + ["unrecognised"]:
            if origin in prefixes:
                listed = ", ".join("%s %s" % (prefix, "{:,}".format(number))
                                   for prefix, number in prefixes[origin].most_common())
                lines.append("  %-14s %s" % (origin, listed))
        spares = collections.Counter()
        for index in range(count):
            if origins[index] == "spare":
                spares[(spare_region(design.names[index]), kinds[index])] += 1
        if spares:
            lines += ["", "spare cells by region"]
            header = ["region", "flops", "logic", "buf/inv", "total"]
            rows = []
            for region in sorted({region for region, _ in spares}):
                row = [spares[(region, kind)] for kind in ("flop", "logic", "buffer")]
                rows.append([region] + row + [sum(spares[(region, kind)] for kind in KINDS)])
            lines += table(header, rows)
    if physical:
        lines += ["", "taps and fill (not placed cells): " + ", ".join(
            "{} {:,}".format(kind, number) for (origin, kind), number in sorted(physical.items()))]
    not_attributed = [design.names[index] for index in range(count) if rules[index] == "none"]
    if not_attributed:
        lines.append("not attributed, first of them: " + " ".join(not_attributed[:8]))
    unrecognised = [design.names[index] for index in range(count) if origins[index] == "unrecognised"]
    if unrecognised:
        lines.append("names of no known origin, first of them: " + " ".join(unrecognised[:8]))

    tabled = totals["total"] + sum(physical.values())
    good = tabled == count == design.declared and not attribution.multiple_drivers
    lines += ["", "check: %s instances in the file, %s read, %s in the tables%s: %s" % (
        "{:,}".format(design.declared), "{:,}".format(count), "{:,}".format(tabled),
        ", %d nets with more than one driver" % len(attribution.multiple_drivers) if attribution.multiple_drivers else "",
        "ok" if good else "MISMATCH")]
    return lines, good


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", help="flat gate-level Verilog, or a DEF with its nets")
    arguments = parser.parse_args()
    try:
        design = read_netlist(arguments.netlist)
    except (NetlistError, OSError, ValueError, IndexError) as error:
        print("cell_breakdown: cannot read %s: %s" % (arguments.netlist, error), file=sys.stderr)
        return 2
    if not design.names:
        print("cell_breakdown: no instances in %s" % arguments.netlist, file=sys.stderr)
        return 2
    attribution = Attribution(design)
    lines, good = report(arguments.netlist, design, attribution)
    print("\n".join(lines))
    return 0 if good else 1


if __name__ == "__main__":
    sys.exit(main())
