#!/usr/bin/env python3
#==============================================================================
# spare_map.py
# Picture of a level's spare-cell groups
#==============================================================================

# Logic cells are drawn grey, lanes light green, SRAMs light blue and spare
# cells red. A circle of the distance limit stands around each group's mean
# position.

import argparse
import math
import os
import re
import sys

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from placement_map import COMPONENT, MACRO_COLOURS, macro_sizes, write_png

SPARE = re.compile(r'^(spare_g\d+)_')


def main():
    parser = argparse.ArgumentParser(description='Picture of the spare-cell groups of a level')
    parser.add_argument('def_file')
    parser.add_argument('image')
    parser.add_argument('--lef', action='append', default=[], help='LEF of the macros')
    parser.add_argument('--limit', type=float, required=True, help='distance limit in microns')
    parser.add_argument('--scale', type=float, default=3.0, help='pixels to the micron')
    arguments = parser.parse_args()

    with open(arguments.def_file) as channel:
        text = channel.read()
    units = re.search(r'UNITS DISTANCE MICRONS (\d+)', text)
    die = re.search(r'DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)', text)
    if not units or not die:
        sys.exit('spare map: no units or die area in %s' % arguments.def_file)
    dbu = int(units.group(1))
    scale = arguments.scale
    sizes = macro_sizes(arguments.lef)
    image = numpy.full((int(int(die.group(4)) / dbu * scale) + 1, int(int(die.group(3)) / dbu * scale) + 1, 3),
                       255, numpy.uint8)
    components = COMPONENT.findall(text)

    # Macros
    for name, master, x, y, _ in components:
        if master not in MACRO_COLOURS:
            continue
        if master not in sizes:
            sys.exit('spare map: no LEF size for %s' % master)
        width, height = sizes[master]
        left, bottom = int(x) / dbu, int(y) / dbu
        image[int(bottom * scale):int((bottom + height) * scale), int(left * scale):int((left + width) * scale)] = \
            MACRO_COLOURS[master]

    # Logic, then spares on top
    groups = {}
    for name, master, x, y, _ in components:
        if master in MACRO_COLOURS or master.startswith(('TAPCELL', 'FILLER', 'DECAP')):
            continue
        column, row = int(int(x) / dbu * scale), int(int(y) / dbu * scale)
        group = SPARE.match(name)
        if group:
            if '_tie_' not in name:
                groups.setdefault(group.group(1), []).append((int(x) / dbu, int(y) / dbu))
            continue
        image[row:row + 1, column:column + 1] = (170, 170, 170)
    if not groups:
        sys.exit('spare map: no spare cells in %s' % arguments.def_file)

    for cells in groups.values():
        for x, y in cells:
            column, row = int(x * scale), int(y * scale)
            image[max(row - 1, 0):row + 3, max(column - 1, 0):column + 3] = (220, 0, 0)
        centre_x = sum(x for x, _ in cells) / len(cells)
        centre_y = sum(y for _, y in cells) / len(cells)
        for step in range(720):
            angle = step * math.pi / 360
            column = int((centre_x + arguments.limit * math.cos(angle)) * scale)
            row = int((centre_y + arguments.limit * math.sin(angle)) * scale)
            if 0 <= row < image.shape[0] and 0 <= column < image.shape[1]:
                image[row, column] = (240, 140, 0)

    write_png(image[::-1].copy(), arguments.image)
    print('spare map of %s in %s, %d groups' % (arguments.def_file, arguments.image, len(groups)))


if __name__ == '__main__':
    main()
