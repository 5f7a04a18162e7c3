#!/usr/bin/env python3
"""Every macro of a start DEF keeps its place, orientation and status in a final DEF."""

import argparse
import re
import sys


def macro_names(lefs):
    names = set()
    for path in lefs:
        text = open(path).read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            if re.search(r"^\s*CLASS\s+BLOCK", match.group(2), re.M):
                names.add(match.group(1))
    return names


def placements(path, masters):
    found = {}
    inside = False
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|LOCKED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            match = pattern.match(line)
            if match and match.group(2) in masters:
                name, master, status, x, y, orient = match.groups()
                found[name] = (master, status, int(x), int(y), orient)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("--lef", nargs="+", required=True, help="the macros' LEFs")
    arguments = parser.parse_args()
    masters = macro_names(arguments.lef)
    if not masters:
        sys.exit("macros: no block macro in %s" % " ".join(arguments.lef))
    start = placements(arguments.start, masters)
    final = placements(arguments.final, masters)
    if not start:
        sys.exit("macros: none found in %s" % arguments.start)
    failed = 0
    for name, entry in sorted(start.items()):
        if name not in final:
            print("macros: %s is missing from %s" % (name, arguments.final))
            failed += 1
        elif final[name] != entry:
            print("macros: %s was %s, is %s" % (name, " ".join(map(str, entry)), " ".join(map(str, final[name]))))
            failed += 1
    for name in sorted(set(final) - set(start)):
        print("macros: %s is new in %s" % (name, arguments.final))
        failed += 1
    if failed:
        print("macros: FAIL, %d of %d changed" % (failed, len(start)))
        sys.exit(1)
    print("macros: %d kept their places and orientations" % len(start))


if __name__ == "__main__":
    main()
