#!/usr/bin/env python3
"""Rename flops in the ladder.txt of gatesyn's -stages: NAMES holds pairs of a synthesised flop and its spare."""

import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: ladder_names.py LADDER NAMES")
    # The ladder is a hint that eqcheck believes nothing of, so a wrong pair
    # can cost the answer but not pass a wrong netlist.
    ladder, names = sys.argv[1:]
    pairs = dict(line.split() for line in open(names) if line.strip())
    lines = open(ladder).read().split("\n")
    renamed = 0
    for index, line in enumerate(lines):
        fields = line.split("\t")
        if len(fields) > 2 and fields[2] in pairs:
            fields[2] = pairs[fields[2]]
            lines[index] = "\t".join(fields)
            renamed += 1
    if renamed != len(pairs):
        sys.exit("ladder_names.py: %d of %d flops found in %s" % (renamed, len(pairs), ladder))
    open(ladder, "w").write("\n".join(lines))
    print("ladder: %d flops renamed" % renamed)


if __name__ == "__main__":
    main()
