"""Tests of scripts/layout_digest.py on small hand-made streams."""

import struct
import subprocess
import sys
from pathlib import Path

import pytest

SCRIPT = Path(__file__).resolve().parents[1] / "layout_digest.py"
sys.path.insert(0, str(SCRIPT.parent))
import layout_digest  # noqa: E402


def record(kind, payload=b""):
    return struct.pack(">HH", 4 + len(payload), kind) + payload


def stream(hour, width=100):
    dates = struct.pack(">12H", 2026, 12, 24, hour, 0, 0, 2026, 12, 24, hour, 0, 0)
    return (record(0x0002, struct.pack(">H", 600)) + record(0x0102, dates) + record(0x0206, b"LIB\0")
            + record(0x0502, dates) + record(0x0606, b"TOP\0")
            + record(0x0800) + record(0x0D02, struct.pack(">H", 1)) + record(0x0E02, struct.pack(">H", 0))
            + record(0x1003, struct.pack(">10i", 0, 0, width, 0, width, 50, 0, 50, 0, 0)) + record(0x1100)
            + record(0x0700) + record(0x0400) + bytes(6))


def test_dates_do_not_count(tmp_path):
    (tmp_path / "a.gds").write_bytes(stream(10))
    (tmp_path / "b.gds").write_bytes(stream(23))
    assert layout_digest.gds_digest(tmp_path / "a.gds") == layout_digest.gds_digest(tmp_path / "b.gds")


def test_geometry_counts(tmp_path):
    (tmp_path / "a.gds").write_bytes(stream(10))
    (tmp_path / "b.gds").write_bytes(stream(10, width=101))
    assert layout_digest.gds_digest(tmp_path / "a.gds") != layout_digest.gds_digest(tmp_path / "b.gds")


def test_cut_stream_fails(tmp_path):
    (tmp_path / "a.gds").write_bytes(stream(10)[:-20])
    with pytest.raises(ValueError):
        layout_digest.gds_digest(tmp_path / "a.gds")


def test_check_fails_on_changed_def(tmp_path):
    (tmp_path / "a.gds").write_bytes(stream(10))
    (tmp_path / "a.def").write_text("DESIGN fec3d ;\nEND DESIGN\n")
    run = lambda *args: subprocess.run([sys.executable, str(SCRIPT), *map(str, args)], capture_output=True, text=True)
    assert run("write", tmp_path / "rec", tmp_path / "a.def", tmp_path / "a.gds").returncode == 0
    (tmp_path / "b.gds").write_bytes(stream(5))
    assert run("check", tmp_path / "rec", tmp_path / "a.def", tmp_path / "b.gds").returncode == 0
    (tmp_path / "a.def").write_text("DESIGN fec3d ;\nCOMPONENTS 1 ;\nEND DESIGN\n")
    result = run("check", tmp_path / "rec", tmp_path / "a.def", tmp_path / "b.gds")
    assert result.returncode == 1 and "def differs" in result.stdout


def test_missing_record_fails(tmp_path):
    (tmp_path / "a.gds").write_bytes(stream(10))
    (tmp_path / "a.def").write_text("DESIGN fec3d ;\nEND DESIGN\n")
    result = subprocess.run([sys.executable, str(SCRIPT), "check", tmp_path / "none", tmp_path / "a.def", tmp_path / "a.gds"],
                            capture_output=True, text=True)
    assert result.returncode == 1
