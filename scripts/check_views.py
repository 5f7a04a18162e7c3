#!/usr/bin/env python3
"""Corner order of the block's timing models.

The views stage writes one timing model for each corner, each in a session
of its own. With several corners loaded in one session the fast model can
take the slow corner's delays, and an integrating design then reads hold at
the block's ports as better than it is. This check reads the three models
(DESIGN_SS.lib, DESIGN_TT.lib, DESIGN_FF.lib in one folder) and fails
unless:

- each has one library named DESIGN_CORNER, with a supply voltage that
  rises from SS to TT to FF;
- the three have the same clock-to-output arcs (rising_edge) and the same
  clock-tree path arcs (min_clock_tree_path, max_clock_tree_path);
- in every such arc, the smallest and the largest entry of each delay
  table (cell_rise, cell_fall) fall strictly from SS to TT to FF.

The tables' indices differ between corners, so the check compares each
table's smallest and largest entries, not entry by entry. Exit 0 passes,
1 fails; a missing file, or a model in which no arc is found, fails.

    python3 scripts/check_views.py VIEWS_DIR [--design fec3d]
"""

import argparse
import os
import re
import sys

CORNERS = ("SS", "TT", "FF")
ARC_TYPES = ("rising_edge", "min_clock_tree_path", "max_clock_tree_path")
TABLES = ("cell_rise", "cell_fall")

GROUP = re.compile(r"(\w+)\s*\(([^()]*)\)\s*\{")
ATTRIBUTE = re.compile(r"(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")
VALUES = re.compile(r"values\s*\((.*?)\)\s*;", re.S)


class ViewError(Exception):
    pass


def strip_comments(text):
    return re.sub(r"/\*.*?\*/", "", text, flags=re.S)


def groups(text, start, end):
    """Top-level groups between start and end: (kind, argument, body start, body end)."""
    found = []
    position = start
    while True:
        match = GROUP.search(text, position, end)
        if not match:
            return found
        depth = 1
        index = match.end()
        while depth and index < end:
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
            index += 1
        if depth:
            raise ViewError(f"unbalanced braces in group {match.group(1)}({match.group(2)})")
        found.append((match.group(1), match.group(2).strip().strip('"'), match.end(), index - 1))
        position = index


def attributes(text, start, end):
    """Simple attributes of a group, outside its subgroups."""
    own = []
    position = start
    for _, _, body_start, body_end in groups(text, start, end):
        own.append(text[position:body_start])
        position = body_end + 1
    own.append(text[position:end])
    return dict(ATTRIBUTE.findall("".join(own)))


def table_range(text, start, end):
    match = VALUES.search(text, start, end)
    if not match:
        raise ViewError("a delay table without values")
    numbers = [float(value) for value in re.findall(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?", match.group(1))]
    if not numbers:
        raise ViewError("a delay table with no number")
    return min(numbers), max(numbers)


def read_model(path, library_name):
    """Library name, voltage and {(pin, related pin, type, sdf_cond, table): (min, max)}."""
    if not os.path.isfile(path):
        raise ViewError(f"{path}: missing")
    with open(path) as handle:
        text = strip_comments(handle.read())
    libraries = groups(text, 0, len(text))
    if len(libraries) != 1 or libraries[0][0] != "library":
        raise ViewError(f"{path}: expected one library group")
    _, name, lib_start, lib_end = libraries[0]
    if name != library_name:
        raise ViewError(f"{path}: library is named {name}, expected {library_name}")
    voltage = attributes(text, lib_start, lib_end).get("nom_voltage")
    if voltage is None:
        raise ViewError(f"{path}: no nom_voltage")
    arcs = {}
    cells = [group for group in groups(text, lib_start, lib_end) if group[0] == "cell"]
    if len(cells) != 1:
        raise ViewError(f"{path}: expected one cell, found {len(cells)}")
    pins = []
    for kind, name, body_start, body_end in groups(text, cells[0][2], cells[0][3]):
        if kind == "pin":
            pins.append((name, body_start, body_end))
        elif kind == "bus":
            pins.extend((member, start, end) for member_kind, member, start, end
                        in groups(text, body_start, body_end) if member_kind == "pin")
    for pin, pin_start, pin_end in pins:
        for timing_kind, _, timing_start, timing_end in groups(text, pin_start, pin_end):
            if timing_kind != "timing":
                continue
            own = attributes(text, timing_start, timing_end)
            if own.get("timing_type") not in ARC_TYPES:
                continue
            for table, _, table_start, table_end in groups(text, timing_start, timing_end):
                if table not in TABLES:
                    continue
                key = (pin, own.get("related_pin", ""), own["timing_type"], own.get("sdf_cond", ""), table)
                if key in arcs:
                    raise ViewError(f"{path}: arc {key} stands twice")
                arcs[key] = table_range(text, table_start, table_end)
    if not arcs:
        raise ViewError(f"{path}: no clock-to-output or clock-tree arc found")
    return float(voltage), arcs


def check(views_dir, design):
    failures = []
    models = {}
    for corner in CORNERS:
        models[corner] = read_model(os.path.join(views_dir, f"{design}_{corner}.lib"), f"{design}_{corner}")
    voltages = [models[corner][0] for corner in CORNERS]
    if not voltages[0] < voltages[1] < voltages[2]:
        failures.append(f"supply voltages SS {voltages[0]}, TT {voltages[1]}, FF {voltages[2]} do not rise")
    keys = set(models["SS"][1])
    for corner in ("TT", "FF"):
        if set(models[corner][1]) != keys:
            missing = sorted(keys ^ set(models[corner][1]))[:5]
            failures.append(f"{corner} has other arcs than SS, e.g. {missing}")
    compared = 0
    for key in sorted(keys):
        if not all(key in models[corner][1] for corner in CORNERS):
            continue
        compared += 1
        for position, label in ((0, "smallest"), (1, "largest")):
            values = [models[corner][1][key][position] for corner in CORNERS]
            if not values[0] > values[1] > values[2]:
                pin, related, kind, condition, table = key
                arc = f"{pin} from {related}" if related else pin
                failures.append(f"{arc} ({kind}{', ' + condition if condition else ''}) "
                                f"{table} {label} entry SS {values[0]}, TT {values[1]}, FF {values[2]} ps "
                                "does not fall from SS to FF")
                break
    return compared, failures


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[1])
    parser.add_argument("views_dir")
    parser.add_argument("--design", default="fec3d")
    args = parser.parse_args()
    try:
        compared, failures = check(args.views_dir, args.design)
    except (ViewError, ValueError) as error:
        print(f"check_views: failed: {error}")
        return 1
    for failure in failures[:20]:
        print(f"check_views: {failure}")
    if failures:
        print(f"check_views: failed: {len(failures)} of {compared} arc tables out of corner order in {args.views_dir}")
        return 1
    print(f"check_views: passed: {compared} arc tables fall from SS to TT to FF in {args.views_dir}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
