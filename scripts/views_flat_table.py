#!/usr/bin/env python3
"""Table of views against flat timing at the partition pins.

Usage: views_flat_table.py OUT [LIMIT_PS]
Reads OUT/boundary_abstract_MODE_CORNER.txt and OUT/boundary_flat_MODE_CORNER.txt
(scripts/flat_timing.tcl with RATLINE_BOUNDARY), prints for each mode and
corner the pins that the flat session timed, with the slack on the views,
the flat slack and the difference, and fails when a difference exceeds
LIMIT_PS (10 by default), a file is missing, a line does not parse or a
pin of the flat list has no figure on the views.
"""
import sys
from pathlib import Path


def read(path):
    rows = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith('#'):
            continue
        parts = line.split()
        if len(parts) != 3:
            raise ValueError(f'{path}:{number}: unparsed line: {line}')
        name = parts[0].strip('{}')
        values = []
        for text in parts[1:]:
            values.append(None if text == '-' else float(text))
        rows[name] = values
    return rows


def main():
    out = Path(sys.argv[1])
    limit = float(sys.argv[2]) if len(sys.argv) > 2 else 10.0
    failed = False
    for mode in ('func', 'shift'):
        for corner in ('slow', 'fast'):
            views_file = out / f'boundary_abstract_{mode}_{corner}.txt'
            flat_file = out / f'boundary_flat_{mode}_{corner}.txt'
            if not views_file.exists() or not flat_file.exists():
                print(f'views_flat_table: FAIL, missing {views_file if not views_file.exists() else flat_file}')
                failed = True
                continue
            try:
                views = read(views_file)
                flat = read(flat_file)
            except ValueError as error:
                print(f'views_flat_table: FAIL, {error}')
                failed = True
                continue
            if not flat:
                print(f'views_flat_table: FAIL, no pins in {flat_file}')
                failed = True
                continue
            print(f'{mode} {corner}: pin, check, views ps, flat ps, difference ps')
            worst = 0.0
            for name, figures in flat.items():
                if name not in views:
                    print(f'views_flat_table: FAIL, {name} is not on the views list')
                    failed = True
                    continue
                for index, check in ((0, 'setup'), (1, 'hold')):
                    on_views, on_flat = views[name][index], figures[index]
                    if on_views is None and on_flat is None:
                        continue
                    if on_views is None or on_flat is None:
                        print(f'  {name} {check}: timed on one side only (views {on_views}, flat {on_flat})')
                        failed = True
                        continue
                    difference = on_views - on_flat
                    worst = max(worst, abs(difference))
                    mark = '  over' if abs(difference) > limit else ''
                    print(f'  {name} {check} {on_views:.1f} {on_flat:.1f} {difference:+.1f}{mark}')
                    if abs(difference) > limit:
                        failed = True
            print(f'{mode} {corner}: largest difference {worst:.1f} ps (limit {limit:.0f})')
    print('views_flat_table: ' + ('FAIL' if failed else 'PASS'))
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
