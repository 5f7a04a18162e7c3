#!/usr/bin/env python3
"""Digests of a layout's DEF and GDS that a rebuild of the same layout repeats.

The GDS merge stamps the library and every structure with the time it ran
(the dates of BGNLIB and BGNSTR records), so two merges of one DEF differ in
those bytes alone. The GDS digest is the SHA-256 of the stream with those
dates set to zero; every other byte counts. The DEF digest is the SHA-256 of
the file as written.

    layout_digest.py write RECORD DEF GDS    write the digests of a signed-off layout
    layout_digest.py check RECORD DEF GDS    exit 1 unless both digests equal the record
"""

import hashlib
import struct
import sys
from pathlib import Path

BGNLIB = 0x0102
BGNSTR = 0x0502
DATES_BYTES = 24


def gds_digest(path):
    """SHA-256 of a GDS stream with the dates of BGNLIB and BGNSTR set to zero."""
    data = bytearray(Path(path).read_bytes())
    offset = 0
    ended = False
    while offset < len(data):
        if len(data) - offset < 4:
            raise ValueError(f"{path}: record header cut short at byte {offset}")
        length, kind = struct.unpack_from(">HH", data, offset)
        if length == 0 and ended:
            break  # padding after ENDLIB
        if length < 4 or offset + length > len(data):
            raise ValueError(f"{path}: bad record length {length} at byte {offset}")
        if kind in (BGNLIB, BGNSTR):
            if length != 4 + DATES_BYTES:
                raise ValueError(f"{path}: date record of {length} bytes at byte {offset}")
            data[offset + 4:offset + 4 + DATES_BYTES] = bytes(DATES_BYTES)
        if kind == 0x0400:  # ENDLIB
            ended = True
        offset += length
    if not ended:
        raise ValueError(f"{path}: no ENDLIB record")
    return hashlib.sha256(bytes(data)).hexdigest()


def def_digest(path):
    text = Path(path).read_bytes()
    if b"END DESIGN" not in text[-4096:]:
        raise ValueError(f"{path}: no END DESIGN at its end")
    return hashlib.sha256(text).hexdigest()


def digests(def_path, gds_path):
    return {"def": def_digest(def_path), "gds": gds_digest(gds_path)}


def read_record(path):
    found = {}
    for line in Path(path).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 2 or words[0] not in ("def", "gds") or len(words[1]) != 64:
            raise ValueError(f"{path}: cannot read '{line}'")
        found[words[0]] = words[1]
    if set(found) != {"def", "gds"}:
        raise ValueError(f"{path}: needs a def and a gds digest, has {sorted(found)}")
    return found


def main(argv):
    if len(argv) != 5 or argv[1] not in ("write", "check"):
        print(__doc__.strip(), file=sys.stderr)
        return 2
    command, record, def_path, gds_path = argv[1:]
    try:
        measured = digests(def_path, gds_path)
        if command == "write":
            Path(record).write_text(
                f"# Digests of the signed-off layout {def_path} and its GDS (scripts/layout_digest.py write);\n"
                "# the GDS digest leaves out the merge's dates.\n"
                f"def {measured['def']}\ngds {measured['gds']}\n")
            print(f"layout digest: written to {record}")
            return 0
        expected = read_record(record)
    except (OSError, ValueError, struct.error) as error:
        print(f"layout digest: {error}", file=sys.stderr)
        return 1
    failed = [kind for kind in ("def", "gds") if measured[kind] != expected[kind]]
    for kind in ("def", "gds"):
        print(f"layout digest: {kind} {'differs from' if kind in failed else 'equals'} the record {record}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
