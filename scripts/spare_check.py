#!/usr/bin/env python3
#==============================================================================
# spare_check.py
# Tie-off, count, mix and reach of spare cells
#==============================================================================

import argparse
import os
import re
import sys

import numpy

SPARE          = re.compile(r'^spare_g(\d+)_(.+)$')
PHYSICAL_CELLS = re.compile(r'^(TAPCELL|FILLER|DECAP)')
TIE_CELL       = re.compile(r'^TIE(HI|LO)x')
SCAN_FLOP      = 'scan_flop'
SHOWN_FAULTS   = 12
CHECKS         = ('tie-off', 'count', 'mix', 'type distance', 'group distance')


class CannotRun(Exception):
    pass


#------------------------------------------------------------------------------
# Cell views
#------------------------------------------------------------------------------

class Macro:
    def __init__(self, name):
        self.name = name
        self.kind = ''
        self.width = None
        self.height = None
        self.inputs = set()
        self.outputs = set()


def read_lef(path, macros):
    try:
        with open(path) as channel:
            text = channel.read()
    except OSError as error:
        raise CannotRun(f'cannot read {path}: {error.strerror}')
    tokens = re.findall(r'[^\s;]+|;', re.sub(r'#[^\n]*', ' ', text))
    macro = pin = None
    direction = use = None
    position = 0
    while position < len(tokens):
        token = tokens[position]
        following = tokens[position + 1] if position + 1 < len(tokens) else None
        position += 1
        if token == 'MACRO' and macro is None:
            macro = Macro(following)
            position += 1
        elif macro is None:
            continue
        elif token == 'END' and pin is not None and following == pin:
            if use not in ('POWER', 'GROUND'):
                if direction == 'INPUT':
                    macro.inputs.add(pin)
                elif direction in ('OUTPUT', 'INOUT'):
                    macro.outputs.add(pin)
            pin = None
            position += 1
        elif token == 'END' and pin is None and following == macro.name:
            macros[macro.name] = macro
            macro = None
            position += 1
        elif pin is not None:
            if token == 'DIRECTION':
                direction = following
            elif token == 'USE':
                use = following
        elif token == 'PIN':
            pin, direction, use = following, None, None
            position += 1
        elif token == 'CLASS' and not macro.kind:
            macro.kind = following
        elif token == 'SIZE':
            macro.width, macro.height = float(tokens[position]), float(tokens[position + 2])
            position += 3
    if macro is not None:
        raise CannotRun(f'{path}: macro {macro.name} has no end')


def read_library(paths):
    macros = {}
    for path in paths:
        read_lef(path, macros)
    if not macros:
        raise CannotRun('no macro in the LEF files')
    return macros


#------------------------------------------------------------------------------
# Layout
#------------------------------------------------------------------------------

class Component:
    __slots__ = ('name', 'master', 'placed', 'x', 'y')

    def __init__(self, name, master, placed, x, y):
        self.name = name
        self.master = master
        self.placed = placed
        self.x = x
        self.y = y


COMPONENT = re.compile(r'-\s+(\S+)\s+(\S+)([^;]*);')
PLACEMENT = re.compile(r'\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)')
NET_HEAD  = re.compile(r'^\s*-\s+(\S+)((?:\s*\([^()]*\))*)', re.M)
CONNECTED = re.compile(r'\(\s*(\S+)\s+([^\s()]+)')


def section(text, name, path):
    found = re.search(rf'^{name}\s+(\d+)\s*;(.*?)^END {name}\b', text, re.M | re.S)
    if not found:
        raise CannotRun(f'{path}: no complete {name} section')
    return int(found.group(1)), found.group(2)


class Layout:
    def __init__(self, path, macros):
        try:
            with open(path) as channel:
                text = channel.read()
        except OSError as error:
            raise CannotRun(f'cannot read {path}: {error.strerror}')
        if not re.search(r'^END DESIGN\b', text, re.M):
            raise CannotRun(f'{path}: no END DESIGN, the file is cut short')
        units = re.search(r'^UNITS DISTANCE MICRONS (\d+)', text, re.M)
        if not units:
            raise CannotRun(f'{path}: no distance units')
        self.units = float(units.group(1))
        die = re.search(r'^DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)', text, re.M)
        self.die = tuple(int(value) / self.units for value in die.groups()) if die else None

        # Components, with centres in um
        expected, body = section(text, 'COMPONENTS', path)
        self.components = {}
        unknown = set()
        for name, master, rest in COMPONENT.findall(body):
            macro = macros.get(master)
            if macro is None or macro.width is None:
                unknown.add(master)
                continue
            placement = PLACEMENT.search(rest)
            x = y = 0.0
            if placement:
                width, height = macro.width, macro.height
                if placement.group(4) in ('E', 'W', 'FE', 'FW'):
                    width, height = height, width
                x = int(placement.group(2)) / self.units + width / 2
                y = int(placement.group(3)) / self.units + height / 2
            self.components[name] = Component(name, master, placement is not None, x, y)
        if unknown:
            raise CannotRun(f'{path}: {len(unknown)} masters in no LEF given, such as {sorted(unknown)[0]}')
        if len(self.components) != expected:
            raise CannotRun(f'{path}: {len(self.components)} components read, the header says {expected}')

        # Nets by their connections; routing after the first plus is not read
        expected, body = section(text, 'NETS', path)
        self.nets = []
        for name, head in NET_HEAD.findall(body):
            self.nets.append((name, CONNECTED.findall(head)))
        if len(self.nets) != expected:
            raise CannotRun(f'{path}: {len(self.nets)} nets read, the header says {expected}')


#------------------------------------------------------------------------------
# Checks
#------------------------------------------------------------------------------

class Limits:
    def __init__(self, count_pct, max_distance, mix, extra):
        self.count_pct = count_pct
        self.max_distance = max_distance
        self.mix = mix
        self.extra = extra


class Result:
    def __init__(self):
        self.faults = {check: [] for check in CHECKS}
        self.figures = {}
        self.worst = []
        self.groups = {}
        self.per_group = 0
        self.spare_count = 0
        self.other_count = 0

    def failed(self):
        return [check for check in CHECKS if self.faults[check]]


def count_pairs(text):
    """CELL=N into (CELL, N)"""
    cell, _, count = text.partition('=')
    if not cell or not count.isdigit():
        raise argparse.ArgumentTypeError(f'expected CELL=N, found {text!r}')
    return cell, int(count)


def nearest(points, targets):
    """For each point, the distance to the nearest target and its index"""
    distances = numpy.empty(len(points))
    indices = numpy.empty(len(points), dtype=int)
    for start in range(0, len(points), 8192):
        chunk = points[start:start + 8192]
        squared = ((chunk[:, None, :] - targets[None, :, :]) ** 2).sum(axis=2)
        indices[start:start + 8192] = squared.argmin(axis=1)
        distances[start:start + 8192] = numpy.sqrt(squared.min(axis=1))
    return distances, indices


def check(path, macros, limits):
    layout = Layout(path, macros)
    result = Result()
    faults = result.faults

    # Spares, tie cells and the rest
    groups = {}
    ties = {}
    others = []
    for component in layout.components.values():
        match = SPARE.match(component.name)
        if match:
            group = 'spare_g' + match.group(1)
            if match.group(2).startswith('tie_'):
                ties.setdefault(group, []).append(component)
            else:
                groups.setdefault(group, []).append(component)
            continue
        if component.name.startswith('spare_'):
            faults['mix'].append(f'{component.name} is named as no group\'s cell')
            continue
        if macros[component.master].kind != 'CORE' or PHYSICAL_CELLS.match(component.master):
            continue
        if component.placed:
            others.append(component)
    spares = [component for group in groups.values() for component in group]
    tie_count = sum(len(group) for group in ties.values())
    if not spares:
        raise CannotRun(f'{path}: no spare cells found')
    if not others:
        raise CannotRun(f'{path}: no placed standard cells besides the spares')

    flops = {}
    for component in others:
        if component.master.startswith('SDF'):
            flops[component.master] = flops.get(component.master, 0) + 1
    mix = {}
    for cell, count in limits.mix:
        if cell == SCAN_FLOP:
            if not flops:
                raise CannotRun(f'{path}: no SDF flop outside the spares to stand for {SCAN_FLOP}')
            cell = max(sorted(flops), key=flops.get)
            result.figures['scan flop'] = cell
        mix[cell] = mix.get(cell, 0) + count
    extra = dict(limits.extra)

    # Tie-off
    spare_pins = {}
    for index, (_, pins) in enumerate(layout.nets):
        for instance, pin in pins:
            if instance.startswith('spare_'):
                spare_pins[(instance, pin)] = index

    def group_of(name):
        match = SPARE.match(name)
        return 'spare_g' + match.group(1) if match else None

    def drivers(pins):
        found = []
        for instance, pin in pins:
            if instance == 'PIN':
                found.append(f'port {pin}')
            elif instance in layout.components:
                if pin in macros[layout.components[instance].master].outputs:
                    found.append(instance)
            else:
                raise CannotRun(f'{path}: a net names {instance}, which is no component')
        return found

    for component in sorted(spares, key=lambda item: item.name):
        macro = macros[component.master]
        group = group_of(component.name)
        for pin in sorted(macro.inputs):
            index = spare_pins.get((component.name, pin))
            clock = ' (clock)' if pin == 'CLK' else ''
            if index is None:
                faults['tie-off'].append(f'{component.name} {pin}{clock} is open')
                continue
            net, pins = layout.nets[index]
            sources = drivers(pins)
            own = [source for source in sources if group_of(source) == group and source in layout.components
                   and TIE_CELL.match(layout.components[source].master)]
            if len(sources) != 1 or len(own) != 1:
                named = ', '.join(sources[:3]) or 'nothing'
                faults['tie-off'].append(f'{component.name} {pin}{clock} on net {net}, driven by {named}')
        for pin in sorted(macro.outputs):
            index = spare_pins.get((component.name, pin))
            if index is not None and len(layout.nets[index][1]) > 1:
                net, pins = layout.nets[index]
                faults['tie-off'].append(f'{component.name} {pin} joined to net {net} with {len(pins) - 1} other pins')

    for group, cells in sorted(ties.items()):
        for tie in sorted(cells, key=lambda item: item.name):
            if not TIE_CELL.match(tie.master):
                faults['tie-off'].append(f'{tie.name} is a {tie.master}, not a tie cell')
                continue
            for pin in macros[tie.master].outputs:
                index = spare_pins.get((tie.name, pin))
                if index is None:
                    continue
                net, pins = layout.nets[index]
                strangers = [instance for instance, _ in pins if group_of(instance) != group]
                if strangers:
                    faults['tie-off'].append(f'tie net {net} of {group} reaches {strangers[0]}, outside the group')
    result.figures['tie-off'] = f'{len(spares)} spares, {tie_count} ties'

    # Count
    share = 100.0 * len(spares) / len(others)
    low, high = limits.count_pct
    result.figures['count'] = f'{share:.2f}% ({len(spares)} of {len(others)})'
    if not low <= share <= high:
        faults['count'].append(f'{len(spares)} spares are {share:.2f}% of {len(others)} cells, '
                               f'outside {low:.2f} to {high:.2f}%')

    # Mix, with the groups that miss it in the same way named together
    misses = {}
    for group, cells in sorted(groups.items()):
        held = {}
        for component in cells:
            held[component.master] = held.get(component.master, 0) + 1
            if not component.placed:
                faults['mix'].append(f'{component.name} is not placed')
        for cell, count in mix.items():
            if held.get(cell, 0) != count:
                misses.setdefault((cell, held.get(cell, 0), f'{count} expected'), []).append(group)
        for cell, count in sorted(held.items()):
            if cell in mix:
                continue
            if cell not in extra:
                misses.setdefault((cell, count, 'not in the mix'), []).append(group)
            elif count > extra[cell]:
                misses.setdefault((cell, count, f'at most {extra[cell]} allowed'), []).append(group)
    for (cell, count, expected), missing in misses.items():
        if len(missing) == len(groups) > 1:
            where = f'each of the {len(groups)} groups'
        elif len(missing) > 3:
            where = f'{", ".join(missing[:3])} and {len(missing) - 3} more groups'
        else:
            where = ', '.join(missing)
        faults['mix'].append(f'{count} {cell} in {where}, {expected}')
    result.figures['mix'] = f'{len(groups)} groups'
    result.per_group = sum(mix.values())

    # Distance to each type and to each group
    limit = limits.max_distance
    points = numpy.array([(component.x, component.y) for component in others])
    worst_type = (-1.0, None, None)
    for cell in mix:
        targets = [component for component in spares if component.master == cell and component.placed]
        if not targets:
            faults['type distance'].append(f'no placed spare {cell} in the level')
            continue
        distances, indices = nearest(points, numpy.array([(item.x, item.y) for item in targets]))
        far = int(distances.argmax())
        if distances[far] > worst_type[0]:
            worst_type = (float(distances[far]), cell, far)
        beyond = int((distances > limit).sum())
        if beyond:
            faults['type distance'].append(
                f'{others[far].name} at ({others[far].x:.1f}, {others[far].y:.1f}) is {distances[far]:.1f} um '
                f'from {targets[indices[far]].name}, the nearest {cell}; {beyond} cells beyond {limit:g} um')
    if worst_type[1] is not None:
        distance, cell, far = worst_type
        absent = sum(1 for fault in faults['type distance'] if fault.startswith('no placed spare'))
        result.figures['type distance'] = f'{distance:.1f} um, {cell}' + (f', {absent} absent' if absent else '')
        result.worst.append(f'type distance: {others[far].name} at ({others[far].x:.1f}, {others[far].y:.1f}) um, '
                            f'to the nearest {cell}')
    else:
        result.figures['type distance'] = 'no spare'

    names = sorted(groups)
    centres = numpy.array([[numpy.mean([getattr(component, axis) for component in groups[name]])
                            for axis in ('x', 'y')] for name in names])
    distances, indices = nearest(points, centres)
    far = int(distances.argmax())
    group = names[indices[far]]
    result.figures['group distance'] = f'{distances[far]:.1f} um, {group}'
    result.worst.append(f'group distance: {others[far].name} at ({others[far].x:.1f}, {others[far].y:.1f}) um, '
                        f'to {group} at ({centres[indices[far]][0]:.1f}, {centres[indices[far]][1]:.1f}) um')
    beyond = int((distances > limit).sum())
    if beyond:
        faults['group distance'].append(f'{others[far].name} is {distances[far]:.1f} um from the nearest group, '
                                        f'{group}; {beyond} cells beyond {limit:g} um')
    result.groups = {name: tuple(centre) for name, centre in zip(names, centres)}
    result.spare_count = len(spares)
    result.other_count = len(others)
    return result


def report(path, result, limits):
    figures = result.figures
    print(f'spare check of {path}')
    print(f'  scan flop {figures.get("scan flop", "not in the mix")}')
    print()
    low, high = limits.count_pct
    limit_text = {'tie-off': 'inputs on own ties', 'count': f'{low:.2f} to {high:.2f}%',
                  'mix': f'{result.per_group} a group, exactly', 'type distance': f'{limits.max_distance:g} um',
                  'group distance': f'{limits.max_distance:g} um'}
    print(f'  {"check":<16} {"figure":<40} {"limit":<22} result')
    for name in CHECKS:
        faults = result.faults[name]
        verdict = f'FAIL ({len(faults)})' if faults else 'pass'
        print(f'  {name:<16} {figures[name]:<40} {limit_text[name]:<22} {verdict}')
    print()
    for line in result.worst:
        print(f'  {line}')
    for name in result.failed():
        faults = result.faults[name]
        for fault in faults[:SHOWN_FAULTS]:
            print(f'  {name}: {fault}')
        if len(faults) > SHOWN_FAULTS:
            print(f'  {name}: and {len(faults) - SHOWN_FAULTS} more')


#------------------------------------------------------------------------------
# Probe
#------------------------------------------------------------------------------

class Copy:
    """A DEF as lines, with the places of its two sections"""

    def __init__(self, path):
        with open(path) as channel:
            self.lines = channel.readlines()

    def bounds(self, name):
        first = last = None
        for index, line in enumerate(self.lines):
            if line.startswith(f'{name} '):
                first = index
            elif line.startswith(f'END {name}'):
                last = index
                break
        if first is None or last is None:
            raise ValueError(f'no {name} section')
        return first, last

    def recount(self, name):
        first, last = self.bounds(name)
        count = sum(1 for line in self.lines[first + 1:last] if re.match(r'^\s*-\s', line))
        self.lines[first] = f'{name} {count} ;\n'

    def components(self, names, change):
        """Each line of the named components replaced by change(line), which may give None"""
        first, last = self.bounds('COMPONENTS')
        found = 0
        for index in range(first + 1, last):
            words = self.lines[index].split()
            if len(words) > 1 and words[0] == '-' and words[1] in names:
                if not self.lines[index].rstrip().endswith(';'):
                    raise ValueError(f'{words[1]} spans more than one line')
                self.lines[index] = change(self.lines[index])
                found += 1
        if found != len(names):
            raise ValueError(f'{found} of {len(names)} components found')
        self.lines = [line for line in self.lines if line is not None]
        self.recount('COMPONENTS')

    def disconnect(self, instances, pin=r'[^\s()]+'):
        """Connections of the instances taken out of the nets, all or those of one pin"""
        pattern = re.compile(r'\(\s*(' + '|'.join(re.escape(name) for name in instances) + rf')\s+{pin}\s*\)')
        first, last = self.bounds('NETS')
        for index in range(first + 1, last):
            if '(' in self.lines[index]:
                self.lines[index] = pattern.sub('', self.lines[index])

    def connect(self, net, instance, pin):
        first, last = self.bounds('NETS')
        for index in range(first + 1, last):
            words = self.lines[index].split(None, 2)
            if len(words) > 1 and words[0] == '-' and words[1] == net:
                head = self.lines[index].index(net) + len(net)
                self.lines[index] = f'{self.lines[index][:head]} ( {instance} {pin} ){self.lines[index][head:]}'
                return
        raise ValueError(f'no net {net}')

    def remove_nets(self, nets):
        first, last = self.bounds('NETS')
        kept = self.lines[:first + 1]
        inside = False
        for line in self.lines[first + 1:last]:
            words = line.split(None, 2)
            if len(words) > 1 and words[0] == '-':
                inside = words[1] in nets
            if not inside:
                kept.append(line)
            if line.rstrip().endswith(';'):
                inside = False
        self.lines = kept + self.lines[last:]
        self.recount('NETS')

    def write(self, path):
        with open(path, 'w') as channel:
            channel.writelines(self.lines)
        return path


def moved(line, dx, dy):
    placement = re.search(r'\(\s*(-?\d+)\s+(-?\d+)\s*\)', line)
    x, y = int(placement.group(1)) + dx, int(placement.group(2)) + dy
    return f'{line[:placement.start()]}( {x} {y} ){line[placement.end():]}'


def probe(path, folder, macros, limits):
    os.makedirs(folder, exist_ok=True)
    print(f'spare check probe on {path}')
    try:
        good = check(path, macros, limits)
        layout = Layout(path, macros)
    except CannotRun as error:
        print(f'spare_check: probe CANNOT RUN, the good DEF cannot be checked: {error}')
        return 2

    groups = {}
    for name, component in layout.components.items():
        match = SPARE.match(name)
        if match:
            groups.setdefault('spare_g' + match.group(1), []).append(component)
    names = sorted(groups)

    def spares_of(group):
        return sorted((item for item in groups[group] if not item.name.startswith(group + '_tie_')),
                      key=lambda item: item.name)

    logic = [item for item in spares_of(names[0]) if not item.master.startswith('SDF') and macros[item.master].inputs]
    if len(names) < 3 or len(logic) < 2:
        print('spare_check: probe CANNOT RUN, fewer than three groups or two logic spares')
        return 2
    first_logic, second_logic = logic[0], logic[1]

    # A logic net with a standard-cell driver and no spare on it
    logic_nets = []
    for net, pins in layout.nets:
        if len(pins) < 2 or any(instance == 'PIN' or instance.startswith('spare_') for instance, _ in pins):
            continue
        masters = [layout.components[instance].master for instance, _ in pins]
        if any(pin in macros[master].outputs and macros[master].kind == 'CORE' and not TIE_CELL.match(master)
               for (_, pin), master in zip(pins, masters)):
            logic_nets.append(net)
            if len(logic_nets) == 2:
                break
    if len(logic_nets) < 2:
        print('spare_check: probe CANNOT RUN, no logic net to join')
        return 2

    # The group whose loss leaves the widest hole, moved to the far corner of the die
    points = numpy.array([(item.x, item.y) for item in layout.components.values()
                          if item.placed and not item.name.startswith('spare_')
                          and macros[item.master].kind == 'CORE' and not PHYSICAL_CELLS.match(item.master)])
    centres = numpy.array([good.groups[name] for name in names])
    holes = [nearest(points, numpy.delete(centres, index, axis=0))[0].max() for index in range(len(names))]
    lost = names[int(numpy.argmax(holes))]
    if layout.die is None:
        print('spare_check: probe CANNOT RUN, the DEF has no die area')
        return 2
    x_low, y_low, x_high, y_high = layout.die
    x, y = good.groups[lost]
    corner_x = x_low if x - x_low > x_high - x else x_high
    corner_y = y_low if y - y_low > y_high - y else y_high
    dx, dy = (round((corner - centre) * layout.units) for corner, centre in ((corner_x, x), (corner_y, y)))

    # Whole groups taken out, the last first, until the count falls under its range
    low = limits.count_pct[0]
    spare_total = good.spare_count
    dropped = []
    for name in reversed(names[1:]):
        if 100.0 * spare_total / good.other_count < low:
            break
        dropped.append(name)
        spare_total -= len(spares_of(name))

    def without_type(copy):
        cells = [item.name for item in spares_of(names[0]) if item.master == first_logic.master]
        copy.components(set(cells), lambda line: None)
        copy.disconnect(cells)

    def input_moved(copy):
        pin = sorted(macros[first_logic.master].inputs)[0]
        copy.disconnect([first_logic.name], re.escape(pin))
        copy.connect(logic_nets[0], first_logic.name, pin)

    def output_joined(copy):
        copy.connect(logic_nets[1], second_logic.name, sorted(macros[second_logic.master].outputs)[0])

    def group_moved(copy):
        copy.components({item.name for item in groups[lost]}, lambda line: moved(line, dx, dy))

    def groups_dropped(copy):
        cells = {item.name for name in dropped for item in groups[name]}
        copy.components(cells, lambda line: None)
        copy.remove_nets({net for net, _ in layout.nets if SPARE.match(net) and f'spare_g{SPARE.match(net).group(1)}'
                          in dropped})
        copy.disconnect(sorted(cells))

    cases = [
        ('missing_type', f'{names[0]} without its {first_logic.master}', without_type, 'mix', 1,
         f'^0 {first_logic.master} in {names[0]},'),
        ('input_on_logic', f'{first_logic.name} input on logic net {logic_nets[0]}', input_moved, 'tie-off', 1,
         f'{first_logic.name} \\S+ on net {re.escape(logic_nets[0])}'),
        ('output_joined', f'{second_logic.name} output joined to {logic_nets[1]}', output_joined, 'tie-off', 1,
         f'{second_logic.name} \\S+ joined to net {re.escape(logic_nets[1])}'),
        ('group_moved', f'{lost} moved to the die corner ({corner_x:.0f}, {corner_y:.0f})', group_moved,
         'group distance', 1, 'from the nearest group'),
        ('too_few', f'{len(dropped)} groups taken out, {spare_total} spares left', groups_dropped, 'count', 1,
         'outside'),
        ('cut', 'the DEF cut at half its length', None, None, 2, 'cut short'),
    ]

    print(f'  {"case":<16} {"bad input":<58} {"expected":<16} result')
    verdict = 'pass' if not good.failed() else 'FAIL: ' + ', '.join(good.failed())
    print(f'  {"good":<16} {"as built":<58} {"pass":<16} {verdict}')
    missed = int(bool(good.failed()))
    messages = []
    for name, text, change, expected, code, message in cases:
        target = os.path.join(folder, f'{name}.def')
        try:
            if change is None:
                with open(path, 'rb') as channel:
                    data = channel.read()
                with open(target, 'wb') as channel:
                    channel.write(data[:len(data) // 2])
            else:
                copy = Copy(path)
                change(copy)
                copy.write(target)
        except (OSError, ValueError) as error:
            print(f'spare_check: probe CANNOT RUN, the copy {name} was not made: {error}')
            return 2
        try:
            result = check(target, macros, limits)
            status = 1 if result.failed() else 0
            found = [fault for fault in result.faults.get(expected, []) if re.search(message, fault)]
        except CannotRun as error:
            status, result = 2, None
            found = [str(error)] if re.search(message, str(error)) else []
        seen = status == code and bool(found)
        missed += not seen
        failed = ', '.join(result.failed()) if result else 'cannot run'
        outcome = f'{"caught" if seen else "MISSED"} ({failed})' if status else 'MISSED (passed)'
        print(f'  {name:<16} {text[:58]:<58} {expected or "cannot run":<16} {outcome}')
        if found:
            messages.append(f'  {name}: {found[0]}')
    print()
    print('\n'.join(messages))
    if missed:
        print(f'spare_check: probe FAIL, {missed} of {len(cases) + 1} cases not as expected')
        return 1
    print(f'spare_check: probe PASS, the good DEF passes and all {len(cases)} bad copies fail')
    return 0


#------------------------------------------------------------------------------
# Main
#------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description='Tie-off, count, mix and reach of the spare cells of a placed level')
    parser.add_argument('def_file', metavar='DEF')
    parser.add_argument('--lef', action='append', required=True, help='cell and macro views, repeated')
    parser.add_argument('--count-pct', nargs=2, type=float, required=True, metavar=('LOW', 'HIGH'))
    parser.add_argument('--max-distance', type=float, required=True, metavar='UM')
    parser.add_argument('--mix', type=count_pairs, action='append', required=True, metavar='CELL=N',
                        help=f'cells of every group; {SCAN_FLOP} is the level\'s most common SDF flop')
    parser.add_argument('--extra', type=count_pairs, action='append', default=[], metavar='CELL=N',
                        help='cells that a group may hold besides the mix, at most N')
    parser.add_argument('--probe', metavar='FOLDER', help='check bad copies of the DEF, written here')
    options = parser.parse_args()
    limits = Limits(tuple(options.count_pct), options.max_distance, options.mix, options.extra)

    try:
        macros = read_library(options.lef)
        if options.probe:
            return probe(options.def_file, options.probe, macros, limits)
        result = check(options.def_file, macros, limits)
    except CannotRun as error:
        print(f'spare_check: CANNOT RUN, {error}')
        return 2
    report(options.def_file, result, limits)
    failed = result.failed()
    if failed:
        print(f'spare_check: FAIL, {", ".join(failed)}')
        return 1
    print('spare_check: PASS')
    return 0


if __name__ == '__main__':
    sys.exit(main())
