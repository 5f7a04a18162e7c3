#!/usr/bin/env python3
"""Copy a sequential Liberty file with the clock gate's condition taken out
of its delay arcs only.

The flow's run-time copy (flow/lib.tcl, liberty_for_flow) takes the
condition ``when : "(ENA) + (!ENA * SE)";`` out of every group of the file.
This copy takes it out of the ``timing`` groups of the CLK to GCLK delay arcs
alone and keeps it in the ``internal_power`` groups and in the ``timing``
groups of ``timing_type : min_pulse_width``, so that the flow's timer can be
run on both copies and the readings compared
(runs/timing-02-clock-gate-condition.rst).

    timing_only_condition.py IN.lib OUT.lib

It prints how many conditions it found, took out and kept, by group, and
fails if the file holds none or if one stands outside any group.
"""

import re
import sys

CONDITION = 'when : "(ENA) + (!ENA * SE)";'
GROUP = re.compile(r'([A-Za-z_][A-Za-z0-9_]*)\s*\([^()]*\)\s*\{')


def group_body(text, start):
    """The text of the group whose opening brace is at start."""
    depth = 0
    for pos in range(start, len(text)):
        if text[pos] == '{':
            depth += 1
        elif text[pos] == '}':
            depth -= 1
            if depth == 0:
                return text[start:pos + 1]
    raise ValueError(f'group at offset {start} is not closed')


def strip_timing_conditions(text):
    """Return the new text and the counts {group: [removed, kept]}."""
    out = []
    stack = []
    counts = {}
    pos = 0
    length = len(text)
    while pos < length:
        if text.startswith(CONDITION, pos):
            if not stack:
                raise ValueError(f'condition outside any group at offset {pos}')
            group, start = stack[-1]
            if group == 'timing' and re.search(r'timing_type\s*:\s*min_pulse_width\s*;',
                                               group_body(text, start)):
                group = 'timing (min_pulse_width)'
            entry = counts.setdefault(group, [0, 0])
            if group == 'timing':
                entry[0] += 1
            else:
                entry[1] += 1
                out.append(CONDITION)
            pos += len(CONDITION)
            continue
        char = text[pos]
        if char == '"':
            end = text.find('"', pos + 1)
            if end < 0:
                raise ValueError(f'unclosed string at offset {pos}')
            out.append(text[pos:end + 1])
            pos = end + 1
            continue
        if char == '/' and text.startswith('/*', pos):
            end = text.find('*/', pos + 2)
            if end < 0:
                raise ValueError(f'unclosed comment at offset {pos}')
            out.append(text[pos:end + 2])
            pos = end + 2
            continue
        if char == '{':
            # the group's name is the last identifier before its "(...)"
            head = text[max(0, pos - 400):pos + 1]
            match = None
            for match in GROUP.finditer(head):
                pass
            if match is None or match.end() != len(head):
                raise ValueError(f'unnamed group at offset {pos}')
            stack.append((match.group(1), pos))
        elif char == '}':
            if not stack:
                raise ValueError(f'unbalanced brace at offset {pos}')
            stack.pop()
        out.append(char)
        pos += 1
    if stack:
        raise ValueError(f'{len(stack)} groups left open at the end')
    return ''.join(out), counts


def main(argv):
    if len(argv) != 3:
        print(__doc__.strip().splitlines()[-4], file=sys.stderr)
        return 2
    with open(argv[1]) as source:
        text = source.read()
    try:
        result, counts = strip_timing_conditions(text)
    except ValueError as error:
        print(f'{argv[1]}: {error}', file=sys.stderr)
        return 1
    if not counts:
        print(f'{argv[1]}: no clock gate condition found', file=sys.stderr)
        return 1
    with open(argv[2], 'w') as target:
        target.write(result)
    removed = sum(entry[0] for entry in counts.values())
    kept = sum(entry[1] for entry in counts.values())
    groups = ', '.join(f'{name} {entry[0]} out {entry[1]} kept'
                       for name, entry in sorted(counts.items()))
    print(f'{argv[1]}: {removed + kept} conditions, {removed} taken out, {kept} kept ({groups})')
    return 0


if __name__ == '__main__':
    sys.exit(main(sys.argv))
