#!/usr/bin/env python3
#==============================================================================
# pin_table.py
# Top pin table from a released abstract
#==============================================================================

import argparse
import re
import sys


def read_pins(path):
    text = open(path).read()
    units = re.search(r'^\s*DATABASE MICRONS (\d+) ;', text, re.M)
    if not units:
        raise ValueError(f'{path}: no DATABASE MICRONS')
    pins = []
    for match in re.finditer(r'^  PIN (\S+)\n(.*?)^  END \1\n', text, re.M | re.S):
        name, body = match.groups()
        if not re.search(r'USE SIGNAL ;', body):
            continue
        shapes = re.findall(r'LAYER (\S+) ;\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;', body)
        count = len(re.findall(r'\bRECT\b', body))
        if len(shapes) != 1 or count != 1:
            raise ValueError(f'{path}: pin {name} has {count} shapes, where one is expected')
        layer, *corners = shapes[0]
        pins.append((name, layer, *corners))
    if not pins:
        raise ValueError(f'{path}: no signal pins')
    return pins


def read_def_pins(path):
    text = open(path).read()
    units = re.search(r'^UNITS DISTANCE MICRONS (\d+) ;', text, re.M)
    section = re.search(r'^PINS \d+ ;\n(.*?)^END PINS', text, re.M | re.S)
    if not units or not section:
        raise ValueError(f'{path}: no UNITS or PINS section')
    scale = int(units.group(1))
    pins = []
    for entry in section.group(1).split(' ;\n'):
        if '+ USE SIGNAL' not in entry:
            continue
        name = re.search(r'- (\S+) \+ NET', entry)
        shape = re.findall(r'\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', entry)
        place = re.search(r'\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N\b', entry)
        if not name or len(shape) != 1 or not place:
            raise ValueError(f'{path}: pin entry not read: {entry.strip()[:80]}')
        layer, *box = shape[0]
        x, y = int(place.group(1)), int(place.group(2))
        x0, y0, x1, y1 = (int(value) for value in box)
        corners = [(x + x0) / scale, (y + y0) / scale, (x + x1) / scale, (y + y1) / scale]
        pins.append((name.group(1), layer, *(f'{value:g}' for value in corners)))
    if not pins:
        raise ValueError(f'{path}: no signal pins')
    return pins


def main():
    parser = argparse.ArgumentParser(description='Write the pin table of a released abstract or floorplan.')
    parser.add_argument('source', help='an abstract (.lef) or a floorplan (.def)')
    parser.add_argument('table')
    parser.add_argument('--release', required=True)
    options = parser.parse_args()

    try:
        pins = read_def_pins(options.source) if options.source.endswith('.def') else read_pins(options.source)
    except (OSError, ValueError) as error:
        print(f'pin_table: {error}', file=sys.stderr)
        return 2

    with open(options.table, 'w') as table:
        kind = 'floorplan' if options.source.endswith('.def') else 'abstract'
        table.write(f'# Signal pins of release {options.release}, written by scripts/pin_table.py from its {kind}\n')
        table.write(f'# {"pin":<22} {"layer":<6} {"x0 um":>10} {"y0 um":>10} {"x1 um":>10} {"y1 um":>10}\n')
        for name, layer, x0, y0, x1, y1 in sorted(pins):
            table.write(f'{name:<24} {layer:<6} {x0:>10} {y0:>10} {x1:>10} {y1:>10}\n')
    print(f'pin_table: {len(pins)} signal pins of release {options.release} in {options.table}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
