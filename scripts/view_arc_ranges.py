#!/usr/bin/env python3
#==============================================================================
# view_arc_ranges.py
# Clock-to-output delays of the hand-off timing views, by view
#==============================================================================
#
# A reading, not a check: for each Liberty file given, the smallest and
# largest value of every cell_rise and cell_fall table of the block's
# rising_edge arcs (late and early), and the number of arcs read. A fast view
# written in a session with the slow corner loaded as well carries the slow
# corner's clock-to-output, which this table shows at a glance. The
# comparison that judges the views is the hand-off's timing-model check
# against flat timing.
#
# Usage: view_arc_ranges.py --cell NAME LIB [LIB ...]

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'handoff'))
from liberty_text import LibertyError, parse, pin_groups, the_cell, timing_groups  # noqa: E402

NUMBER = re.compile(r'-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?')


def arc_range(path, cell_name):
    """(arcs, smallest, largest) of the clock-to-output tables of one view"""
    with open(path) as channel:
        text = channel.read()
    cell = the_cell(parse(text), cell_name)
    arcs = 0
    values = []
    for pin in pin_groups(cell).values():
        for group in timing_groups(text, pin, 'rising_edge'):
            arcs += 1
            for table in group.children:
                if table.kind not in ('cell_rise', 'cell_fall'):
                    continue
                found = re.search(r'values\s*\((.*?)\)\s*;', table.body(text), re.S)
                if not found:
                    raise LibertyError(f'{path}: {table.kind} table without values')
                values += [float(number) for number in NUMBER.findall(found.group(1))]
    if not values:
        raise LibertyError(f'{path}: no clock-to-output table on {cell_name}')
    return arcs, min(values), max(values)


def main():
    parser = argparse.ArgumentParser(description='Clock-to-output delays of timing views, by view')
    parser.add_argument('--cell', required=True)
    parser.add_argument('views', nargs='+')
    options = parser.parse_args()

    print(f'{"view":<24} {"arcs":>5} {"min_ps":>9} {"max_ps":>9}')
    for path in options.views:
        try:
            arcs, low, high = arc_range(path, options.cell)
        except (OSError, LibertyError) as error:
            print(f'view_arc_ranges: FAIL, cannot read {path}: {error}')
            return 2
        print(f'{os.path.basename(path):<24} {arcs:>5} {low:>9.2f} {high:>9.2f}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
