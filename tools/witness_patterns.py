#!/usr/bin/env python3
"""Source values of each difference in eqcheck's report, as patterns for eco_cone.py."""

import json
import re
import sys


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: witness_patterns.py OUT.json REPORT.json..")
    patterns = []
    for path in sys.argv[2:]:
        report = json.load(open(path))
        entries = [entry.get("leaves", {}) for entry in (report.get("diagnosis") or {}).get("failing", [])]
        entries += [entry.get("witness", {}) for entry in (report.get("comparison") or {}).get("differences", [])]
        for leaves in entries:
            pattern = {}
            # A leaf NAME$_DFF_P_:q is the value at the output pin of the
            # register's cell (QN for the project's flops). Box outputs are
            # left out, as the report does not name their instance.
            for name, value in leaves.items():
                if name.startswith("$"):
                    continue
                if name.endswith(":q"):
                    register = re.sub(r"\$_[A-Z0-9_]+_$", "", name[:-2])
                    pattern["register_output:" + register] = int(value)
                elif ":" not in name:
                    pattern["port:" + name] = int(value)
            if pattern:
                patterns.append(pattern)
    json.dump(patterns, open(sys.argv[1], "w"))
    print("%d patterns from %d reports" % (len(patterns), len(sys.argv) - 2))


if __name__ == "__main__":
    main()
