#!/usr/bin/env python3
"""Hold the final layout to the specification's targets that sign-off leaves out."""

import argparse
import re
import statistics
import sys
from collections import defaultdict
from pathlib import Path

SLVT_MAX_PCT = 35.0
START_UTILISATION_PCT = 56.0
START_TOLERANCE_PCT = 1.0
# Port budgets count from the clock's mean arrival at the registers, so a
# port register may lie at most 5% of the period (30 ps at least) from it.
PORT_SKEW_SHARE = 0.05
PORT_SKEW_LEAST_PS = 30.0


class Checks:
    def __init__(self):
        self.failed = []

    def check(self, key, ok, text):
        print(f"{'pass' if ok else 'FAIL':5} {key:18} {text}")
        if not ok:
            self.failed.append(key)

    @staticmethod
    def report(key, text):
        print(f"{'':5} {key:18} {text}")


def figures(path):
    found = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) >= 2 and not words[0].endswith(":"):
            try:
                found[words[0]] = float(words[1])
            except ValueError:
                pass
    return found


def outline_figures(path):
    text = path.read_text()
    synth = re.search(r"^synthesised cell area\s+([\d.]+)", text, re.M)
    macros = re.search(r"^macro area\s+([\d.]+)", text, re.M)
    core = re.search(r"^core\s+[\d.]+\s+x\s+[\d.]+\s+um,\s+([\d.]+)\s+um2", text, re.M)
    if not (synth and macros and core):
        raise ValueError(f"{path} lacks the synthesised cell area, macro area or core area")
    return float(synth.group(1)), float(macros.group(1)), float(core.group(1))


def clock_slew_limit(sdc_files):
    """The least clock-path slew limit in the SDC (ps), or None where it sets none."""
    limit = None
    for path in sdc_files.values():
        for line in Path(path).read_text().splitlines():
            if line.lstrip().startswith("set_max_transition") and "-clock_path" in line:
                value = re.search(r"set_max_transition\s+(?:-\S+\s+)*?([\d.]+)", line)
                if not value:
                    raise ValueError(f"{path}: unread clock-path slew limit: {line.strip()}")
                limit = float(value.group(1)) if limit is None else min(limit, float(value.group(1)))
    return limit


def check_cells(layout, outline, checks):
    slvt = layout["threshold_SL"]
    cells = layout["standard_cells"]
    share = 100.0 * slvt / cells
    checks.check("slvt_share", share <= SLVT_MAX_PCT, f"SLVT {share:.1f}% of {cells:.0f} standard cells ({slvt:.0f}; at most {SLVT_MAX_PCT:.0f}%)")

    synth_area, macro_area, core_area = outline
    start = 100.0 * (synth_area + macro_area) / core_area
    checks.check("start_utilisation", abs(start - START_UTILISATION_PCT) <= START_TOLERANCE_PCT,
                 f"outline at {start:.1f}% starting utilisation (synthesised cells {synth_area:.0f} um2 + macros {macro_area:.0f} um2 over core {core_area:.0f} um2; target {START_UTILISATION_PCT:.0f}%)")
    checks.check("core_outline", abs(layout["core_area_um2"] - core_area) < 1.0,
                 f"final core {layout['core_area_um2']:.1f} um2, floorplan's {core_area:.1f} um2")
    final = 100.0 * layout["cell_area_um2"] / layout["core_area_um2"]
    checks.report("utilisation", f"final {final:.1f}% (cells, taps and macros {layout['cell_area_um2']:.0f} um2 over core {layout['core_area_um2']:.0f} um2; fill left out)")


def read_tree(path):
    pins = []
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) == 4:
            pins.append((words[0], words[1], float(words[2]), words[3]))
    if not pins:
        raise ValueError(f"{path} lists no clock-tree pin")
    return pins


# A pin that one mode's case analysis leaves unclocked (slew 0) is measured
# in the other mode at that corner.
def check_tree_slew(reports, sessions, limit, checks):
    measured = defaultdict(set)
    everywhere = defaultdict(set)
    for session in sessions:
        corner = session.rsplit("_", 1)[1]
        pins = read_tree(reports / f"{session}.clock_tree.txt")
        over = [(slew, name, kind) for kind, _, slew, name in pins if limit is not None and slew > limit]
        for kind, _, slew, name in pins:
            everywhere[corner].add(name)
            if slew > 0:
                measured[corner].add(name)
        worst = max((slew, name, kind) for kind, _, slew, name in pins)
        kinds = defaultdict(int)
        for _, _, kind in over:
            kinds[kind.replace("_out", " output")] += 1
        where = ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items()))
        text = f"{session}: worst {worst[0]:.1f} ps at {worst[1]} ({worst[2]})"
        if limit is None:
            checks.report("clock_tree_slew", text + "; the SDC sets no clock-path slew limit")
        else:
            checks.check("clock_tree_slew", not over,
                         text + f"; {len(over)} of {len(pins)} pins over {limit:.0f} ps" + (f" ({where})" if where else ""))
    for corner, names in everywhere.items():
        unmeasured = sorted(names - measured[corner])
        checks.check("clock_tree_slew", not unmeasured,
                     f"{corner}: {len(unmeasured)} clock-tree pins with no slew in any mode" + (f": {', '.join(unmeasured[:4])}" if unmeasured else ""))


def check_clocks(reports, sessions, checks):
    for session in sessions:
        periods = {key[len("period_"):]: value for key, value in figures(reports / f"{session}.txt").items() if key.startswith("period_")}
        by_clock = defaultdict(dict)
        ports = defaultdict(set)
        for line in (reports / f"{session}.clock_sinks.txt").read_text().splitlines():
            words = line.split()
            if len(words) != 5:
                continue
            clock, early, late, at_port, pin = words
            by_clock[clock][pin] = (float(early) + float(late)) / 2
            if at_port == "1":
                ports[clock].add(pin)
        if not by_clock:
            checks.check("clock_skew", False, f"{session}: no register clock pin reported")
        for clock, pins in sorted(by_clock.items()):
            arrivals = pins.values()
            mean = statistics.mean(arrivals)
            checks.report("clock_insertion", f"{session} {clock}: {len(pins)} register clock pins, arrival {min(arrivals):.1f} to {max(arrivals):.1f} ps, mean {mean:.1f} ps")
            checks.report("clock_skew", f"{session} {clock}: {max(arrivals) - min(arrivals):.1f} ps between earliest and latest register")
            if clock not in periods:
                checks.check("port_skew", False, f"{session} {clock}: no period reported")
                continue
            bar = max(PORT_SKEW_SHARE * periods[clock], PORT_SKEW_LEAST_PS)
            apart = sorted(((abs(pins[pin] - mean), pin) for pin in ports[clock]), reverse=True)
            if not apart:
                checks.report("port_skew", f"{session} {clock}: no port register")
                continue
            over = sum(off > bar for off, _ in apart)
            checks.check("port_skew", not over,
                         f"{session} {clock}: port registers within {apart[0][0]:.1f} ps of the mean ({apart[0][1]}); {over} of {len(apart)} over {bar:.1f} ps")


# scan_en is a constant in both modes; the shift sessions lift its case
# analysis and report its latest arrival at the SE pins against the shift
# period, with its setup slack launched at 0 ps on clk.
def check_scan_enable(reports, sessions, checks):
    shift = [session for session in sessions if session.startswith("shift_")]
    if not shift:
        checks.check("scan_en_arrival", False, "no shift session to read")
    for session in shift:
        path = reports / f"{session}.scan_enable.txt"
        found = figures(path)
        paths = int(found.get("scan_en_paths", 0))
        if paths == 0 or "scan_en_arrival_ps" not in found or "scan_en_slack_ps" not in found:
            checks.check("scan_en_arrival", False, f"{session}: no scan_en path reported in {path.name}")
            continue
        names = dict(line.split(None, 1) for line in path.read_text().splitlines()
                     if line.startswith(("scan_en_latest_pin", "scan_en_tightest_pin")))
        arrival = found["scan_en_arrival_ps"]
        slack = found["scan_en_slack_ps"]
        period = found.get("shift_period_ps", 0.0)
        checks.check("scan_en_arrival", slack >= 0 and 0 < arrival < period,
                     f"{session}: latest arrival {arrival:.1f} ps at {names.get('scan_en_latest_pin', '?').strip()} of {period:.0f} ps shift period; "
                     f"least setup slack {slack:.1f} ps over {paths} SE pins")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", type=Path)
    parser.add_argument("--outline", type=Path, required=True, help="the floorplan's outline report")
    parser.add_argument("--sdc", nargs="+", required=True, help="MODE=FILE for each mode")
    parser.add_argument("--sessions", nargs="+", required=True, help="MODE_CORNER of each timing session")
    arguments = parser.parse_args()
    checks = Checks()
    sdc_files = dict(item.split("=", 1) for item in arguments.sdc)
    parts = [
        ("cells", lambda: check_cells(figures(arguments.reports / "layout.txt"), outline_figures(arguments.outline), checks)),
        ("clock_tree_slew", lambda: check_tree_slew(arguments.reports, arguments.sessions, clock_slew_limit(sdc_files), checks)),
        ("clocks", lambda: check_clocks(arguments.reports, arguments.sessions, checks)),
        ("scan_en_arrival", lambda: check_scan_enable(arguments.reports, arguments.sessions, checks)),
    ]
    for key, part in parts:
        try:
            part()
        except (OSError, ValueError, KeyError, ZeroDivisionError) as error:
            checks.check(key, False, f"cannot judge the reports: {error!r}")
    failed = sorted(set(checks.failed))
    print(f"own checks: {'failed: ' + ', '.join(failed) if failed else 'passed'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
