"""Tests of scripts/check_views.py on the committed hand-off views of both
revisions, and on copies of revision A's made wrong in the ways the check
looks for."""

import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "check_views.py"
VIEWS = ROOT / "handoff" / "revision_a"


def run(folder):
    return subprocess.run([sys.executable, str(SCRIPT), str(folder)], capture_output=True, text=True)


def copy_views(tmp_path):
    for corner in ("SS", "TT", "FF"):
        shutil.copy(VIEWS / f"fec3d_{corner}.lib", tmp_path / f"fec3d_{corner}.lib")


@pytest.mark.parametrize("revision", ["revision_a", "revision_b"])
def test_committed_views_pass(revision):
    result = run(ROOT / "handoff" / revision)
    assert result.returncode == 0, result.stdout
    assert "passed: 816 arc tables" in result.stdout


def test_fast_view_with_slow_delays_fails(tmp_path):
    # the fast model as a session with the slow corner loaded would write it:
    # the fast library's name and supply, the slow corner's delays
    copy_views(tmp_path)
    slow = (VIEWS / "fec3d_SS.lib").read_text()
    fast = (VIEWS / "fec3d_FF.lib").read_text()
    voltage = next(line for line in fast.splitlines() if "nom_voltage" in line)
    slow_voltage = next(line for line in slow.splitlines() if "nom_voltage" in line)
    (tmp_path / "fec3d_FF.lib").write_text(slow.replace("library (fec3d_SS)", "library (fec3d_FF)")
                                           .replace(slow_voltage, voltage))
    result = run(tmp_path)
    assert result.returncode == 1
    assert "does not fall from SS to FF" in result.stdout


def test_missing_view_fails(tmp_path):
    copy_views(tmp_path)
    (tmp_path / "fec3d_TT.lib").unlink()
    result = run(tmp_path)
    assert result.returncode == 1
    assert "missing" in result.stdout


def test_model_without_arcs_fails(tmp_path):
    copy_views(tmp_path)
    text = (tmp_path / "fec3d_TT.lib").read_text()
    (tmp_path / "fec3d_TT.lib").write_text(text.replace("rising_edge", "falling_edge")
                                           .replace("clock_tree_path", "clock_path"))
    result = run(tmp_path)
    assert result.returncode == 1
    assert "no clock-to-output or clock-tree arc" in result.stdout
