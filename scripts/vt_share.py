#!/usr/bin/env python3
#==============================================================================
# vt_share.py
# SLVT share of standard cells
#==============================================================================

import re
import sys

from gating_share import PHYSICAL_CELLS, Design, Flat, arguments

LIMIT_PCT = 28.0

THRESHOLD = re.compile(r'_ASAP7_75t_(SL|L|R|SRAM)$')
NAMES = {'SL': 'slvt', 'L': 'lvt', 'R': 'rvt', 'SRAM': 'sram'}


def main():
    options = arguments('SLVT share of the standard cells of each netlist')

    failed = 0
    print(f'{"netlist":<34} {"cells":>8} {"lvt":>8} {"rvt":>8} {"slvt":>8} {"share":>8} {"limit":>8}  result')
    for row in options.row:
        name, paths = row[0], row[1:]
        try:
            if not paths:
                raise ValueError('no netlist given')
            flat = Flat(Design(paths))
        except (OSError, ValueError, IndexError, KeyError) as error:
            print(f'{name:<34} cannot be read: {error}')
            failed += 1
            continue

        counts = {'slvt': 0, 'lvt': 0, 'rvt': 0, 'sram': 0}
        others = set()
        for _, cell, _ in flat.leaves:
            if PHYSICAL_CELLS.match(cell):
                continue
            match = THRESHOLD.search(cell)
            if match:
                counts[NAMES[match.group(1)]] += 1
            else:
                others.add(cell)
        cells = sum(counts.values())
        if cells == 0:
            print(f'{name:<34} has no standard cells')
            failed += 1
            continue

        share = 100.0 * counts['slvt'] / cells
        result = 'pass' if share <= LIMIT_PCT else 'FAIL'
        failed += result != 'pass'
        print(f'{name:<34} {cells:>8} {counts["lvt"]:>8} {counts["rvt"]:>8} {counts["slvt"]:>8} '
              f'{share:>7.2f}% {LIMIT_PCT:>7.1f}%  {result}')
        if counts['sram']:
            print(f'    {counts["sram"]} cells of the SRAM threshold counted with the rest')
        if others:
            print(f'    not counted: {", ".join(sorted(others))}')

    if failed:
        print(f'vt_share: FAIL, {failed} of {len(options.row)} netlists')
        return 1
    print('vt_share: PASS')
    return 0


if __name__ == '__main__':
    sys.exit(main())
