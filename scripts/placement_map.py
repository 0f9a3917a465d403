#!/usr/bin/env python3
#==============================================================================
# placement_map.py
# Picture of cell placement from a DEF
#==============================================================================

# Lanes are drawn light green, SRAMs light blue, flops blue, hold buffers red
# and other cells black, three pixels to the micron. The layout tool's own
# picture of the top leaves out cells this small.

import argparse
import re
import struct
import sys
import zlib

import numpy

PIXELS_PER_UM = 3.0
MACRO_COLOURS = {'rast_lane': (220, 240, 220), 'fakeregfile_128x64': (200, 200, 255)}
COMPONENT = re.compile(r'^\s*-\s+(\S+)\s+(\S+)\s+[^;]*?\+\s+(?:PLACED|FIXED)\s+'
                       r'\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)', re.M)


def macro_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        with open(path) as channel:
            text = channel.read()
        for name, width, height in re.findall(r'MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)', text, re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def write_png(image, path):
    height, width, _ = image.shape
    raw = b''.join(b'\x00' + image[row].tobytes() for row in range(height))

    def chunk(kind, body):
        return struct.pack('>I', len(body)) + kind + body + struct.pack('>I', zlib.crc32(kind + body) & 0xffffffff)

    header = struct.pack('>IIBBBBB', width, height, 8, 2, 0, 0, 0)
    with open(path, 'wb') as channel:
        channel.write(b'\x89PNG\r\n\x1a\n' + chunk(b'IHDR', header) + chunk(b'IDAT', zlib.compress(raw, 6))
                      + chunk(b'IEND', b''))


def main():
    parser = argparse.ArgumentParser(description='Picture of cell placement from a DEF')
    parser.add_argument('def_file')
    parser.add_argument('image')
    parser.add_argument('--lef', action='append', default=[], help='LEF of the macros')
    arguments = parser.parse_args()

    with open(arguments.def_file) as channel:
        text = channel.read()
    units = re.search(r'UNITS DISTANCE MICRONS (\d+)', text)
    die = re.search(r'DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)', text)
    if not units or not die:
        sys.exit('placement map: no units or die area in %s' % arguments.def_file)
    dbu = int(units.group(1))
    width = int(die.group(3)) / dbu
    height = int(die.group(4)) / dbu
    sizes = macro_sizes(arguments.lef)

    image = numpy.full((int(height * PIXELS_PER_UM) + 1, int(width * PIXELS_PER_UM) + 1, 3), 255, numpy.uint8)
    components = COMPONENT.findall(text)
    if not components:
        sys.exit('placement map: no placed component in %s' % arguments.def_file)

    for name, master, x, y, _ in components:
        if master not in MACRO_COLOURS:
            continue
        if master not in sizes:
            sys.exit('placement map: no LEF size for %s' % master)
        macro_width, macro_height = sizes[master]
        x0, y0 = int(x) / dbu, int(y) / dbu
        image[int(y0 * PIXELS_PER_UM):int((y0 + macro_height) * PIXELS_PER_UM),
              int(x0 * PIXELS_PER_UM):int((x0 + macro_width) * PIXELS_PER_UM)] = MACRO_COLOURS[master]

    for name, master, x, y, _ in components:
        if master in MACRO_COLOURS or master.startswith(('TAPCELL', 'FILLER')):
            continue
        leaf = name.split('/')[-1]
        if re.match(r'hold\d+$', leaf):
            colour = (255, 0, 0)
        elif master.startswith(('SDF', 'DFF', 'ICG')):
            colour = (0, 0, 255)
        else:
            colour = (0, 0, 0)
        column = int(int(x) / dbu * PIXELS_PER_UM)
        row = int(int(y) / dbu * PIXELS_PER_UM)
        image[row:row + 2, column:column + 2] = colour

    write_png(image[::-1].copy(), arguments.image)
    print('placement map of %s in %s' % (arguments.def_file, arguments.image))


if __name__ == '__main__':
    main()
