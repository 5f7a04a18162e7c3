#!/usr/bin/env python3
"""Functional ECO patch: changed points, their cones cut at routed nets, and the patched netlist."""

import argparse
import fnmatch
import gzip
import hashlib
import json
import os
import re

import numpy as np

WORDS = 160
# Source values come in blocks of words with their own chance of a 1, so
# that wide conditions (a count at zero, several flags at once) are met too.
BIASES = [0.5, 0.5, 0.5, 0.5, 0.25, 0.75, 0.1, 0.9, 0.03, 0.97]
# A net whose signature has fewer ones or zeros than this is never a cut.
MIN_MINORITY = 24
# Old versions of a changed net: the closest routed nets, within this share
# of the patterns.
NEAR_CANDIDATES = 4
NEAR_SHARE = 0.02
# new nets that may stand for the other factor of a one-term change; the one
# with the smallest cone is taken
TERM_CANDIDATES = 1000
PAIR_FIRSTS = 64
CONSTANT_PORTS = {"scan_en": 0, "test_mode": 0}
ALL_ONES = np.uint64(0xFFFFFFFFFFFFFFFF)


# ------------------------------------------------------------------ Liberty

def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def liberty_cells(paths):
    """{cell: {"inputs": [...], "outputs": {pin: function or None}, "kind": ...}}"""
    cells = {}
    for path in paths:
        text = read_text(path)
        for match in re.finditer(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text, re.M):
            name = match.group(1)
            start = match.end()
            depth = 1
            index = start
            while depth and index < len(text):
                char = text[index]
                if char == "{":
                    depth += 1
                elif char == "}":
                    depth -= 1
                index += 1
            body = text[start:index]
            cell = {"inputs": [], "outputs": {}, "kind": "logic"}
            if re.search(r"^\s*(ff|latch|statetable)\s*\(", body, re.M):
                cell["kind"] = "sequential"
            if "clock_gating_integrated_cell" in body:
                cell["kind"] = "clock_gate"
            for pin in re.finditer(r"^\s*(pin|bus)\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", body, re.M):
                pin_name = pin.group(2)
                rest = body[pin.end():pin.end() + 4000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", rest)
                direction = direction.group(1) if direction else "input"
                function = re.search(r"^\s*function\s*:\s*\"([^\"]*)\"", rest, re.M)
                # the first function after the pin belongs to it only if no other pin starts first
                next_pin = re.search(r"^\s*(pin|bus)\s*\(", rest, re.M)
                if function and next_pin and next_pin.start() < function.start():
                    function = None
                if direction == "output":
                    cell["outputs"][pin_name] = function.group(1) if function else None
                elif direction == "input":
                    cell["inputs"].append(pin_name)
            if re.search(r"^\s*memory\s*\(", body, re.M) or pin_count_is_wide(body):
                cell["kind"] = "macro"
            cells[name] = cell
    return cells


def pin_count_is_wide(body):
    return len(re.findall(r"^\s*bus\s*\(", body, re.M)) > 0


def python_function(function, pins):
    """Liberty function to a Python expression over numpy words."""
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    text = re.sub(r"\b0\b", "ZERO", text)
    text = re.sub(r"\b1\b", "ONES", text)
    for pin in pins:
        text = re.sub(r"\b%s\b" % re.escape(pin), "v[%r]" % pin, text)
    return text


def verilog_function(function, connections):
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    text = re.sub(r"\b0\b", "1'b0", text)
    text = re.sub(r"\b1\b", "1'b1", text)

    def name(match):
        return connections[match.group(0)]

    return re.sub(r"\b[A-Z][A-Z0-9]*\b", name, text)


# ------------------------------------------------------------------ netlist

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"


class Netlist:
    """A flat Verilog netlist of library cells: instances, their pins' nets, ports."""

    def __init__(self, path):
        text = read_text(path)
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.vectors = {}
        self.inputs = []
        self.outputs = []
        self.instances = {}  # name: (cell, {pin: net})
        self.assigns = []  # (lhs net, rhs net)
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            head = statement.split(None, 1)[0]
            if head in ("input", "output", "wire", "inout"):
                self.declaration(head, statement)
            elif head == "assign":
                lhs, rhs = statement[len("assign"):].split("=", 1)
                left = self.nets(lhs.strip())
                right = self.nets(rhs.strip())
                for a, b in zip(left, right):
                    self.assigns.append((a, b))
            else:
                self.instance(statement)

    def declaration(self, head, statement):
        match = re.match(r"\w+\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", statement, re.S)
        names = [item.strip() for item in match.group(3).split(",") if item.strip()]
        for name in names:
            name = normal_name(name)
            bits = [name]
            if match.group(1) is not None:
                high, low = int(match.group(1)), int(match.group(2))
                step = -1 if high >= low else 1
                bits = ["%s[%d]" % (name, index) for index in range(high, low + step, step)]
                self.vectors[name] = bits
            if head == "input":
                self.inputs.extend(bits)
            elif head == "output":
                self.outputs.extend(bits)

    def nets(self, expression):
        expression = expression.strip()
        if expression.startswith("{"):
            result = []
            for part in split_top(expression[1:-1]):
                result.extend(self.nets(part))
            return result
        constant = re.match(r"(\d+)'([bh])([0-9a-fA-FxzXZ_]+)$", expression)
        if constant:
            width = int(constant.group(1))
            value = int(constant.group(3).replace("_", ""), 2 if constant.group(2) == "b" else 16)
            return ["1'b%d" % ((value >> bit) & 1) for bit in range(width - 1, -1, -1)]
        if expression.startswith("\\"):
            return [normal_name(expression)]
        select = re.match(r"([A-Za-z_][\w$]*)\s*\[\s*(\d+)\s*\]$", expression)
        if select:
            return ["%s[%s]" % (select.group(1), select.group(2))]
        if expression in self.vectors:
            return list(self.vectors[expression])
        return [expression]

    def instance(self, statement):
        match = re.match(r"(%s)\s+(%s)\s*\((.*)\)\s*$" % (IDENTIFIER, IDENTIFIER), statement, re.S)
        if not match:
            raise ValueError("cannot read statement: %s" % statement[:200])
        cell, name, body = match.group(1), normal_name(match.group(2)), match.group(3)
        pins = {}
        for pin_match in re.finditer(r"\.(\w+)\s*\(", body):
            start = pin_match.end()
            depth = 1
            index = start
            while depth:
                if body[index] == "(":
                    depth += 1
                elif body[index] == ")":
                    depth -= 1
                index += 1
            expression = body[start:index - 1].strip()
            if not expression:
                continue
            nets = self.nets(expression)
            if len(nets) == 1:
                pins[pin_match.group(1)] = nets[0]
            else:
                for offset, net in enumerate(nets):
                    pins["%s[%d]" % (pin_match.group(1), len(nets) - 1 - offset)] = net
        self.instances[name] = (cell, pins)


def split_top(text):
    parts = []
    depth = 0
    current = ""
    for char in text:
        if char in "{(":
            depth += 1
        elif char in "})":
            depth -= 1
        if char == "," and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += char
    if current.strip():
        parts.append(current)
    return parts


def normal_name(name):
    name = name.strip()
    if name.startswith("\\"):
        return "\\" + name[1:].split()[0]
    return name


def odb_name(name):
    """The database's name for a Verilog name: escaped brackets stay escaped."""
    if name.startswith("\\"):
        return name[1:].replace("[", "\\[").replace("]", "\\]")
    return name


def register_key(instance_name):
    base = instance_name[1:] if instance_name.startswith("\\") else instance_name
    return re.sub(r"\$_[A-Z0-9_]+_$", "", base)


# ------------------------------------------------------------------ simulation

# Known differences: each is one word in which its sources hold the values
# given, and every other source is random.
PATTERNS = []


def total_words():
    return WORDS + len(PATTERNS)


def source_words(key, output_key=None, output_inverted=False):
    """Random words of a source. A pattern may give the source itself, or for a
    register the value at its output pin, which is the complement for QN."""
    seed = int.from_bytes(hashlib.sha256(key.encode()).digest()[:8], "little")
    generator = np.random.default_rng(seed)
    per_block = WORDS // len(BIASES)
    blocks = []
    for bias in BIASES:
        bits = generator.random((per_block, 64)) < bias
        blocks.append(np.packbits(bits, axis=1, bitorder="little").view(np.uint64).reshape(per_block))
    if PATTERNS:
        extra = generator.integers(0, 2 ** 63, size=len(PATTERNS), dtype=np.uint64) * np.uint64(2)
        extra ^= generator.integers(0, 2, size=len(PATTERNS), dtype=np.uint64)
        for index, pattern in enumerate(PATTERNS):
            if key in pattern:
                extra[index] = ALL_ONES if pattern[key] else np.uint64(0)
            elif output_key in pattern:
                extra[index] = ALL_ONES if pattern[output_key] ^ output_inverted else np.uint64(0)
        blocks.append(extra)
    return np.concatenate(blocks)


class Simulation:
    """Signatures of every net of a netlist; sources as in the module notes."""

    def __init__(self, netlist, cells, name):
        self.netlist = netlist
        self.cells = cells
        self.name = name
        self.value = {}
        self.driver = {}  # net: (instance, pin) or ("<port>", port)
        self.loads = {}  # net: [(instance, pin)]
        self.source_key = {}  # net: key of its random source, or a constant
        self.compare = {}  # key: net of a changed point candidate
        self.registers = {}  # register key: instance name
        self.clock_of = {}
        self.build()

    def build(self):
        netlist = self.netlist
        zero = np.zeros(total_words(), dtype=np.uint64)
        ones = np.full(total_words(), ALL_ONES, dtype=np.uint64)
        self.value["1'b0"] = zero
        self.value["1'b1"] = ones
        for port in netlist.inputs:
            bare = re.sub(r"\[\d+\]$", "", port)
            if bare in CONSTANT_PORTS:
                self.value[port] = ones if CONSTANT_PORTS[bare] else zero
            else:
                self.value[port] = source_words("port:" + port)
            self.driver[port] = ("<port>", port)
        unknown = set()
        logic = []
        for instance, (cell_name, pins) in netlist.instances.items():
            cell = self.cells.get(cell_name)
            if cell is None:
                unknown.add(cell_name)
                continue
            for pin, net in pins.items():
                base_pin = re.sub(r"\[\d+\]$", "", pin)
                if base_pin in cell["outputs"]:
                    self.driver[net] = (instance, pin)
                else:
                    self.loads.setdefault(net, []).append((instance, pin))
            kind = cell["kind"]
            if cell_name.startswith("TIELO"):
                for pin, net in pins.items():
                    self.value[net] = zero
            elif cell_name.startswith("TIEHI"):
                for pin, net in pins.items():
                    self.value[net] = ones
            elif kind == "sequential":
                key = register_key(instance)
                self.registers[key] = instance
                inverted = "QN" in pins and "Q" not in pins
                state = source_words("register:" + key, "register_output:" + key, inverted)
                for pin, net in pins.items():
                    if pin in ("QN",):
                        self.value[net] = ~state
                    elif pin in ("Q",):
                        self.value[net] = state
                if "D" in pins:
                    self.compare["D:" + key] = pins["D"]
                if "CLK" in pins:
                    self.compare["C:" + key] = pins["CLK"]
                    self.clock_of[key] = pins["CLK"]
            elif kind == "clock_gate":
                for pin, net in pins.items():
                    if pin == "GCLK":
                        self.value[net] = source_words("gate:" + strip(instance))
                    elif pin in ("ENA", "CLK"):
                        self.compare["G:%s/%s" % (instance, pin)] = net
            elif kind == "macro":
                for pin, net in pins.items():
                    base_pin = re.sub(r"\[\d+\]$", "", pin)
                    if base_pin in cell["outputs"]:
                        self.value[net] = source_words("macro:%s/%s" % (strip(instance), pin))
                    else:
                        self.compare["M:%s/%s" % (instance, pin)] = net
            else:
                logic.append(instance)
        if unknown:
            raise SystemExit("%s: cells without Liberty: %s" % (self.name, " ".join(sorted(unknown))))
        for output in netlist.outputs:
            self.compare["O:" + output] = output
        self.assign_drivers = {lhs: rhs for lhs, rhs in netlist.assigns}
        self.evaluate(logic)

    def evaluate(self, logic):
        """Cells in order of their inputs; an assign copies its right side."""
        pending_inputs = {}
        waiting = {}
        ready = []
        for instance in logic:
            cell_name, pins = self.netlist.instances[instance]
            cell = self.cells[cell_name]
            missing = 0
            for pin in cell["inputs"]:
                net = pins.get(pin)
                if net is None or net in self.value:
                    continue
                missing += 1
                waiting.setdefault(net, []).append(instance)
            pending_inputs[instance] = missing
            if missing == 0:
                ready.append(instance)
        for lhs, rhs in self.netlist.assigns:
            waiting.setdefault(rhs, []).append(("<assign>", lhs))
        compiled = self.compiled = {}
        self.order = []

        def settle(net):
            for waiter in waiting.pop(net, []):
                if isinstance(waiter, tuple):
                    self.value[waiter[1]] = self.value[net]
                    settle(waiter[1])
                    continue
                pending_inputs[waiter] -= 1
                if pending_inputs[waiter] == 0:
                    ready.append(waiter)

        for lhs, rhs in self.netlist.assigns:
            if rhs in self.value and lhs not in self.value:
                self.value[lhs] = self.value[rhs]
        for net in list(self.value):
            settle(net)
        while ready:
            instance = ready.pop()
            self.order.append(instance)
            cell_name, pins = self.netlist.instances[instance]
            cell = self.cells[cell_name]
            inputs = {pin: self.value.get(pins.get(pin), self.value["1'b0"]) for pin in cell["inputs"]}
            for pin, function in cell["outputs"].items():
                net = pins.get(pin)
                if net is None or function is None:
                    continue
                key = (cell_name, pin)
                if key not in compiled:
                    compiled[key] = eval("lambda v, ZERO, ONES: " + python_function(function, cell["inputs"]))
                self.value[net] = compiled[key](inputs, self.value["1'b0"], self.value["1'b1"])
                settle(net)
        stuck = [instance for instance, count in pending_inputs.items() if count > 0]
        if stuck:
            undriven = sorted({net for net in waiting if net not in self.driver and net not in self.value})
            if undriven:
                for net in undriven:
                    self.value[net] = self.value["1'b0"]
                print("%s: %d undriven nets read as 0, such as %s" % (self.name, len(undriven), undriven[:3]))
                for net in undriven:
                    settle(net)
                while ready:
                    instance = ready.pop()
                    self.order.append(instance)
                    cell_name, pins = self.netlist.instances[instance]
                    cell = self.cells[cell_name]
                    inputs = {pin: self.value.get(pins.get(pin), self.value["1'b0"]) for pin in cell["inputs"]}
                    for pin, function in cell["outputs"].items():
                        net = pins.get(pin)
                        if net is None or function is None:
                            continue
                        self.value[net] = eval(python_function(function, cell["inputs"]),
                                               {"v": inputs, "ZERO": self.value["1'b0"], "ONES": self.value["1'b1"]})
                        settle(net)
            stuck = [instance for instance, count in pending_inputs.items() if count > 0]
            if stuck:
                raise SystemExit("%s: %d cells on a loop, such as %s" % (self.name, len(stuck), stuck[:3]))


    def function_of(self, cell_name, pin):
        key = (cell_name, pin)
        if key not in self.compiled:
            cell = self.cells[cell_name]
            self.compiled[key] = eval("lambda v, ZERO, ONES: " + python_function(cell["outputs"][pin], cell["inputs"]))
        return self.compiled[key]

    def resimulate(self, forced):
        """Values that change when the nets in forced take the given words: {net: words}."""
        if not hasattr(self, "rank"):
            self.rank = {instance: index for index, instance in enumerate(self.order)}
        overlay = dict(forced)
        pending = set()
        for net in forced:
            for instance, pin in self.loads.get(net, []):
                if instance in self.rank:
                    pending.add(instance)
        zero = self.value["1'b0"]
        ones = self.value["1'b1"]
        import heapq
        heap = [(self.rank[instance], instance) for instance in pending]
        heapq.heapify(heap)
        seen = set(pending)
        while heap:
            rank, instance = heapq.heappop(heap)
            cell_name, pins = self.netlist.instances[instance]
            cell = self.cells[cell_name]
            inputs = {}
            for pin in cell["inputs"]:
                net = pins.get(pin)
                inputs[pin] = overlay.get(net, self.value.get(net, zero))
            for pin, function in cell["outputs"].items():
                net = pins.get(pin)
                if net is None or function is None or net in forced:
                    continue
                words = self.function_of(cell_name, pin)(inputs, zero, ones)
                if np.array_equal(words, overlay.get(net, self.value[net])):
                    continue
                overlay[net] = words
                for load, load_pin in self.loads.get(net, []):
                    if load in self.rank and load not in seen:
                        seen.add(load)
                        heapq.heappush(heap, (self.rank[load], load))
        for lhs, rhs in self.netlist.assigns:
            if rhs in overlay:
                overlay[lhs] = overlay[rhs]
        return overlay

    def fanout(self, nets):
        """Nets reached from these through logic cells, and the nets themselves."""
        reached = set(nets)
        pending = list(nets)
        while pending:
            net = pending.pop()
            for instance, pin in self.loads.get(net, []):
                cell_name, pins = self.netlist.instances[instance]
                if self.cells[cell_name]["kind"] != "logic":
                    continue
                for output in self.cells[cell_name]["outputs"]:
                    out_net = pins.get(output)
                    if out_net is not None and out_net not in reached:
                        reached.add(out_net)
                        pending.append(out_net)
        return reached


def repeated(simulation, cells, net):
    """A net that a buffer or inverter copies from another: its source stands for it."""
    instance, pin = simulation.driver[net]
    cell_name, pins = simulation.netlist.instances[instance]
    cell = cells[cell_name]
    if len(cell["inputs"]) != 1:
        return False
    source_net = pins.get(cell["inputs"][0])
    source = simulation.value.get(source_net)
    # a port's buffer stands for the port, which takes no more loads
    if source is None or simulation.driver.get(source_net, ("",))[0] == "<port>":
        return False
    words = simulation.value[net]
    return np.array_equal(source, words) or np.array_equal(~source, words)


def strip(name):
    return name[1:] if name.startswith("\\") else name


def signature(words):
    return words.tobytes()


def minority(words):
    ones = int(np.unpackbits(words.view(np.uint8)).sum())
    return min(ones, len(words) * 64 - ones)


# ------------------------------------------------------------------ locations

def def_locations(path):
    locations = {}
    if not path:
        return locations
    inside = False
    opener = gzip.open if path.endswith(".gz") else open
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|LOCKED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with opener(path, "rt") as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = pattern.match(line)
                if match and not match.group(2).startswith(("FILLER", "TAPCELL")):
                    locations[match.group(1)] = (int(match.group(3)), int(match.group(4)))
    return locations


# ------------------------------------------------------------------ the cone

# Both netlists are simulated on the same random values of ports, registers
# and macro outputs, 64 patterns a word, so that every net gets a signature.
# A register, macro pin, clock-gate enable or output whose signature differs
# is a changed point, and its cone is taken from the new netlist back to the
# first nets whose signature equals a routed net or its complement. Random
# signatures only suggest such a cut: the patched netlist is checked against
# the new synthesis, and any difference found comes back as patterns.
def cone(arguments):
    for path in arguments.patterns or []:
        PATTERNS.extend(json.load(open(path)))
    cells = liberty_cells(arguments.lib)
    routed = Simulation(Netlist(arguments.routed), cells, "routed")
    new = Simulation(Netlist(arguments.new), cells, "new")
    locations = def_locations(arguments.defs)
    os.makedirs(arguments.out, exist_ok=True)

    # changed points
    changed = []
    for key, net in sorted(new.compare.items()):
        if key.startswith("C:") and key[2:] not in routed.registers:
            continue
        if key.startswith("O:") and any(fnmatch.fnmatchcase(key[2:], pattern) for pattern in arguments.ignore_ports):
            continue
        if key not in routed.compare:
            if key.startswith("D:"):
                changed.append((key, "new register"))
            else:
                changed.append((key, "only in the new netlist"))
            continue
        if signature(routed.value[routed.compare[key]]) != signature(new.value[net]):
            changed.append((key, "differs"))
    for key in sorted(routed.compare):
        if key in new.compare or strip_key(key).startswith("spare_"):
            continue
        if key.startswith("D:"):
            changed.append((key, "register of the routed netlist only"))
    new_registers = sorted(key[2:] for key, why in changed if why == "new register")
    clocks = [key for key, why in changed if key.startswith("C:")]
    if clocks:
        raise SystemExit("registers on another clock or gate: %s" % " ".join(clocks))
    gone = [key for key, why in changed if why in ("only in the new netlist", "register of the routed netlist only")]
    if gone:
        lines = ["%s: %s" % (key, why) for key, why in changed if key in gone]
        raise SystemExit("points that the patch cannot take:\n" + "\n".join(lines))

    # nets of the routed netlist by signature; outputs of spares and ties excluded
    by_signature = {}
    for net, words in routed.value.items():
        if net.startswith("1'b") or net not in routed.driver:
            continue
        instance = routed.driver[net][0]
        if strip(instance).startswith("spare_"):
            continue
        if minority(words) < MIN_MINORITY:
            continue
        by_signature.setdefault(signature(words), []).append(net)

    # Old versions of the changed nets. A routed net whose signature is close
    # to a new net's is taken as that net before the change; its loads may
    # then read the new net instead, so the logic behind it need not be
    # copied for every changed register. A substitution is kept only where it
    # mends more points than it breaks.
    compared = {}
    for key, net in routed.compare.items():
        if key in new.compare and not key.startswith("C:"):
            if key.startswith("O:") and any(fnmatch.fnmatchcase(key[2:], pattern) for pattern in arguments.ignore_ports):
                continue
            compared.setdefault(net, []).append(key)
    for lhs, rhs in routed.netlist.assigns:
        if lhs in compared:
            compared.setdefault(rhs, []).extend(compared[lhs])
    differing = {key for key, why in changed if why == "differs"}

    def broken_points(overlay):
        result = set(differing)
        for net, words in overlay.items():
            for key in compared.get(net, []):
                if np.array_equal(words, new.value[new.compare[key]]):
                    result.discard(key)
                else:
                    result.add(key)
        return result

    cone_nets = set()
    pending = [new.compare[key] for key in differing]
    while pending:
        net = pending.pop()
        if net in cone_nets or net.startswith("1'b"):
            continue
        driver = new.driver.get(net)
        if driver is None or driver[0] == "<port>":
            continue
        cell = cells[new.netlist.instances[driver[0]][0]]
        if cell["kind"] != "logic":
            continue
        if signature(new.value[net]) in by_signature:
            continue
        cone_nets.add(net)
        for pin in cell["inputs"]:
            pending.append(new.netlist.instances[driver[0]][1].get(pin, "1'b0"))

    # routed logic nets as rows of one array, for distances by popcount
    old_nets = []
    for net, words in routed.value.items():
        if net.startswith("1'b") or net not in routed.driver or routed.driver[net][0] == "<port>":
            continue
        if strip(routed.driver[net][0]).startswith("spare_") or minority(words) < MIN_MINORITY:
            continue
        if cells[routed.netlist.instances[routed.driver[net][0]][0]]["kind"] != "logic":
            continue
        if repeated(routed, cells, net):
            continue
        old_nets.append(net)
    matrix_full = np.stack([routed.value[net] for net in old_nets]) if old_nets else np.zeros((0, total_words()), np.uint64)
    matrix = matrix_full[:, :WORDS]
    bits = WORDS * 64
    candidates = []
    for net in sorted(cone_nets):
        words = new.value[net][:WORDS]
        distance = np.bitwise_count(matrix ^ words).sum(axis=1)
        for inverted, row_distance in ((False, distance), (True, bits - distance)):
            for row in np.argsort(row_distance)[:NEAR_CANDIDATES]:
                old = old_nets[row]
                target = ~new.value[net] if inverted else new.value[net]
                if row_distance[row] <= bits * NEAR_SHARE and not np.array_equal(routed.value[old], target):
                    candidates.append((old, net, inverted))
    substitutions = []
    forced = {}
    broken = set(differing)
    while broken and candidates:
        best = None
        for old, net, inverted in candidates:
            if old in forced:
                continue
            trial = dict(forced)
            trial[old] = ~new.value[net] if inverted else new.value[net]
            after = broken_points(routed.resimulate(trial))
            if best is None or len(after) < len(best[1]):
                best = ((old, net, inverted), after, trial)
        # one point alone is cheaper to patch at the point itself
        if best is None or len(broken) - len(best[1]) < 2:
            break
        substitutions.append(best[0])
        forced = best[2]
        broken = best[1]
        print("substitute %s by the new %s%s: %d points left" % (best[0][0], "inverse of " if best[0][2] else "",
                                                                best[0][1], len(broken)))
    forbidden = routed.fanout(list(forced)) if forced else set()
    final_overlay = routed.resimulate(forced) if forced else {}

    # New nets by signature, for changes that are one term: new = old ^ term
    new_by_signature = {}
    for net, words in new.value.items():
        if net.startswith("1'b") or net not in new.driver or not words.any() or (~words).any() is False:
            continue
        new_by_signature.setdefault(signature(words), net)

    def location_of(net):
        instance = routed.driver.get(net, (None,))[0]
        if instance is None or instance == "<port>":
            return None
        return locations.get(odb_name(instance))

    def choose(candidates, near):
        candidates = [net for net in candidates if net not in forbidden]
        if not candidates:
            return None

        def cost(net):
            here = location_of(net)
            distance = abs(here[0] - near[0]) + abs(here[1] - near[1]) if here and near else 0
            clocked = any(pin == "CLK" for _, pin in routed.loads.get(net, []))
            return (clocked, distance, net)
        return min(candidates, key=cost)

    # A change that a new register brings in as one term: delta = x & y, with
    # y a new register's output or its complement and x a routed net
    new_register_nets = []
    for instance in (new.registers[key] for key in new_registers):
        for pin, net in new.netlist.instances[instance][1].items():
            if pin in ("Q", "QN"):
                new_register_nets.append(net)
    usable = np.array([net not in forbidden for net in old_nets], dtype=bool)

    def term_of_new_register(delta, old_words):
        """(x, y, inverted, form): the change is old ^ (x & y), old | (x & y) where it
        only sets bits, or old & ~(x & y) where it only clears them; x need only
        fit where the form lets the term show."""
        if not delta.any():
            return None
        if not (delta & old_words).any():
            form, shown = "or", ~old_words
        elif not (delta & ~old_words).any():
            form, shown = "andnot", old_words
        else:
            form, shown = "xor", ~np.zeros_like(old_words)
        found = term_search(delta, shown)
        return None if found is None else found + (form,)

    def term_search(delta, shown):
        """One or two nets, routed or new, whose AND with a new register's output
        (or its complement) equals delta wherever shown; the fewest new cells win."""
        best = None
        for register_net in new_register_nets:
            for inverted in (False, True):
                mask = (~new.value[register_net] if inverted else new.value[register_net]) & shown
                if (delta & ~mask).any():
                    continue
                fits = np.nonzero(np.all(((union ^ delta) & mask) == 0, axis=1))[0]
                for row in fits[:TERM_CANDIDATES]:
                    cost = union_cost(row)
                    if best is None or cost < best[0]:
                        best = (cost, [row], register_net, inverted)
                if best is not None and best[0] == 0:
                    break
                # two nets: the first covers the term with the fewest extra
                # ones, the second covers the term and none of those
                covers = np.all((delta & ~union) == 0, axis=1)
                rows = np.nonzero(covers)[0]
                if not len(rows):
                    continue
                extra = np.bitwise_count(union[rows] & mask & ~delta).sum(axis=1)
                for first in rows[np.argsort(extra, kind="stable")[:PAIR_FIRSTS]]:
                    extra_words = union[first] & mask & ~delta
                    second = np.nonzero(covers & np.all((union & extra_words) == 0, axis=1))[0]
                    for row in second[:TERM_CANDIDATES]:
                        cost = union_cost(first) + union_cost(row) + 1
                        if best is None or cost < best[0]:
                            best = (cost, [first, row], register_net, inverted)
        if best is None:
            return None
        return [union_reference(row) for row in best[1]], best[2], best[3]

    new_nets = [net for net in new.value if not net.startswith("1'b") and new.driver.get(net, ("<port>",))[0] != "<port>"
                and cells[new.netlist.instances[new.driver[net][0]][0]]["kind"] == "logic" and minority(new.value[net])]
    new_matrix = np.stack([new.value[net] for net in new_nets])
    usable_rows = np.nonzero(usable)[0]
    union = np.concatenate([matrix_full[usable_rows], new_matrix])
    cone_sizes = {}

    def union_cost(row):
        if row < len(usable_rows):
            return 0
        net = new_nets[row - len(usable_rows)]
        if net not in cone_sizes:
            cone_sizes[net] = new_cone_size(net)
        return cone_sizes[net]

    def union_reference(row):
        if row < len(usable_rows):
            return ("routed", old_nets[usable_rows[row]])
        return ("new", new_nets[row - len(usable_rows)])

    def new_cone_size(net, limit=64):
        seen = set()
        pending = [net]
        while pending and len(seen) < limit:
            current = pending.pop()
            if current in seen or current.startswith("1'b") or signature(new.value[current]) in by_signature:
                continue
            driver = new.driver.get(current)
            if driver is None or driver[0] == "<port>":
                continue
            cell_name, pins = new.netlist.instances[driver[0]]
            if cells[cell_name]["kind"] != "logic":
                continue
            seen.add(current)
            pending.extend(pins.get(pin, "1'b0") for pin in cells[cell_name]["inputs"])
        return len(seen)

    inputs = {}  # (routed net, inverted) or ("new register", key): input name
    patch_cells = []
    patch_nets = {}  # new net: verilog name in the patch
    outputs = []

    def input_name(reference):
        """A patch input; an inverted reference reads the routed net through an inverter."""
        if reference[0] == "new register":
            key = reference
            inverted = False
        else:
            key = reference[0]
            inverted = reference[1]
        if key not in inputs:
            inputs[key] = "cut_%d" % len(inputs)
        return "(~%s)" % inputs[key] if inverted else inputs[key]

    def take(net, near, root):
        """Verilog name in the patch of a net of the new netlist."""
        if net in patch_nets:
            return patch_nets[net]
        if net in ("1'b0", "1'b1"):
            return net
        driver = new.driver.get(net)
        words = new.value[net]
        result = None
        if driver is not None and driver[0] != "<port>":
            instance, pin = driver
            cell = cells[new.netlist.instances[instance][0]]
            if cell["kind"] == "sequential":
                key = register_key(instance)
                if key in new_registers:
                    result = input_name(("new register", key, pin))
                else:
                    routed_instance = routed.registers[key]
                    routed_pins = routed.netlist.instances[routed_instance][1]
                    if pin in routed_pins:
                        result = input_name((routed_pins[pin], False))
                    else:
                        other = "Q" if pin == "QN" else "QN"
                        result = input_name((routed_pins[other], True))
            elif cell["kind"] in ("macro", "clock_gate"):
                chosen = choose(by_signature.get(signature(words), []), near)
                if chosen is None:
                    raise SystemExit("no routed net for %s output %s" % (instance, pin))
                result = input_name((chosen, False))
            elif cell_name_of(new, instance).startswith("TIELO"):
                result = "1'b0"
            elif cell_name_of(new, instance).startswith("TIEHI"):
                result = "1'b1"
        elif driver is not None:
            result = input_name((net, False))
        if result is None and minority(words) >= MIN_MINORITY:
            chosen = choose(by_signature.get(signature(words), []), near)
            if chosen is not None:
                result = input_name((chosen, False))
            else:
                chosen = choose(by_signature.get(signature(~words), []), near)
                if chosen is not None:
                    result = input_name((chosen, True))
        if result is None:
            if driver is None:
                raise SystemExit("undriven net %s in the cone of %s" % (net, root))
            instance, pin = driver
            cell_name, pins = new.netlist.instances[instance]
            cell = cells[cell_name]
            connections = {}
            for input_pin in cell["inputs"]:
                connections[input_pin] = take(pins.get(input_pin, "1'b0"), near, root)
            result = "w_%d" % len(patch_nets)
            patch_nets[net] = result
            patch_cells.append((result, verilog_function(cell["outputs"][pin], connections), strip(instance)))
            return result
        patch_nets[net] = result
        return result

    for old, net, inverted in substitutions:
        near = location_of(old)
        name = take(net, near, old)
        outputs.append((("net", odb_name(old), ""), "(~%s)" % name if inverted else name, "net " + old))
    for key, why in changed:
        if not key.startswith(("D:", "O:", "M:", "G:")):
            continue
        if why == "differs" and key not in broken:
            continue
        net = new.compare[key]
        kind, point = key.split(":", 1)
        if kind == "D":
            if point in new_registers:
                near = None
                target = ("new register", point, "D")
            else:
                instance = routed.registers[point]
                near = locations.get(odb_name(instance))
                target = ("pin", odb_name(instance), "D")
        elif kind == "O":
            near = None
            target = ("port", point, "")
        else:
            instance, pin = point.rsplit("/", 1)
            near = locations.get(odb_name(instance))
            target = ("pin", odb_name(instance), pin)
        name = None
        if why == "differs":
            old = routed.compare[key]
            delta = new.value[net] ^ final_overlay.get(old, routed.value[old])
            term = new_by_signature.get(signature(delta))
            if term is not None:
                name = "(%s ^ %s)" % (input_name((old, False)), take(term, near, key))
            else:
                found = term_of_new_register(delta, final_overlay.get(old, routed.value[old]))
                if found is not None:
                    references, register_net, inverted, form = found
                    register_name = take(register_net, near, key)
                    other_name = " & ".join(input_name((other, False)) if side == "routed" else take(other, near, key)
                                            for side, other in references)
                    operator = {"xor": "^", "or": "|", "andnot": "& ~"}[form]
                    name = "(%s %s (%s & %s%s))" % (input_name((old, False)), operator, other_name,
                                                    "~" if inverted else "", register_name)
        if name is None:
            name = take(net, near, key)
        outputs.append((target, name, key))

    new_clocks = {}
    for key in new_registers:
        clock = new.clock_of.get(key)
        driver = new.driver.get(clock, ("<port>", clock))
        new_clocks[key] = strip(driver[1]) if driver[0] == "<port>" else "gate " + strip(driver[0])

    # patch module
    lines = ["module eco_patch ("]
    ports = ["  input %s" % name for name in inputs.values()]
    ports += ["  output patch_out_%d" % index for index in range(len(outputs))]
    lines.append(",\n".join(ports))
    lines.append(");")
    for name, expression, origin in patch_cells:
        lines.append("  wire %s = %s;  // %s" % (name, expression, origin))
    for index, (target, name, key) in enumerate(outputs):
        lines.append("  assign patch_out_%d = %s;" % (index, name))
    lines.append("endmodule")
    with open(os.path.join(arguments.out, "patch.v"), "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # connections for the layout
    record = {
        "inputs": [
            {"name": name, "net": odb_name(reference)}
            if not isinstance(reference, tuple) else
            {"name": name, "new_register": reference[1], "pin": reference[2]}
            for reference, name in inputs.items()
        ],
        "outputs": [
            {"name": "patch_out_%d" % index, "kind": target[0], "instance": target[1], "pin": target[2], "point": key}
            for index, (target, name, key) in enumerate(outputs)
        ],
        "new_registers": [{"register": key, "instance": strip(new.registers[key]), "clock": new_clocks[key]}
                          for key in new_registers],
        "changed": [{"point": key, "why": why} for key, why in changed],
        "substitutions": [{"net": odb_name(old), "by": net, "inverted": inverted} for old, net, inverted in substitutions],
        "cone_cells": len(patch_cells),
    }
    with open(os.path.join(arguments.out, "patch.json"), "w") as handle:
        json.dump(record, handle, indent=1)
    with open(os.path.join(arguments.out, "changed.txt"), "w") as handle:
        for key, why in changed:
            handle.write("%-70s %s\n" % (key, why))
    print("changed points %d (%d new registers), cone %d cells of the new netlist, %d cut nets, %d patch outputs"
          % (len(changed), len(new_registers), len(patch_cells), len(inputs), len(outputs)))
    for key, why in changed:
        print("  %-70s %s" % (key, why))


def strip_key(key):
    return key.split(":", 1)[1]


def cell_name_of(simulation, instance):
    return simulation.netlist.instances[instance][0]


# ------------------------------------------------------------------ the plan

def plan(arguments):
    """The mapped patch as Tcl lists for the layout: cells, and where each net goes."""
    record = json.load(open(os.path.join(arguments.out, "patch.json")))
    netlist = Netlist(arguments.patch)
    lines = []
    for entry in record["inputs"]:
        if "net" in entry:
            lines.append("input %s {{%s}}" % (entry["name"], entry["net"]))
        else:
            lines.append("input %s {new_register {%s} %s}" % (entry["name"], entry["new_register"], entry["pin"]))
    for entry in record["outputs"]:
        if entry["kind"] == "new register":
            lines.append("output %s {new_register {%s} D}" % (entry["name"], entry["instance"]))
        else:
            lines.append("output %s {%s {%s} {%s}}" % (entry["name"], entry["kind"], entry["instance"], entry["pin"]))
    for entry in record["new_registers"]:
        lines.append("register {%s} {%s} {%s}" % (entry["register"], entry["clock"], entry["instance"]))
    for instance, (cell, pins) in sorted(netlist.instances.items()):
        connections = " ".join("%s {%s}" % (pin, strip(net)) for pin, net in sorted(pins.items()))
        lines.append("cell {%s} %s {%s}" % (strip(instance), cell, connections))
    for lhs, rhs in netlist.assigns:
        lines.append("alias {%s} {%s}" % (strip(lhs), strip(rhs)))
    with open(arguments.plan or os.path.join(arguments.out, "patch_plan.tcl"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    counts = {}
    for cell, pins in netlist.instances.values():
        counts[cell] = counts.get(cell, 0) + 1
    print("patch: %d cells %s" % (len(netlist.instances), " ".join("%s=%d" % item for item in sorted(counts.items()))))


# ------------------------------------------------------------------ the patched netlist

def verilog_name(name):
    return name + " " if name.startswith("\\") else name


def patched(arguments):
    """The routed netlist with the patch in it, for a check against the new
    synthesis before the layout: new registers as plain flops under the new
    netlist's names, and the spare flops, which that netlist lacks, left out."""
    record = json.load(open(os.path.join(arguments.out, "patch.json")))
    routed = Netlist(arguments.routed)
    patch = Netlist(os.path.join(arguments.out, "patch_mapped.v"))
    by_odb = {odb_name(name): name for name in routed.instances}
    nets_by_odb = {}
    for name, (cell, pins) in routed.instances.items():
        for net in pins.values():
            nets_by_odb[odb_name(net)] = net
    for net in routed.inputs + routed.outputs:
        nets_by_odb[net] = net

    # names of the patch's nets in the netlist
    inputs = {}
    registers = {entry["register"]: entry for entry in record["new_registers"]}
    for index, entry in enumerate(record["new_registers"]):
        entry["qn"] = "eco_register_qn_%d" % index
        entry["d"] = "eco_register_d_%d" % index
    for entry in record["inputs"]:
        if "net" in entry:
            inputs[entry["name"]] = nets_by_odb[entry["net"]]
        else:
            inputs[entry["name"]] = registers[entry["new_register"]]["qn"]

    def patch_net(name):
        name = strip(name)
        if name in inputs:
            return inputs[name]
        return "eco_" + name

    instances = dict(routed.instances)
    for entry in record["outputs"]:
        net = patch_net(entry["name"])
        if entry["kind"] == "pin":
            cell, pins = instances[by_odb[entry["instance"]]]
            pins = dict(pins)
            pins[entry["pin"]] = net
            instances[by_odb[entry["instance"]]] = (cell, pins)
        elif entry["kind"] == "net":
            old = nets_by_odb[entry["instance"]]
            for name, (cell, pins) in list(instances.items()):
                if old in pins.values():
                    outputs = PIN_OUTPUTS.get(cell, set())
                    pins = {pin: (net if value == old and pin not in outputs else value) for pin, value in pins.items()}
                    instances[name] = (cell, pins)
        elif entry["kind"] == "new register":
            registers[entry["instance"]]["d"] = net
    # a removed spare's output only feeds the next scan input, which scan_en
    # at 0 leaves unread; it is tied so that no net is left without a driver
    tied = []
    for name, (cell, pins) in list(instances.items()):
        if strip(name).startswith("spare_") and "D" in pins:
            del instances[name]
            tied.extend(net for pin, net in pins.items() if pin in ("Q", "QN"))
    for index, (name, (cell, pins)) in enumerate(sorted(patch.instances.items())):
        instances["eco_patch_%d" % index] = (cell, {pin: patch_net(net) for pin, net in pins.items()})
    assigns = list(routed.assigns) + [(net, "1'b0") for net in tied]
    for lhs, rhs in patch.assigns:
        assigns.append((patch_net(lhs), patch_net(rhs)))
    for register, entry in registers.items():
        clock = entry["clock"]
        if clock.startswith("gate "):
            gate = by_odb[clock.split(" ", 1)[1]]
            clock = instances[gate][1]["GCLK"]
        instances["\\" + entry["instance"]] = ("DFFHQNx1_ASAP7_75t_R", {"CLK": clock, "D": entry["d"], "QN": entry["qn"]})

    # the module, its nets declared anew
    declared = set(routed.inputs) | set(routed.outputs)
    wires = set()
    for cell, pins in instances.values():
        wires.update(pins.values())
    for lhs, rhs in assigns:
        wires.update((lhs, rhs))
    lines = ["module %s (%s);" % (arguments.top, ", ".join(sorted({re.sub(r"\[\d+\]$", "", port) for port in declared})))]
    for kind, ports in (("input", routed.inputs), ("output", routed.outputs)):
        done = set()
        for port in ports:
            base = re.sub(r"\[\d+\]$", "", port)
            if base in done:
                continue
            done.add(base)
            if base in routed.vectors:
                bits = [int(re.search(r"\[(\d+)\]$", bit).group(1)) for bit in routed.vectors[base]]
                lines.append("  %s [%d:%d] %s;" % (kind, bits[0], bits[-1], base))
            else:
                lines.append("  %s %s;" % (kind, verilog_name(base)))
    vector_bits = {bit for bits in routed.vectors.values() for bit in bits}
    for base, bits in routed.vectors.items():
        if bits[0] not in declared:
            indices = [int(re.search(r"\[(\d+)\]$", bit).group(1)) for bit in bits]
            lines.append("  wire [%d:%d] %s;" % (indices[0], indices[-1], base))
    for net in sorted(wires):
        if net in declared or net in vector_bits or net.startswith("1'b"):
            continue
        lines.append("  wire %s;" % verilog_name(net))
    for lhs, rhs in assigns:
        lines.append("  assign %s = %s;" % (verilog_name(lhs), verilog_name(rhs)))
    for name, (cell, pins) in instances.items():
        grouped = {}
        for pin, net in pins.items():
            match = re.match(r"(\w+)\[(\d+)\]$", pin)
            if match:
                grouped.setdefault(match.group(1), {})[int(match.group(2))] = net
            else:
                grouped[pin] = net
        connections = []
        for pin, net in grouped.items():
            if isinstance(net, dict):
                bits = [verilog_name(net[index]) for index in sorted(net, reverse=True)]
                connections.append(".%s({%s})" % (pin, ", ".join(bits)))
            else:
                connections.append(".%s(%s)" % (pin, verilog_name(net)))
        lines.append("  %s %s (%s);" % (cell, verilog_name(name), ", ".join(connections)))
    lines.append("endmodule")
    with open(os.path.join(arguments.out, "patched.v"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("patched netlist: %d cells, %d of the patch, %d new registers" % (len(instances), len(patch.instances), len(registers)))


# output pins of the cells that a substitution must not rewire
PIN_OUTPUTS = {}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    cone_parser = commands.add_parser("cone")
    cone_parser.add_argument("--lib", nargs="+", required=True)
    cone_parser.add_argument("--routed", required=True)
    cone_parser.add_argument("--new", required=True)
    cone_parser.add_argument("--def", dest="defs")
    cone_parser.add_argument("--patterns", nargs="*", help="JSON lists of {source: value}, such as known differences")
    cone_parser.add_argument("--ignore-ports", nargs="*", default=[], help="outputs that the layout adds, such as scan")
    cone_parser.add_argument("--out", required=True)
    plan_parser = commands.add_parser("plan")
    plan_parser.add_argument("--patch", required=True)
    plan_parser.add_argument("--out", required=True)
    plan_parser.add_argument("--plan", help="the plan's file; DIR/patch_plan.tcl if not given")
    patched_parser = commands.add_parser("patched")
    patched_parser.add_argument("--lib", nargs="+", required=True)
    patched_parser.add_argument("--routed", required=True)
    patched_parser.add_argument("--top", required=True)
    patched_parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    if arguments.command == "cone":
        cone(arguments)
    elif arguments.command == "plan":
        plan(arguments)
    else:
        for cell, entry in liberty_cells(arguments.lib).items():
            PIN_OUTPUTS[cell] = set(entry["outputs"])
        patched(arguments)


if __name__ == "__main__":
    main()
