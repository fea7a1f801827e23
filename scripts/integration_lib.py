#!/usr/bin/env python3
"""Figures of the block's timing models for the integration notes.

Reads the hand-off's Liberty models (jdc_SS.lib, jdc_TT.lib, jdc_FF.lib) and
prints, for each corner, the clock tree path of each clock pin (the
min_clock_tree_path and max_clock_tree_path arcs that write_timing_model
writes, rising edge) and the pin capacitance of each port group (name up to
the first bracket), with the inputs that no arc reads listed apart. Fails on
a model that lacks a clock tree path or a pin capacitance.

Usage: integration_lib.py MODEL.lib [MODEL.lib ...]
"""
import re
import sys


def groups(text, kind):
    """Yield (name, body) of each group `kind (name) { ... }` in text, at any depth."""
    for match in re.finditer(r'\b%s\s*\(\s*"?([^")]*)"?\s*\)\s*\{' % kind, text):
        depth = 1
        index = match.end()
        while depth and index < len(text):
            if text[index] == '{':
                depth += 1
            elif text[index] == '}':
                depth -= 1
            index += 1
        yield match.group(1), text[match.end():index - 1]


def values(body, table):
    found = []
    for _, group in groups(body, table):
        for row in re.findall(r'values\s*\(([^;]*)\)\s*;', group):
            found += [float(v) for v in re.findall(r'-?[0-9.]+(?:e-?[0-9]+)?', row)]
    return found


def main(paths):
    if not paths:
        print(__doc__)
        return 1
    for path in paths:
        text = open(path).read()
        cells = list(groups(text, 'cell'))
        if len(cells) != 1:
            raise SystemExit(f'{path}: {len(cells)} cells, expected one')
        _, cell = cells[0]
        time_unit = re.search(r'time_unit\s*:\s*"?([0-9]*)(ps|ns)"?', text)
        scale = 1.0 if time_unit and time_unit.group(2) == 'ps' else 1000.0
        print(f'model {path}')
        caps = {}
        unread = []
        tree_paths = 0
        # pin groups at any depth (a bus's bits too), and buses without bit pins
        pins = list(groups(cell, 'pin')) + [(n, b) for n, b in groups(cell, 'bus') if not list(groups(b, 'pin'))]
        for name, pin in pins:
            direction = re.search(r'direction\s*:\s*(\w+)', pin)
            cap = re.search(r'\bcapacitance\s*:\s*([0-9.eE-]+)', pin)
            if direction is None or cap is None:
                raise SystemExit(f'{path}: pin {name} has no direction or capacitance')
            direction = direction.group(1)
            group = re.sub(r'\[.*$', '', name)
            caps.setdefault((direction, group), []).append(float(cap.group(1)))
            kinds = re.findall(r'timing_type\s*:\s*"?(\w+)"?', pin)
            if direction == 'input' and not kinds and not re.search(r'\bclock\s*:\s*true', pin):
                unread.append(name)
            for kind in ('min_clock_tree_path', 'max_clock_tree_path'):
                if kind in kinds:
                    for timing in [b for _, b in groups(pin, 'timing') if kind in b]:
                        rise = values(timing, 'cell_rise')
                        if not rise:
                            raise SystemExit(f'{path}: {name} {kind} has no cell_rise')
                        print(f'  clock tree path {name} {kind}: {min(rise) * scale:.1f} to {max(rise) * scale:.1f} ps')
                        tree_paths += 1
        if not tree_paths:
            raise SystemExit(f'{path}: no clock tree path on any pin')
        for (direction, group), found in sorted(caps.items()):
            print(f'  capacitance {direction:6s} {group:18s} {len(found):4d} pins  {min(found):.2f} to {max(found):.2f}')
        print(f'  inputs without an arc: {" ".join(unread) if unread else "none"}')
    return 0


if __name__ == '__main__':
    sys.exit(main(sys.argv[1:]))
