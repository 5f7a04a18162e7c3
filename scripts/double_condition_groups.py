#!/usr/bin/env python3
"""A probe of the clock-gate condition comparison: copy sequential Liberty
files with every number of the ``values`` tables doubled in the groups that
keep the clock gate's condition ``when : "(ENA) + (!ENA * SE)";`` (the
internal-power groups and the pulse-width groups).

Run on the copies of scripts/timing_only_condition.py and read by
flow/clock_gate_condition.tcl, it shows whether the timer's readings move
when those groups change (runs/timing-02-clock-gate-condition.rst).

    double_condition_groups.py OUT_DIR IN.lib [IN.lib ...]
"""

import re
import sys
from pathlib import Path

CONDITION = 'when : "(ENA) + (!ENA * SE)";'
NUMBER = re.compile(r'-?\d+\.?\d*(?:e-?\d+)?')
VALUES = re.compile(r'values \(([^)]*)\)')


def doubled(match):
    inner = NUMBER.sub(lambda number: '%g' % (2 * float(number.group(0))), match.group(1))
    return f'values ({inner})'


def double_groups(text):
    out, pos, count = [], 0, 0
    while True:
        found = text.find(CONDITION, pos)
        if found < 0:
            out.append(text[pos:])
            return ''.join(out), count
        start = max(text.rfind('timing () {', pos, found), text.rfind('internal_power () {', pos, found))
        if start < 0:
            raise ValueError(f'condition at offset {found} outside a timing or power group')
        depth, end = 0, start
        while True:
            if text[end] == '{':
                depth += 1
            elif text[end] == '}':
                depth -= 1
                if depth == 0:
                    break
            end += 1
        body = text[start:end + 1]
        if body.startswith('internal_power') or 'min_pulse_width' in body:
            body = VALUES.sub(doubled, body)
            count += 1
        out.append(text[pos:start])
        out.append(body)
        pos = end + 1


def main(argv):
    if len(argv) < 3:
        print(__doc__.strip().splitlines()[-1], file=sys.stderr)
        return 2
    for name in argv[2:]:
        text, count = double_groups(Path(name).read_text())
        if count == 0:
            print(f'{name}: no group with the condition', file=sys.stderr)
            return 1
        Path(argv[1], Path(name).name).write_text(text)
        print(f'{name}: {count} groups doubled')
    return 0


if __name__ == '__main__':
    sys.exit(main(sys.argv))
