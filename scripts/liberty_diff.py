#!/usr/bin/env python3
"""Probe, not part of the flow: the largest differences between two timing models of the block.

Reads two Liberty files that make views wrote (one pin group after another, each timing group with its
related_pin and timing_type) and prints the largest absolute difference of any table entry (ps) and of any pin
capacitance (fF), with where it lies. The two files must hold the same pins, arcs and table sizes; anything else
is an error, not a difference. The integration notes use it to say how far the committed models are from an
earlier release's.

    scripts/liberty_diff.py OLD.lib NEW.lib
"""
import re
import sys


def entries(path):
    """Map (pin, related pin, timing type, table, index) or (pin, 'capacitance') to a number."""
    out = {}
    pin = related = ttype = table = None
    count = {}
    with open(path) as f:
        for number, line in enumerate(f, 1):
            text = line.strip()
            m = re.match(r'(pin|bus)\s*\(\s*"?([^")]+)"?\s*\)', text)
            if m:
                pin, related, ttype, table = m.group(2), None, None, None
                continue
            if text.startswith('timing ()') or text.startswith('timing()'):
                related = ttype = table = None
                continue
            m = re.match(r'related_pin\s*:\s*"([^"]+)"', text)
            if m:
                related = m.group(1)
                continue
            m = re.match(r'timing_type\s*:\s*(\w+)', text)
            if m:
                ttype = m.group(1)
                continue
            m = re.match(r'(\w+)\s*\(\s*[\w]*\s*\)\s*\{', text)
            if m and m.group(1) not in ('library', 'cell', 'pin', 'bus', 'timing', 'lu_table_template',
                                        'power_lut_template', 'type', 'operating_conditions'):
                table = m.group(1)
                continue
            m = re.match(r'capacitance\s*:\s*([-0-9.eE+]+)\s*;', text)
            if m and pin is not None:
                key = (pin, 'capacitance')
                if key in out:
                    raise SystemExit(f'liberty_diff: {path}:{number}: second capacitance of pin {pin}')
                out[key] = float(m.group(1))
                continue
            m = re.match(r'values\s*\(\s*"([^"]*)"', text)
            if m:
                if pin is None or table is None:
                    raise SystemExit(f'liberty_diff: {path}:{number}: values outside a pin table')
                base = (pin, related, ttype, table)
                n = count.get(base, 0)
                count[base] = n + 1
                for i, value in enumerate(m.group(1).split(',')):
                    out[base + (n, i)] = float(value)
    if not out:
        raise SystemExit(f'liberty_diff: {path}: no table entries read')
    return out


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    old, new = entries(sys.argv[1]), entries(sys.argv[2])
    if old.keys() != new.keys():
        only = sorted(set(old) ^ set(new), key=str)[:5]
        raise SystemExit(f'liberty_diff: the files hold different entries, for example {only}')
    worst = {'table': (0.0, None), 'capacitance': (0.0, None)}
    for key in old:
        kind = 'capacitance' if key[1] == 'capacitance' else 'table'
        diff = abs(new[key] - old[key])
        if diff > worst[kind][0]:
            worst[kind] = (diff, key)
    tables = sum(1 for key in old if key[1] != 'capacitance')
    print(f'liberty_diff: {tables} table entries, {len(old) - tables} pin capacitances')
    print(f'liberty_diff: largest table difference {worst["table"][0]:.4f} ps at {worst["table"][1]}')
    print(f'liberty_diff: largest capacitance difference {worst["capacitance"][0]:.4f} fF at '
          f'{worst["capacitance"][1]}')


if __name__ == '__main__':
    main()
