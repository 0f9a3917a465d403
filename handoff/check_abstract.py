#!/usr/bin/env python3
#==============================================================================
# check_abstract.py
# Abstracts against their routed layouts
#==============================================================================

import argparse
import os
import re
import sys

ROUTING = [f'M{index}' for index in range(1, 10)]

# Rules of each level. The top's edges and layers are the specification's
# (Crewkerne-RAST Specification, section 8.3), its edges per port those of
# the Crewkerne-RAST Interface, section 1. The lane's follow its layout
# settings: every signal pin on M5 at the north edge, which faces the strip,
# supply pins on its M5 straps, and routing up to M5. Its abstract also
# blocks the implant layers, which no router uses.
RULES = {
    'rast_top': {
        'edges': 'interface',
        'side_layers': {'west': {'M4', 'M6'}, 'east': {'M4', 'M6'}, 'south': {'M7'}},
        'supply_layers': {'M8', 'M9'},
        'obstructed': ROUTING[:7],
        'tolerated': set(),
    },
    'rast_lane': {
        'edges': 'north',
        'side_layers': {'north': {'M5'}},
        'supply_layers': {'M5'},
        'obstructed': ROUTING[:5],
        'tolerated': {'LVTN', 'LVTP', 'SLVTN', 'SLVTP'},
    },
}

SIDES = ('west', 'east', 'south', 'north')
LISTED = 12


class Unreadable(Exception):
    pass


#------------------------------------------------------------------------------
# LEF
#------------------------------------------------------------------------------

def lef_tokens(path):
    with open(path) as channel:
        text = channel.read()
    text = re.sub(r'#[^\n]*', ' ', text)
    return re.findall(r'"[^"]*"|;|[^\s;]+', text)


class Tokens:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.position = 0
        self.path = path

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise Unreadable(f'{self.path}: expected {expected or "more"}, found {token!r}')
        self.position += 1
        return token

    def statement(self):
        """The words up to the next semicolon."""
        words = []
        while self.peek() != ';':
            words.append(self.take())
        self.take(';')
        return words


def lef_shapes(tokens, units):
    """Shapes of a PORT or OBS block as (layer, rectangle) in database units."""
    shapes = []
    layer = None
    while tokens.peek() != 'END':
        keyword = tokens.take()
        words = tokens.statement()
        if keyword == 'LAYER':
            layer = words[0]
        elif keyword == 'RECT':
            if words and words[0] == 'MASK':
                words = words[2:]
            if layer is None or len(words) != 4:
                raise Unreadable(f'{tokens.path}: RECT {" ".join(words)} not read')
            x1, y1, x2, y2 = (round(float(word) * units) for word in words)
            shapes.append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
        elif keyword == 'CLASS':
            continue
        else:
            raise Unreadable(f'{tokens.path}: {keyword} in a port or obstruction is not read')
    tokens.take('END')
    return shapes


def read_lef(path, units):
    tokens = Tokens(lef_tokens(path), path)
    macros = {}
    while tokens.peek() is not None:
        keyword = tokens.take()
        if keyword in ('VERSION', 'BUSBITCHARS', 'DIVIDERCHAR', 'NAMESCASESENSITIVE'):
            tokens.statement()
        elif keyword == 'UNITS':
            while tokens.peek() != 'END':
                tokens.take()
                tokens.statement()
            tokens.take('END')
            tokens.take('UNITS')
        elif keyword == 'MACRO':
            name = tokens.take()
            macros[name] = read_macro(tokens, name, units)
        elif keyword == 'END' and tokens.peek() == 'LIBRARY':
            tokens.take()
        else:
            raise Unreadable(f'{path}: {keyword} is not read in an abstract')
    if len(macros) != 1:
        raise Unreadable(f'{path}: {len(macros)} macros, expected one')
    return macros.popitem()


def read_macro(tokens, name, units):
    macro = {'size': None, 'origin': (0, 0), 'pins': {}, 'obstructions': []}
    while True:
        keyword = tokens.take()
        if keyword == 'END':
            tokens.take(name)
            return macro
        if keyword == 'SIZE':
            words = tokens.statement()
            if len(words) != 3 or words[1] != 'BY':
                raise Unreadable(f'{tokens.path}: SIZE {" ".join(words)} not read')
            macro['size'] = (round(float(words[0]) * units), round(float(words[2]) * units))
        elif keyword == 'ORIGIN':
            words = tokens.statement()
            macro['origin'] = (round(float(words[0]) * units), round(float(words[1]) * units))
        elif keyword in ('CLASS', 'FOREIGN', 'SYMMETRY', 'SITE', 'PROPERTY'):
            tokens.statement()
        elif keyword == 'PIN':
            pin = tokens.take()
            macro['pins'][pin] = read_pin(tokens, pin, units)
        elif keyword == 'OBS':
            macro['obstructions'] += lef_shapes(tokens, units)
        else:
            raise Unreadable(f'{tokens.path}: {keyword} in MACRO {name} is not read')


def read_pin(tokens, name, units):
    pin = {'direction': None, 'use': 'SIGNAL', 'shapes': []}
    while True:
        keyword = tokens.take()
        if keyword == 'END':
            tokens.take(name)
            return pin
        if keyword == 'DIRECTION':
            pin['direction'] = tokens.statement()[0]
        elif keyword == 'USE':
            pin['use'] = tokens.statement()[0]
        elif keyword == 'PORT':
            pin['shapes'] += lef_shapes(tokens, units)
        elif keyword in ('SHAPE', 'TAPERRULE', 'MUSTJOIN', 'NETEXPR', 'SUPPLYSENSITIVITY',
                         'GROUNDSENSITIVITY') or keyword.startswith('ANTENNA'):
            tokens.statement()
        else:
            raise Unreadable(f'{tokens.path}: {keyword} in PIN {name} is not read')


#------------------------------------------------------------------------------
# DEF
#------------------------------------------------------------------------------

# Each orientation maps a pin's local point to the die.
ORIENTATIONS = {
    'N': lambda x, y: (x, y), 'S': lambda x, y: (-x, -y),
    'W': lambda x, y: (-y, x), 'E': lambda x, y: (y, -x),
    'FN': lambda x, y: (-x, y), 'FS': lambda x, y: (x, -y),
    'FW': lambda x, y: (y, x), 'FE': lambda x, y: (-y, -x),
}


def def_statements(path, sections):
    """Header lines, and the statements of each named section as word lists."""
    header = {}
    found = {name: [] for name in sections}
    current = None
    words = []
    with open(path) as channel:
        for line in channel:
            stripped = line.strip()
            if current is None:
                first = stripped.split(' ', 1)[0]
                if first in ('DIEAREA', 'UNITS', 'DESIGN'):
                    header[first] = stripped
                elif first in sections:
                    current = first
                continue
            if stripped == f'END {current}':
                if words:
                    raise Unreadable(f'{path}: {current} ends inside a statement')
                current = None
                continue
            words += stripped.split()
            if words and words[-1] == ';':
                found[current].append(words[:-1])
                words = []
    for name in sections:
        if not found[name]:
            raise Unreadable(f'{path}: no {name} section')
    return header, found


def def_point(words, position, previous):
    """A point ( x y [ext] ), where * repeats the previous coordinate."""
    if words[position] != '(':
        raise Unreadable(f'point expected at {" ".join(words[position:position + 4])}')
    end = words.index(')', position)
    values = words[position + 1:end]
    x = previous[0] if values[0] == '*' else int(values[0])
    y = previous[1] if values[1] == '*' else int(values[1])
    extension = int(values[2]) if len(values) > 2 else 0
    return (x, y, extension), end + 1


def read_def_pins(statements, path):
    pins = {}
    for words in statements:
        if words[0] != '-':
            raise Unreadable(f'{path}: pin statement {" ".join(words[:4])} not read')
        name = words[1]
        pin = {'direction': None, 'use': 'SIGNAL', 'net': name, 'shapes': []}
        ports = []
        position = 2
        while position < len(words):
            if words[position] != '+':
                raise Unreadable(f'{path}: pin {name}: {words[position]} not read')
            keyword = words[position + 1]
            position += 2
            if keyword == 'PORT':
                ports.append({'shapes': [], 'place': None})
            elif keyword in ('NET', 'DIRECTION', 'USE'):
                pin[keyword.lower()] = words[position]
                position += 1
            elif keyword == 'SPECIAL':
                continue
            elif keyword == 'LAYER':
                if not ports:
                    ports.append({'shapes': [], 'place': None})
                layer = words[position]
                position += 1
                while words[position] in ('MASK', 'SPACING', 'DESIGNRULEWIDTH'):
                    position += 2
                first, position = def_point(words, position, (0, 0))
                second, position = def_point(words, position, first)
                ports[-1]['shapes'].append((layer, first[:2], second[:2]))
            elif keyword in ('PLACED', 'FIXED', 'COVER'):
                if not ports:
                    ports.append({'shapes': [], 'place': None})
                point, position = def_point(words, position, (0, 0))
                orientation = words[position]
                position += 1
                if orientation not in ORIENTATIONS:
                    raise Unreadable(f'{path}: pin {name}: orientation {orientation} not read')
                ports[-1]['place'] = (point[0], point[1], orientation)
            else:
                raise Unreadable(f'{path}: pin {name}: + {keyword} not read')
        for port in ports:
            if port['shapes'] and port['place'] is None:
                raise Unreadable(f'{path}: pin {name} has shapes but no placement')
            for layer, first, second in port['shapes']:
                x, y, orientation = port['place']
                corners = [ORIENTATIONS[orientation](*corner) for corner in (first, second)]
                xs = [x + corner[0] for corner in corners]
                ys = [y + corner[1] for corner in corners]
                pin['shapes'].append((layer, (min(xs), min(ys), max(xs), max(ys))))
        pins[name] = pin
    return pins


def read_special_wires(statements, path, nets):
    """Wire shapes of the named special nets as (layer, rectangle)."""
    shapes = {net: [] for net in nets}
    for words in statements:
        if words[0] != '-' or words[1] not in nets:
            continue
        net = words[1]
        position = 2
        while position < len(words):
            word = words[position]
            if word in ('ROUTED', 'FIXED', 'COVER', 'SHIELD', 'NEW') and position + 2 < len(words):
                position += 1
                if word == 'SHIELD':
                    position += 1
                layer = words[position]
                width = int(words[position + 1])
                position += 2
                while words[position] == '+' and words[position + 1] in ('SHAPE', 'STYLE', 'MASK'):
                    position += 3
                previous = None
                while position < len(words) and words[position] not in ('NEW', '+', ';'):
                    if words[position] == '(':
                        point, position = def_point(words, position, previous or (0, 0))
                        if previous is not None:
                            shapes[net].append((layer, wire_rectangle(previous, point, width)))
                        previous = point
                    else:
                        position += 1
            elif word == '+' and words[position + 1] == 'RECT':
                layer = words[position + 2]
                first, position = def_point(words, position + 3, (0, 0))
                second, position = def_point(words, position, first)
                shapes[net].append((layer, (min(first[0], second[0]), min(first[1], second[1]),
                                            max(first[0], second[0]), max(first[1], second[1]))))
            elif word == '+' and words[position + 1] == 'POLYGON':
                raise Unreadable(f'{path}: special net {net} has a polygon, which is not read')
            else:
                position += 1
    return shapes


def wire_rectangle(first, second, width):
    """A special wire segment, which ends flush unless its points give an extension."""
    half = width // 2
    if first[1] == second[1]:
        low, high = sorted((first, second))
        return (low[0] - low[2], first[1] - half, high[0] + high[2], first[1] + half)
    if first[0] == second[0]:
        low, high = sorted((first, second), key=lambda point: point[1])
        return (first[0] - half, low[1] - low[2], first[0] + half, high[1] + high[2])
    raise Unreadable(f'diagonal special wire from {first[:2]} to {second[:2]}')


def read_def(path):
    header, sections = def_statements(path, ('PINS', 'SPECIALNETS'))
    units = re.fullmatch(r'UNITS DISTANCE MICRONS (\d+) ;', header.get('UNITS', ''))
    die = re.fullmatch(r'DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;', header.get('DIEAREA', ''))
    if not units or not die:
        raise Unreadable(f'{path}: no units or no rectangular die area')
    x1, y1, x2, y2 = (int(value) for value in die.groups())
    pins = read_def_pins(sections['PINS'], path)
    supplies = {pin['net'] for pin in pins.values() if pin['use'] in ('POWER', 'GROUND')}
    return {
        'units': int(units.group(1)),
        'die': (x1, y1, x2, y2),
        'pins': pins,
        'special': read_special_wires(sections['SPECIALNETS'], path, supplies),
    }


#------------------------------------------------------------------------------
# Interface
#------------------------------------------------------------------------------

def interface_ports(path):
    """Pin names with direction and edge from the port table of the interface document."""
    with open(path) as channel:
        lines = channel.read().splitlines()
    for index, line in enumerate(lines):
        if not re.fullmatch(r'=+( +=+)+', line) or index + 2 >= len(lines):
            continue
        spans = [match.span() for match in re.finditer(r'=+', line)]
        heading = [lines[index + 1][start:end].strip() for start, end in spans]
        if heading[:5] != ['Port', 'Dir', 'Width', 'Clock', 'Edge']:
            continue
        ports = {}
        for row in lines[index + 3:]:
            if re.fullmatch(r'=+( +=+)+', row):
                return ports
            if not row.strip():
                continue
            cells = [row[start:end].strip() for start, end in spans[:5]]
            name, direction, width, _, edge = cells
            if not name or not width.isdigit() or edge not in SIDES:
                raise Unreadable(f'{path}: port row "{row.strip()}" not read')
            bits = [name] if int(width) == 1 else [f'{name}[{bit}]' for bit in range(int(width))]
            for bit in bits:
                ports[bit] = ({'in': 'INPUT', 'out': 'OUTPUT'}.get(direction), edge)
        raise Unreadable(f'{path}: the port table does not end')
    raise Unreadable(f'{path}: no port table with Port, Dir, Width, Clock and Edge')


#------------------------------------------------------------------------------
# Comparison
#------------------------------------------------------------------------------

def side_of(shapes, width, height):
    """The edges that a pin's shapes touch."""
    touched = set()
    for _, (x1, y1, x2, y2) in shapes:
        if x1 == 0:
            touched.add('west')
        if x2 == width:
            touched.add('east')
        if y1 == 0:
            touched.add('south')
        if y2 == height:
            touched.add('north')
    return touched


def layer_names(layers):
    return ' '.join(sorted(layers, key=lambda name: (not name.startswith('M'), len(name), name))) or '-'


def microns(value, units):
    return f'{value / units:g}'


def check_level(level, lef_path, def_path, interface):
    rules = RULES[level]
    layout = read_def(def_path)
    units = layout['units']
    name, macro = read_lef(lef_path, units)
    findings = []
    rows = []

    def finding(text):
        findings.append(f'{level}: {text}')

    def listed(items):
        items = sorted(items)
        return ', '.join(items[:LISTED]) + (f' and {len(items) - LISTED} more' if len(items) > LISTED else '')

    if name != level:
        finding(f'the abstract is of macro {name}')

    # Size
    x1, y1, x2, y2 = layout['die']
    width, height = x2 - x1, y2 - y1
    size = macro['size']
    size_ok = size == (width, height) and (x1, y1) == (0, 0) and macro['origin'] == (0, 0)
    if size is None:
        finding('the abstract has no SIZE')
        size = (0, 0)
    elif not size_ok:
        finding(f'SIZE {microns(size[0], units)} x {microns(size[1], units)} against the die '
                f'{microns(width, units)} x {microns(height, units)} at ({x1}, {y1})')
    rows.append([level, 'size (um)', f'{microns(size[0], units)} x {microns(size[1], units)}',
                 f'{microns(width, units)} x {microns(height, units)}', 'equal', 'pass' if size_ok else 'FAIL'])

    # Pin names
    lef_pins, def_pins = macro['pins'], layout['pins']
    supplies = {pin for pin, data in def_pins.items() if data['use'] in ('POWER', 'GROUND')}
    lef_signals = {pin for pin, data in lef_pins.items() if data['use'] not in ('POWER', 'GROUND')}
    def_signals = set(def_pins) - supplies
    only_lef, only_def = set(lef_pins) - set(def_pins), set(def_pins) - set(lef_pins)
    use_differs = [pin for pin in set(lef_pins) & set(def_pins) if (pin in supplies) != (pin not in lef_signals)]
    if not supplies:
        finding('the layout has no supply pins')
    if use_differs:
        finding(f'supply pins in only one of the abstract and the layout: {listed(use_differs)}')
    if only_lef:
        finding(f'pins in the abstract only: {listed(only_lef)}')
    if only_def:
        finding(f'pins in the layout only: {listed(only_def)}')
    expected = None
    if rules['edges'] == 'interface':
        expected = interface_ports(interface)
        missing, extra = set(expected) - def_signals, def_signals - set(expected)
        if missing or extra:
            finding(f'layout pins differ from the interface table: missing {listed(missing) or "none"}, '
                    f'extra {listed(extra) or "none"}')
        rule = f'{len(expected)} by interface'
        names_ok = not (only_lef or only_def or use_differs or missing or extra)
    else:
        rule = 'as the layout'
        names_ok = not (only_lef or only_def or use_differs)
    rows.append([level, 'signal pins', len(lef_signals), len(def_signals), rule, 'pass' if names_ok else 'FAIL'])

    # Signal pins: shapes, layers, direction and edge
    common = sorted(lef_signals & def_signals)
    shape_differs, direction_differs, side_differs, layer_wrong, unclear = [], [], [], [], []
    counts = {side: [0, 0, set(), set()] for side in SIDES}
    bad_sides = set()
    for pin in common:
        lef_shapes_of = lef_pins[pin]['shapes']
        def_shapes_of = def_pins[pin]['shapes']
        if sorted(lef_shapes_of) != sorted(def_shapes_of):
            shape_differs.append(pin)
        if lef_pins[pin]['direction'] != def_pins[pin]['direction']:
            direction_differs.append(pin)
        lef_side = side_of(lef_shapes_of, width, height)
        def_side = side_of(def_shapes_of, width, height)
        for side in lef_side:
            counts[side][0] += 1
            counts[side][2] |= {layer for layer, _ in lef_shapes_of}
        for side in def_side:
            counts[side][1] += 1
            counts[side][3] |= {layer for layer, _ in def_shapes_of}
        if len(lef_side) != 1 or len(def_side) != 1:
            bad_sides |= lef_side | def_side
            unclear.append(f'{pin} ({"/".join(sorted(lef_side)) or "inside"} in the abstract, '
                           f'{"/".join(sorted(def_side)) or "inside"} in the layout)')
            continue
        wanted = expected[pin][1] if expected and pin in expected else rules['edges']
        if expected and pin in expected and expected[pin][0] and expected[pin][0] != def_pins[pin]['direction']:
            direction_differs.append(f'{pin} (layout {def_pins[pin]["direction"]}, interface {expected[pin][0]})')
        side = lef_side.pop()
        if side != wanted or def_side != {wanted}:
            bad_sides |= {side, wanted} | def_side
            side_differs.append(f'{pin} ({side} in the abstract, {def_side.pop()} in the layout, {wanted} wanted)')
        elif not {layer for layer, _ in lef_shapes_of} <= rules['side_layers'].get(side, set()):
            bad_sides.add(side)
            layer_wrong.append(f'{pin} on {layer_names({layer for layer, _ in lef_shapes_of})}')
    for label, items in (('shapes differ from the layout', shape_differs),
                         ('directions differ', direction_differs),
                         ('pins on no single edge', unclear),
                         ('pins on the wrong edge', side_differs),
                         ('pins on a layer that their edge does not allow', layer_wrong)):
        if items:
            finding(f'{label}: {listed(items)}')
    rows.append([level, 'pin shapes, directions', f'{len(common) - len(shape_differs)} equal',
                 f'{len(common)}', 'equal', 'pass' if not (shape_differs or direction_differs) else 'FAIL'])
    for side in SIDES:
        lef_count, def_count, lef_layers, def_layers = counts[side]
        allowed = rules['side_layers'].get(side)
        if not (lef_count or def_count or allowed):
            continue
        rows.append([level, f'{side} pins', f'{lef_count} on {layer_names(lef_layers)}',
                     f'{def_count} on {layer_names(def_layers)}',
                     layer_names(allowed) if allowed else 'none',
                     'FAIL' if side in bad_sides else 'pass'])

    # Supply pins
    for pin in sorted(supplies & set(lef_pins)):
        net = def_pins[pin]['net']
        lef_layers = {layer for layer, _ in lef_pins[pin]['shapes']}
        def_layers = {layer for layer, _ in def_pins[pin]['shapes']}
        problems = []
        if lef_layers != rules['supply_layers']:
            problems.append(f'on {layer_names(lef_layers)}, {layer_names(rules["supply_layers"])} wanted')
        if lef_pins[pin]['use'] != def_pins[pin]['use']:
            problems.append(f'USE {lef_pins[pin]["use"]} against {def_pins[pin]["use"]}')
        for layer in sorted(lef_layers):
            lef_set = sorted(shape for shape in lef_pins[pin]['shapes'] if shape[0] == layer)
            if layer in def_layers:
                source = sorted(shape for shape in def_pins[pin]['shapes'] if shape[0] == layer)
                what = 'its pin'
            else:
                source = sorted(shape for shape in layout['special'].get(net, []) if shape[0] == layer)
                what = 'its special wires'
            if lef_set != source:
                problems.append(f'{len(lef_set)} {layer} shapes against {len(source)} of {what} in the layout')
        if problems:
            finding(f'supply pin {pin}: {"; ".join(problems)}')
        extra = sorted(lef_layers - def_layers)
        rows.append([level, f'supply {pin}', layer_names(lef_layers),
                     layer_names(def_layers) + (f' + {layer_names(extra)} straps' if extra else ''),
                     layer_names(rules['supply_layers']), 'FAIL' if problems else 'pass'])

    # Obstructions
    obstructed = {layer for layer, _ in macro['obstructions']}
    whole = {layer for layer, rectangle in macro['obstructions']
             if rectangle[0] <= x1 and rectangle[1] <= y1 and rectangle[2] >= x2 and rectangle[3] >= y2}
    not_whole = sorted(set(rules['obstructed']) - whole)
    not_allowed = obstructed - set(rules['obstructed']) - rules['tolerated']
    if not_whole:
        finding(f'obstructions do not cover the outline on {layer_names(not_whole)}')
    if not_allowed:
        finding(f'obstructions on {layer_names(not_allowed)}, which must stay open')
    others = obstructed - set(ROUTING)
    rows.append([level, 'obstructions', layer_names(obstructed & set(ROUTING)) + ' whole' * (not not_whole),
                 '-', f'{rules["obstructed"][0]} to {rules["obstructed"][-1]} whole',
                 'FAIL' if (not_whole or not_allowed) else 'pass'])
    if others:
        rows.append([level, 'other obstructions', layer_names(others), '-',
                     layer_names(rules['tolerated']) if rules['tolerated'] else 'none',
                     'FAIL' if others - rules['tolerated'] else 'pass'])
    return rows, findings


def write_report(path, lines):
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, 'w') as channel:
        channel.write('\n'.join(lines))


def table(headers, rows):
    widths = [max(len(str(item)) for item in column) for column in zip(headers, *rows)]
    lines = ['  '.join(str(item).ljust(width) for item, width in zip(headers, widths)).rstrip(),
             '  '.join('-' * width for width in widths)]
    lines += ['  '.join(str(item).ljust(width) for item, width in zip(row, widths)).rstrip() for row in rows]
    return lines


#------------------------------------------------------------------------------
# Main
#------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description='Compare abstracts with the routed DEF of their level')
    parser.add_argument('--level', nargs=3, action='append', required=True, metavar=('NAME', 'LEF', 'DEF'),
                        help=f'a level ({", ".join(RULES)}), its abstract and its routed DEF')
    parser.add_argument('--interface', required=True, help='interface document with the port table')
    parser.add_argument('--report', required=True, help='report to write')
    options = parser.parse_args()

    rows, findings = [], []
    try:
        for level, lef_path, def_path in options.level:
            if level not in RULES:
                raise Unreadable(f'no rules for level {level}')
            for path in (lef_path, def_path, options.interface):
                if not os.path.isfile(path) or os.path.getsize(path) == 0:
                    raise Unreadable(f'missing or empty {path}')
            level_rows, level_findings = check_level(level, lef_path, def_path, options.interface)
            rows += level_rows
            findings += level_findings
    except (Unreadable, OSError, ValueError, IndexError, KeyError) as error:
        verdict = f'check_abstract: FAIL, cannot run: {error}'
        write_report(options.report, [verdict, ''])
        print(verdict)
        return 2

    levels = ', '.join(level for level, _, _ in options.level)
    verdict = f'check_abstract: FAIL, {len(findings)} finding{"s" * (len(findings) > 1)} on {levels}' if findings else \
        f'check_abstract: PASS, {levels}'
    lines = ['Abstract check', '==============', '',
             *table(['Level', 'Item', 'Abstract', 'Layout', 'Rule', 'Result'], rows), '']
    lines += [f'finding: {text}' for text in findings]
    lines += [verdict, '']
    write_report(options.report, lines)

    for text in findings:
        print(f'check_abstract: {text}')
    print(verdict)
    return 1 if findings else 0


if __name__ == '__main__':
    sys.exit(main())
