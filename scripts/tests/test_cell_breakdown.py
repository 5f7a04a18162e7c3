import pathlib
import re
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "cell_breakdown.py"
CASES = ROOT / "tests" / "cases" / "cell_breakdown"

# unit: flops, ICGs, logic, buf/inv, macros, total
EXPECTED = {
    "input stage": [3, 0, 2, 1, 0, 6],
    "output stage": [3, 1, 1, 4, 0, 9],
    "spare cells": [1, 0, 1, 1, 0, 3],
    "not attributed": [0, 0, 1, 1, 0, 2],
    "all cells": [7, 1, 5, 7, 0, 20],
}


def run(path):
    return subprocess.run([sys.executable, str(SCRIPT), str(path)], capture_output=True, text=True)


def unit_rows(text):
    rows = {}
    for line in text.split("How each row")[0].splitlines():
        match = re.match(r"(\S.*?)\s{2,}([\d,]+(?:\s+[\d,]+)*)$", line)
        if match:
            rows[match.group(1)] = [int(value.replace(",", "")) for value in match.group(2).split()]
    return rows


@pytest.mark.parametrize("name", ["small.v", "small.def"])
def test_rows_by_unit(name):
    result = run(CASES / name)
    assert result.returncode == 0, result.stderr
    rows = unit_rows(result.stdout)
    for unit, counts in EXPECTED.items():
        assert rows[unit][:6] == counts, unit
    assert rows["cube store"][5] == 0
    # hold, clock tree and port buffer columns
    assert rows["input stage"][6:] == [1, 0, 0]
    assert rows["output stage"][6:] == [0, 2, 1]
    assert "placed cells (all cells less macros, taps and fill): 20" in result.stdout
    assert re.search(r"check: \d+ instances in the file, \d+ read, \d+ in the tables: ok", result.stdout)


def test_clock_passes_the_gate():
    # the root buffer reaches three input-stage flops, and through the gate
    # one more output-stage flop than without it
    result = run(CASES / "small.v")
    rows = unit_rows(result.stdout)
    assert rows["output stage"][7] == 2


def test_taps_and_fill_are_listed_not_placed():
    result = run(CASES / "small.def")
    assert "taps and fill (not placed cells): fill 1, tap 1" in result.stdout
    assert "check: 22 instances in the file, 22 read, 22 in the tables: ok" in result.stdout


def test_component_count_that_does_not_reconcile_fails(tmp_path):
    text = (CASES / "small.def").read_text().replace("COMPONENTS 22 ;", "COMPONENTS 23 ;")
    bad = tmp_path / "bad.def"
    bad.write_text(text)
    result = run(bad)
    assert result.returncode == 1
    assert "MISMATCH" in result.stdout


def test_net_with_two_drivers_fails(tmp_path):
    text = (CASES / "small.v").read_text().replace(".A(t), .Y(z)", ".A(t), .Y(_1_)")
    bad = tmp_path / "bad.v"
    bad.write_text(text)
    result = run(bad)
    assert result.returncode == 1
    assert "1 nets with more than one driver" in result.stdout


@pytest.mark.parametrize("change", [
    ("(.A(t), .Y(z))", "(t, z)"),
    ("endmodule", ""),
    ("  wire _1_;", "  wire _1_ = a;"),
])
def test_unreadable_netlist_fails(tmp_path, change):
    text = (CASES / "small.v").read_text().replace(*change)
    bad = tmp_path / "bad.v"
    bad.write_text(text)
    result = run(bad)
    assert result.returncode == 2
    assert "cannot read" in result.stderr


def test_missing_file_fails(tmp_path):
    result = run(tmp_path / "none.v")
    assert result.returncode == 2
