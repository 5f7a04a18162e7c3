"""Tests of scripts/png_without_date.py on small hand-made pictures."""

import struct
import subprocess
import sys
import zlib
from pathlib import Path

SCRIPT = Path(__file__).resolve().parents[1] / "png_without_date.py"
sys.path.insert(0, str(SCRIPT.parent))
import png_without_date  # noqa: E402


def chunk(kind, body):
    return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body))


def picture(stamp):
    header = struct.pack(">IIBBBBB", 2, 2, 8, 0, 0, 0, 0)
    pixels = zlib.compress(b"\0\x10\x20\0\x30\x40")
    return (png_without_date.SIGNATURE + chunk(b"IHDR", header)
            + chunk(b"tIME", struct.pack(">HBBBBB", 2026, 12, 24, stamp, 0, 0))
            + chunk(b"tEXt", b"date:create\0" + f"2026-12-24T{stamp:02}:00:00+00:00".encode())
            + chunk(b"iTXt", b"date:modify\0\0\0\0\0" + f"2026-12-24T{stamp:02}:00:00+00:00".encode())
            + chunk(b"tEXt", b"Software\0ImageMagick")
            + chunk(b"IDAT", pixels) + chunk(b"IEND", b""))


def kinds(data):
    return [(kind, body) for kind, body, _ in png_without_date.chunks(data, "test")]


def run(*paths):
    return subprocess.run([sys.executable, str(SCRIPT), *map(str, paths)], capture_output=True, text=True)


def test_drops_dates_and_keeps_pixels(tmp_path):
    (tmp_path / "in.png").write_bytes(picture(10))
    result = run(tmp_path / "in.png", tmp_path / "out.png")
    assert result.returncode == 0, result.stderr
    before = kinds(picture(10))
    after = kinds((tmp_path / "out.png").read_bytes())
    assert [kind for kind, _ in after] == [b"IHDR", b"tEXt", b"IDAT", b"IEND"]
    assert [item for item in before if item[0] == b"IDAT"] == [item for item in after if item[0] == b"IDAT"]
    assert (b"tEXt", b"Software\0ImageMagick") in after


def test_two_builds_equal_in_place(tmp_path):
    for stamp in (10, 23):
        (tmp_path / f"{stamp}.png").write_bytes(picture(stamp))
        assert run(tmp_path / f"{stamp}.png").returncode == 0
    assert (tmp_path / "10.png").read_bytes() == (tmp_path / "23.png").read_bytes()


def test_not_a_png_fails(tmp_path):
    (tmp_path / "in.png").write_text("P6 2 2 255\n")
    result = run(tmp_path / "in.png", tmp_path / "out.png")
    assert result.returncode == 1 and "not a PNG" in result.stderr
    assert not (tmp_path / "out.png").exists()


def test_bad_crc_fails(tmp_path):
    data = bytearray(picture(10))
    data[-20] ^= 1
    (tmp_path / "in.png").write_bytes(bytes(data))
    result = run(tmp_path / "in.png")
    assert result.returncode == 1 and "CRC" in result.stderr
    assert (tmp_path / "in.png").read_bytes() == bytes(data)
