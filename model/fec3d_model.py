#!/usr/bin/env python3
"""Untimed reference decoder of the fec3d product code.

A cube is a numpy array bits[x, y, z] of 0 and 1. Every line along each axis
is an extended BCH (64,57) codeword over x^6 + x + 1: positions 0 to 5 and 63
are check bits, 6 to 62 carry data. The decoder works on syndromes only and
follows the pass order and update rules of the specification. It has no
timing: the caller says how many passes completed, and gets the cube and the
result that a window with that many completed passes leaves.
"""

import argparse
import os
import sys
from dataclasses import dataclass, field

import numpy as np

SIZE = 64
DATA_POSITIONS = slice(6, 63)
CUBE_WORDS = 2048
AXES = ("x", "y", "z")


# field and code tables

def field_powers():
    powers = []
    value = 1
    for _ in range(63):
        powers.append(value)
        value <<= 1
        if value & 0x40:
            value ^= 0x43
    return powers


ALPHA = field_powers()

COLUMN = np.zeros(SIZE, dtype=np.uint8)
for _position in range(63):
    COLUMN[_position] = ALPHA[_position] | 0x40
COLUMN[63] = 0x40

CLEAN = -1
DOUBLE = -2

LOCATE = np.full(256, DOUBLE, dtype=np.int16)
LOCATE[0] = CLEAN
LOCATE[0x40] = 63
for _position in range(63):
    LOCATE[ALPHA[_position] | 0x40] = _position


def locate(syndrome):
    """Position to correct, CLEAN or DOUBLE for one syndrome byte."""
    return int(LOCATE[syndrome])


def line_syndromes(lines):
    """Syndrome bytes of an array of lines (..., 64) of bits."""
    return np.bitwise_xor.reduce(lines.astype(np.uint8) * COLUMN, axis=-1)


# line views of a cube

def x_lines(bits):
    """x-lines as [y, z, position]."""
    return bits.transpose(1, 2, 0)


def y_lines(bits):
    """y-lines as [x, z, position]."""
    return bits.transpose(0, 2, 1)


def z_lines(bits):
    """z-lines as [x, y, position]."""
    return bits


def cube_syndromes(bits):
    """Syndrome arrays: x[y, z], y[x, z], z[x, y]."""
    return [
        line_syndromes(x_lines(bits)),
        line_syndromes(y_lines(bits)),
        line_syndromes(z_lines(bits)),
    ]


# store and cube addressing

def line_index(first, second):
    """Store line index L = 64 * outer + inner of line (first, second).

    x-line (y, z), y-line (x, z) and z-line (x, y): the second coordinate
    is the outer one.
    """
    return 64 * second + first


def store_entry(line):
    return line >> 3, line & 7


def store_bank(line):
    return (line >> 3) & 3


def store_address(line):
    return line >> 5


def cube_bank(y, z):
    return ((y >> 2) + z) & 3


def cube_address(y, z):
    return (z << 2) | (y >> 4)


def cube_bit(x, y):
    return ((y & 3) << 6) | x


def crossings(axis, line, position):
    """Crossing lines and corrected bit of corrections in a pass.

    Returns the first and second crossing line indices (x pass: y and z
    store, y pass: x and z, z pass: x and y) and the bit (x, y, z).
    """
    inner = line & 63
    outer = line >> 6
    if axis == 0:
        return 64 * outer + position, 64 * inner + position, (position, inner, outer)
    if axis == 1:
        return 64 * outer + position, 64 * position + inner, (inner, position, outer)
    return 64 * position + outer, 64 * position + inner, (inner, outer, position)


# encoder and channel

def encode_lines(lines):
    """Fill check positions 0..5 and 63 of lines whose data is in place."""
    lines[..., 0:6] = 0
    lines[..., 63] = 0
    syndrome = line_syndromes(lines)
    for bit in range(6):
        lines[..., bit] = (syndrome >> bit) & 1
    lines[..., 63] = np.bitwise_xor.reduce(lines[..., 0:63], axis=-1)


def encode(data):
    """Systematic cube from a 57 x 57 x 57 data array [x, y, z]."""
    bits = np.zeros((SIZE, SIZE, SIZE), dtype=np.uint8)
    bits[DATA_POSITIONS, DATA_POSITIONS, DATA_POSITIONS] = data

    rows = x_lines(bits)[DATA_POSITIONS, DATA_POSITIONS, :].copy()
    encode_lines(rows)
    x_lines(bits)[DATA_POSITIONS, DATA_POSITIONS, :] = rows

    rows = y_lines(bits)[:, DATA_POSITIONS, :].copy()
    encode_lines(rows)
    y_lines(bits)[:, DATA_POSITIONS, :] = rows

    rows = z_lines(bits).copy()
    encode_lines(rows)
    bits[:, :, :] = rows
    return bits


def random_cube(rng):
    data = rng.integers(0, 2, size=(57, 57, 57), dtype=np.uint8)
    return encode(data)


def error_pattern(rng, ber):
    return (rng.random((SIZE, SIZE, SIZE)) < ber).astype(np.uint8)


# decoder

@dataclass
class PassRecord:
    axis: int
    corrections: int
    lines: np.ndarray
    positions: np.ndarray


@dataclass
class Result:
    bits: np.ndarray
    pass_limit: int
    completed: int
    passes: int
    overrun: bool
    converged: bool
    recent: bool
    corrections: int
    records: list = field(default_factory=list)
    converged_after: int = -1


class Decoder:
    """Syndrome decoder of one cube, one pass at a time."""

    def __init__(self, received):
        self.bits = received.copy()
        self.syndromes = cube_syndromes(self.bits)

    def run_pass(self, axis, drop_crossing_xy=False):
        own = self.syndromes[axis]
        positions = LOCATE[own]
        first, second = np.nonzero(positions >= 0)
        position = positions[first, second].astype(np.int64)

        # own syndromes and flips
        own[first, second] = 0
        if axis == 0:
            x, y, z = position, first, second
        elif axis == 1:
            x, y, z = first, position, second
        else:
            x, y, z = first, second, position
        np.bitwise_xor.at(self.bits, (x, y, z), 1)

        # crossing lines: x[y, z], y[x, z], z[x, y]
        if axis != 0 and not drop_crossing_xy:
            np.bitwise_xor.at(self.syndromes[0], (y, z), COLUMN[x])
        if axis != 1 and not drop_crossing_xy:
            np.bitwise_xor.at(self.syndromes[1], (x, z), COLUMN[y])
        if axis != 2:
            np.bitwise_xor.at(self.syndromes[2], (x, y), COLUMN[z])

        lines = line_index(first, second)
        return PassRecord(axis, len(position), lines, position)


def pass_count(pass_limit, lanes):
    return min(pass_limit, 3 * lanes // 8)


def decode(received, lanes=32, pass_limit=None, completed=None):
    """Decode a cube as a window with `completed` completed passes leaves it.

    pass_limit is the PASS_LIMIT register value (default: the passes per
    window); completed defaults to every pass. After three consecutive passes
    with no correction nothing can change, so the remaining passes count as
    completed.
    """
    if pass_limit is None:
        pass_limit = 3 * lanes // 8
    passes_total = pass_count(pass_limit, lanes)
    if completed is None:
        completed = passes_total
    if not 0 <= completed <= passes_total:
        raise ValueError("completed passes out of range")

    decoder = Decoder(received)
    records = []
    converged_after = -1
    for index in range(completed):
        final_z = index == passes_total - 1 and index % 3 == 2
        records.append(decoder.run_pass(index % 3, drop_crossing_xy=final_z))
        if index >= 2 and all(r.corrections == 0 for r in records[-3:]):
            converged_after = index + 1
            break

    converged = converged_after > 0
    counts = [r.corrections for r in records]
    recent = (not converged) and any(c > 0 for c in counts[-3:])
    return Result(
        bits=decoder.bits,
        pass_limit=pass_limit,
        completed=completed,
        passes=passes_total if converged else completed,
        overrun=(completed < passes_total) and not converged,
        converged=converged,
        recent=recent,
        corrections=min(sum(counts), 0xFFFF),
        records=records,
        converged_after=converged_after,
    )


# port words

def cube_to_words(bits):
    """The 2,048 128-bit port words of a cube, as Python integers."""
    words = []
    for w in range(CUBE_WORDS):
        z = w // 32
        y = 2 * (w % 32)
        low = bits[:, y, z]
        high = bits[:, y + 1, z]
        value = 0
        for x in range(SIZE - 1, -1, -1):
            value = (value << 1) | int(high[x])
        for x in range(SIZE - 1, -1, -1):
            value = (value << 1) | int(low[x])
        words.append(value)
    return words


def words_to_cube(words):
    if len(words) != CUBE_WORDS:
        raise ValueError("a cube has 2048 words")
    bits = np.zeros((SIZE, SIZE, SIZE), dtype=np.uint8)
    for w, value in enumerate(words):
        z = w // 32
        y = 2 * (w % 32)
        for half in range(2):
            for x in range(SIZE):
                bits[x, y + half, z] = (value >> (64 * half + x)) & 1
    return bits


def write_words(path, bits):
    with open(path, "w") as stream:
        for value in cube_to_words(bits):
            stream.write(f"{value:032x}\n")


def read_words(path):
    with open(path) as stream:
        return [int(line, 16) for line in stream if line.strip()]


def write_summary(path, result, extra):
    lines = [f"{key} {value}" for key, value in extra.items()]
    lines += [
        f"pass_limit {result.pass_limit}",
        f"completed {result.completed}",
        f"passes {result.passes}",
        f"overrun {int(result.overrun)}",
        f"converged {int(result.converged)}",
        f"recent {int(result.recent)}",
        f"corrections {result.corrections}",
        "pass_corrections " + " ".join(str(r.corrections) for r in result.records),
    ]
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


# command line

def command_generate(arguments):
    os.makedirs(arguments.out, exist_ok=True)
    rng = np.random.default_rng(arguments.seed)
    passes_total = pass_count(arguments.pass_limit or 3 * arguments.lanes // 8, arguments.lanes)
    for index in range(arguments.cubes):
        clean = random_cube(rng)
        errors = error_pattern(rng, arguments.ber)
        received = clean ^ errors
        stem = os.path.join(arguments.out, f"cube_{index:04d}")
        write_words(stem + "_in.hex", received)
        write_words(stem + "_clean.hex", clean)
        completed = passes_total if arguments.completed is None else arguments.completed
        result = decode(received, arguments.lanes, arguments.pass_limit, completed)
        write_words(stem + "_out.hex", result.bits)
        extra = {
            "seed": arguments.seed,
            "cube": index,
            "ber": arguments.ber,
            "lanes": arguments.lanes,
            "errors": int(errors.sum()),
            "residual_errors": int((result.bits ^ clean).sum()),
        }
        write_summary(stem + ".txt", result, extra)
        if arguments.all_passes:
            for count in range(passes_total + 1):
                partial = decode(received, arguments.lanes, arguments.pass_limit, count)
                write_words(stem + f"_out_p{count:02d}.hex", partial.bits)
    return 0


def command_decode(arguments):
    received = words_to_cube(read_words(arguments.input))
    result = decode(received, arguments.lanes, arguments.pass_limit, arguments.completed)
    os.makedirs(arguments.out, exist_ok=True)
    stem = os.path.join(arguments.out, os.path.splitext(os.path.basename(arguments.input))[0])
    write_words(stem + "_decoded.hex", result.bits)
    write_summary(stem + "_decoded.txt", result, {"lanes": arguments.lanes})
    return 0


def main(argv=None):
    parser = argparse.ArgumentParser(description="fec3d reference decoder")
    commands = parser.add_subparsers(dest="command", required=True)

    generate = commands.add_parser("generate", help="random coded cubes with errors, and their decoded output")
    generate.add_argument("--out", required=True, help="folder for the cube files")
    generate.add_argument("--cubes", type=int, default=1)
    generate.add_argument("--seed", type=int, default=1)
    generate.add_argument("--ber", type=float, default=2e-3)
    generate.add_argument("--lanes", type=int, choices=(16, 32), default=32)
    generate.add_argument("--pass-limit", type=int, default=None)
    generate.add_argument("--completed", type=int, default=None, help="passes completed before a cut")
    generate.add_argument("--all-passes", action="store_true", help="also write the output after 0..P passes")
    generate.set_defaults(handler=command_generate)

    decode_parser = commands.add_parser("decode", help="decode a cube file of 2,048 hex words")
    decode_parser.add_argument("--input", required=True)
    decode_parser.add_argument("--out", required=True, help="folder for the decoded files")
    decode_parser.add_argument("--lanes", type=int, choices=(16, 32), default=32)
    decode_parser.add_argument("--pass-limit", type=int, default=None)
    decode_parser.add_argument("--completed", type=int, default=None)
    decode_parser.set_defaults(handler=command_decode)

    arguments = parser.parse_args(argv)
    return arguments.handler(arguments)


if __name__ == "__main__":
    sys.exit(main())
