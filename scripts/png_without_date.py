#!/usr/bin/env python3
"""Drop the date chunks of a PNG so that two builds of one picture are equal in bytes.

    png_without_date.py IN [OUT]    OUT defaults to IN, which is then rewritten

Every other chunk is copied byte for byte, so the pixels are never decoded.
"""

import os
import struct
import sys
import zlib
from pathlib import Path

SIGNATURE = b"\x89PNG\r\n\x1a\n"
TEXT_CHUNKS = (b"tEXt", b"zTXt", b"iTXt")


def chunks(data, path):
    if not data.startswith(SIGNATURE):
        raise ValueError(f"{path}: not a PNG file")
    offset = len(SIGNATURE)
    while True:
        if len(data) - offset < 12:
            raise ValueError(f"{path}: cut short at byte {offset}, no IEND chunk")
        length, kind = struct.unpack_from(">I4s", data, offset)
        end = offset + 12 + length
        if end > len(data):
            raise ValueError(f"{path}: {kind!r} chunk at byte {offset} runs past the end")
        body = data[offset + 8:offset + 8 + length]
        (crc,) = struct.unpack_from(">I", data, end - 4)
        if zlib.crc32(kind + body) != crc:
            raise ValueError(f"{path}: {kind!r} chunk at byte {offset} fails its CRC")
        yield kind, body, data[offset:end]
        if kind == b"IEND":
            return
        offset = end


def dated(kind, body):
    # ImageMagick writes tIME and the text keywords date:create, date:modify
    # and date:timestamp
    if kind == b"tIME":
        return True
    return kind in TEXT_CHUNKS and body.split(b"\0", 1)[0].startswith(b"date:")


def without_date(data, path="PNG"):
    kept = [SIGNATURE]
    dropped = 0
    for kind, body, raw in chunks(data, path):
        if dated(kind, body):
            dropped += 1
        else:
            kept.append(raw)
    return b"".join(kept), dropped


def main(argv):
    if len(argv) not in (2, 3):
        print(__doc__.strip(), file=sys.stderr)
        return 2
    source = Path(argv[1])
    target = Path(argv[-1])
    try:
        data, dropped = without_date(source.read_bytes(), source)
        # written beside the target and renamed, so a failed write leaves it whole
        partial = target.with_name(target.name + ".partial")
        partial.write_bytes(data)
        os.replace(partial, target)
    except (OSError, ValueError) as error:
        print(f"png without date: {error}", file=sys.stderr)
        return 1
    print(f"png without date: {dropped} date chunks dropped, {target}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
