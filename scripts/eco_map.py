#!/usr/bin/env python3
#==============================================================================
# eco_map.py
# Strip around an ECO's cells, before and after
#==============================================================================

# Cells are drawn at their LEF size, eight pixels to the micron: SRAMs light
# blue, flops and clock gates blue, other cells grey, and the cells that the
# ECO added red. Fillers and taps are left out.

import argparse
import os
import re
import sys

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from placement_map import COMPONENT, macro_sizes, write_png

PIXELS_PER_UM = 8.0


def main():
    parser = argparse.ArgumentParser(description='Strip around the cells that an ECO added')
    parser.add_argument('def_file')
    parser.add_argument('image')
    parser.add_argument('--lef', action='append', default=[], help='LEF of the cells and macros')
    parser.add_argument('--changes', help='change list of the ECO, whose added cells are drawn red')
    parser.add_argument('--area', nargs=4, type=float, required=True, metavar=('X0', 'Y0', 'X1', 'Y1'))
    arguments = parser.parse_args()

    added = set()
    if arguments.changes:
        with open(arguments.changes) as channel:
            for line in channel:
                words = line.split()
                if words and words[0] == 'added':
                    added.add(words[1].replace('\\', ''))
        if not added:
            sys.exit('eco map: %s names no added cell' % arguments.changes)

    with open(arguments.def_file) as channel:
        text = channel.read()
    units = re.search(r'UNITS DISTANCE MICRONS (\d+)', text)
    if not units:
        sys.exit('eco map: no units in %s' % arguments.def_file)
    dbu = int(units.group(1))
    section = re.search(r'^COMPONENTS .*?^END COMPONENTS', text, re.M | re.S)
    if not section:
        sys.exit('eco map: no components in %s' % arguments.def_file)
    sizes = macro_sizes(arguments.lef)
    x0, y0, x1, y1 = arguments.area
    image = numpy.full((int((y1 - y0) * PIXELS_PER_UM), int((x1 - x0) * PIXELS_PER_UM), 3), 255, numpy.uint8)

    found = set()
    for name, master, x, y, _ in COMPONENT.findall(section.group(0)):
        if master.startswith(('TAPCELL', 'FILLER')):
            continue
        if master not in sizes:
            sys.exit('eco map: no LEF size for %s' % master)
        plain = name.replace('\\', '')
        if plain in added:
            colour = (230, 0, 0)
            found.add(plain)
        elif master.startswith('fakeregfile'):
            colour = (200, 200, 255)
        elif master.startswith(('SDF', 'DFF', 'ICG')):
            colour = (60, 60, 220)
        else:
            colour = (150, 150, 150)
        width, height = sizes[master]
        left = (int(x) / dbu - x0) * PIXELS_PER_UM
        bottom = (int(y) / dbu - y0) * PIXELS_PER_UM
        right = left + width * PIXELS_PER_UM
        top = bottom + height * PIXELS_PER_UM
        if right < 0 or top < 0 or left >= image.shape[1] or bottom >= image.shape[0]:
            continue
        columns = slice(max(int(left), 0), max(int(right) - 1, int(left) + 1))
        rows = slice(max(int(bottom), 0), max(int(top) - 1, int(bottom) + 1))
        image[rows, columns] = colour

    if added and found != added:
        sys.exit('eco map: %d added cells not in %s' % (len(added - found), arguments.def_file))
    write_png(image[::-1].copy(), arguments.image)
    print('eco map of %s in %s, %d added cells' % (arguments.def_file, arguments.image, len(found)))


if __name__ == '__main__':
    main()
