#!/usr/bin/env python3
#==============================================================================
# compare_abstract.py
# Top abstract against the released abstract
#==============================================================================

import argparse
import difflib
import os
import re
import sys

from check_abstract import Unreadable, read_lef, table, write_report

LISTED = 12
DIFF_LINES = 60


#------------------------------------------------------------------------------
# Reading
#------------------------------------------------------------------------------

def read_abstract(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise Unreadable(f'missing or empty {path}')
    with open(path, 'rb') as channel:
        data = channel.read()
    text = data.decode()
    units = re.search(r'^\s*DATABASE MICRONS (\d+) ;', text, re.M)
    if not units:
        raise Unreadable(f'{path}: no DATABASE MICRONS')
    name, macro = read_lef(path, int(units.group(1)))
    return {'data': data, 'text': text, 'units': int(units.group(1)), 'name': name, 'macro': macro}


def microns(value, units):
    return f'{value / units:g}'


def rectangle_text(rectangle, units):
    return ' '.join(microns(value, units) for value in rectangle)


def listed(names):
    names = sorted(names)
    text = ', '.join(names[:LISTED])
    return text + (f' and {len(names) - LISTED} more' if len(names) > LISTED else '')


def layer_names(layers):
    return ' '.join(sorted(layers, key=lambda name: (len(name), name))) or 'none'


#------------------------------------------------------------------------------
# Comparison
#------------------------------------------------------------------------------

def compare(release, abstract):
    """Rows of the table, failing findings and notes that do not fail."""
    rows, findings, notes = [], [], []
    units = abstract['units']
    old, new = release['macro'], abstract['macro']

    # Outline
    problems = []
    if release['units'] != abstract['units']:
        problems.append(f'units {abstract["units"]} against {release["units"]}')
    if release['name'] != abstract['name']:
        problems.append(f'macro {abstract["name"]} against {release["name"]}')
    if old['size'] != new['size'] or old['origin'] != new['origin']:
        problems.append(f'SIZE {rectangle_text(new["size"], units)} ORIGIN {rectangle_text(new["origin"], units)} '
                        f'against SIZE {rectangle_text(old["size"], units)} ORIGIN {rectangle_text(old["origin"], units)}')
    for text in problems:
        findings.append(f'outline: {text}')
    rows.append(['outline', f'{abstract["name"]} {rectangle_text(new["size"], units)}',
                 f'{release["name"]} {rectangle_text(old["size"], units)}', 'FAIL' if problems else 'same'])

    # Pins
    only_new = set(new['pins']) - set(old['pins'])
    only_old = set(old['pins']) - set(new['pins'])
    if only_new:
        findings.append(f'pins in the abstract only: {listed(only_new)}')
    if only_old:
        findings.append(f'pins in the released abstract only: {listed(only_old)}')
    rows.append(['pin names', f'{len(new["pins"])} pins', f'{len(old["pins"])} pins',
                 'FAIL' if only_new or only_old else 'same'])

    moved, relayered, retyped = [], [], []
    for pin in sorted(set(new['pins']) & set(old['pins'])):
        new_pin, old_pin = new['pins'][pin], old['pins'][pin]
        new_layers = {layer for layer, _ in new_pin['shapes']}
        old_layers = {layer for layer, _ in old_pin['shapes']}
        if new_layers != old_layers:
            relayered.append(pin)
            findings.append(f'pin {pin} on {layer_names(new_layers)}, released on {layer_names(old_layers)}')
        elif sorted(new_pin['shapes']) != sorted(old_pin['shapes']):
            moved.append(pin)
            added = sorted(set(new_pin['shapes']) - set(old_pin['shapes']))
            dropped = sorted(set(old_pin['shapes']) - set(new_pin['shapes']))
            shown = '; '.join(f'{layer} {rectangle_text(shape, units)}' for layer, shape in added[:2])
            was = '; '.join(f'{layer} {rectangle_text(shape, units)}' for layer, shape in dropped[:2])
            findings.append(f'pin {pin} shapes differ: {len(added)} new ({shown or "none"}), '
                            f'{len(dropped)} gone ({was or "none"})')
        if (new_pin['direction'], new_pin['use']) != (old_pin['direction'], old_pin['use']):
            retyped.append(pin)
            findings.append(f'pin {pin} is {new_pin["direction"]} {new_pin["use"]}, '
                            f'released {old_pin["direction"]} {old_pin["use"]}')
    rows.append(['pin layers', f'{len(relayered)} differ', '-', 'FAIL' if relayered else 'same'])
    rows.append(['pin shapes', f'{len(moved)} differ', '-', 'FAIL' if moved else 'same'])
    rows.append(['pin directions', f'{len(retyped)} differ', '-', 'FAIL' if retyped else 'same'])

    # Layers
    new_layers = {layer for pin in new['pins'].values() for layer, _ in pin['shapes']} | \
                 {layer for layer, _ in new['obstructions']}
    old_layers = {layer for pin in old['pins'].values() for layer, _ in pin['shapes']} | \
                 {layer for layer, _ in old['obstructions']}
    if new_layers != old_layers:
        findings.append(f'layers {layer_names(new_layers)}, released {layer_names(old_layers)}')
    rows.append(['layers', layer_names(new_layers), layer_names(old_layers),
                 'FAIL' if new_layers != old_layers else 'same'])

    # Obstructions. Extra shapes on a layer that is closed over the whole
    # outline in both block nothing more, so they are noted and pass.
    outline = (new['origin'][0], new['origin'][1], new['origin'][0] + new['size'][0], new['origin'][1] + new['size'][1])

    def whole(shapes):
        return any(r[0] <= outline[0] and r[1] <= outline[1] and r[2] >= outline[2] and r[3] >= outline[3]
                   for r in shapes)

    differing = []
    for layer in sorted(new_layers | old_layers, key=lambda name: (len(name), name)):
        new_shapes = sorted(shape for name, shape in new['obstructions'] if name == layer)
        old_shapes = sorted(shape for name, shape in old['obstructions'] if name == layer)
        if new_shapes == old_shapes:
            continue
        if new_shapes and old_shapes and whole(new_shapes) and whole(old_shapes):
            notes.append(f'obstructions on {layer}: {len(new_shapes)} shapes against {len(old_shapes)}, '
                         f'both closing the whole outline')
            continue
        differing.append(layer)
        findings.append(f'obstructions on {layer}: {len(new_shapes)} shapes against {len(old_shapes)} released')
    obstructed = {layer for layer, _ in new['obstructions']}
    rows.append(['obstructions', layer_names(obstructed), layer_names({layer for layer, _ in old['obstructions']}),
                 'FAIL' if differing else 'same'])
    return rows, findings, notes


def text_difference(release, abstract, release_path, abstract_path):
    lines = list(difflib.unified_diff(release['text'].splitlines(), abstract['text'].splitlines(),
                                      release_path, abstract_path, lineterm='', n=1))
    changed = sum(1 for line in lines if line[:1] in '+-' and line[:3] not in ('+++', '---'))
    shown = lines[:DIFF_LINES]
    if len(lines) > DIFF_LINES:
        shown.append(f'... {len(lines) - DIFF_LINES} more lines of difference')
    return changed, shown


#------------------------------------------------------------------------------
# Main
#------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description='Compare the top abstract with the released one')
    parser.add_argument('--release', required=True, help='abstract of the released top')
    parser.add_argument('--abstract', required=True, help='abstract handed off')
    parser.add_argument('--report', required=True, help='report to write')
    options = parser.parse_args()

    try:
        release = read_abstract(options.release)
        abstract = read_abstract(options.abstract)
    except (Unreadable, OSError, UnicodeDecodeError, ValueError, IndexError, KeyError) as error:
        verdict = f'compare_abstract: FAIL, cannot run: {error}'
        write_report(options.report, [verdict, ''])
        print(verdict)
        return 2

    lines = ['Abstract against the released abstract', '======================================', '',
             f'abstract  {options.abstract}', f'released  {options.release}', '']
    if abstract['data'] == release['data']:
        verdict = f'compare_abstract: PASS, equal byte for byte ({len(abstract["data"])} bytes)'
        write_report(options.report, lines + [verdict, ''])
        print(verdict)
        return 0

    rows, findings, notes = compare(release, abstract)
    changed, diff = text_difference(release, abstract, options.release, options.abstract)
    lines += table(['Item', 'Abstract', 'Released', 'Result'], rows) + ['']
    lines += [f'finding: {text}' for text in findings]
    lines += [f'note: {text}' for text in notes]
    lines += ['', f'Text difference, {changed} lines', ''] + diff + ['']
    if findings:
        verdict = f'compare_abstract: FAIL, {len(findings)} finding{"s" * (len(findings) > 1)}'
    else:
        verdict = f'compare_abstract: PASS, {changed} lines differ as text but outline, pins, layers and ' \
                  f'obstructions are the same'
    lines += [verdict, '']
    write_report(options.report, lines)

    for text in findings:
        print(f'compare_abstract: {text}')
    for text in notes:
        print(f'compare_abstract: note: {text}')
    print(verdict)
    return 1 if findings else 0


if __name__ == '__main__':
    sys.exit(main())
