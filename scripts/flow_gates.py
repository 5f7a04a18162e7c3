#!/usr/bin/env python3
"""Hold the final layout's reports to the flow's gates; slack misses may stand in the pending list."""
import argparse
import pathlib
import sys

LAYOUT_GATES = ("macro_faults", "supply_faults", "unrouted_nets", "router_violations")
TIMING_GATES = ("unconstrained", "unmatched")
SLACK_KEYS = {"setup_wns_ps": "flow_setup_wns", "hold_wns_ps": "flow_hold_wns"}


def figures(path):
    found = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) >= 2 and not words[0].endswith(":"):
            found[words[0]] = float(words[1])
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", type=pathlib.Path)
    parser.add_argument("--pending", type=pathlib.Path, required=True)
    parser.add_argument("--sessions", nargs="+", required=True)
    arguments = parser.parse_args()

    pending = set()
    if arguments.pending.exists():
        pending = {line.split()[0] for line in arguments.pending.read_text().splitlines() if line.strip()}

    failures = []
    layout = figures(arguments.reports / "layout.txt")
    for key in LAYOUT_GATES:
        if layout.get(key, 1) > 0:
            failures.append(f"layout: {key} {layout.get(key, 'missing')}")
    for session in arguments.sessions:
        timing = figures(arguments.reports / f"{session}.txt")
        for key in TIMING_GATES:
            if timing.get(key, 1) > 0:
                failures.append(f"{session}: {key} {timing.get(key, 'missing')}")
        for key, pending_key in SLACK_KEYS.items():
            slack = timing.get(key)
            if slack is None or (slack < 0 and pending_key not in pending):
                failures.append(f"{session}: {key} {slack}")

    for failure in failures:
        print(f"flow gate failed: {failure}")
    if failures:
        return 1
    print(f"flow gates: passed on {', '.join(arguments.sessions)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
