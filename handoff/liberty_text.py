#==============================================================================
# liberty_text.py
# Groups, pins and tables of a Liberty file
#==============================================================================

import re

GROUP_OPEN = re.compile(r'([A-Za-z_][\w]*)\s*\(([^()]*)\)\s*\{')


class LibertyError(Exception):
    pass


class Group:
    def __init__(self, kind, name, start, body_start):
        self.kind = kind
        self.name = name.strip().strip('"')
        self.start = start
        self.body_start = body_start
        self.end = None
        self.children = []

    def body(self, source):
        return source[self.body_start:self.end - 1]

    def attribute(self, source, name):
        """Simple attribute of this group, not of its children"""
        body = self.body(source)
        for child in reversed(self.children):
            body = body[:child.start - self.body_start] + body[child.end - self.body_start:]
        match = re.search(rf'(?m)^\s*{name}\s*:\s*"?([^";]*)"?\s*;', body)
        return match.group(1).strip() if match else None

    def find(self, kind, name=None):
        return [child for child in self.children if child.kind == kind and (name is None or child.name == name)]


def strip_comments(text):
    """The text with comments blanked out, offsets kept"""
    return re.sub(r'/\*.*?\*/', lambda match: re.sub(r'[^\n]', ' ', match.group(0)), text, flags=re.S)


def parse(text):
    """The library group of a Liberty text, with its tree of groups"""
    # Braces in comments and strings
    clean = strip_comments(text)
    clean = re.sub(r'"[^"\n]*"', lambda match: '"' + re.sub(r'[{}]', ' ', match.group(0)[1:-1]) + '"', clean)

    stack = []
    root = None
    position = 0
    while True:
        brace = re.compile(r'[{}]').search(clean, position)
        if not brace:
            break
        if brace.group(0) == '{':
            line_start = clean.rfind('\n', 0, brace.start()) + 1
            opening = GROUP_OPEN.search(clean, line_start, brace.end())
            if not opening or opening.end() != brace.end():
                raise LibertyError(f'unparsed group opening at line {clean.count(chr(10), 0, brace.start()) + 1}')
            group = Group(opening.group(1), opening.group(2), opening.start(), opening.end())
            if stack:
                stack[-1].children.append(group)
            elif root is None:
                root = group
            else:
                raise LibertyError('more than one top-level group')
            stack.append(group)
        else:
            if not stack:
                raise LibertyError(f'unmatched brace at line {clean.count(chr(10), 0, brace.start()) + 1}')
            stack.pop().end = brace.end()
        position = brace.end()
    if stack or root is None or root.kind != 'library':
        raise LibertyError('no complete library group')
    return root


def the_cell(library, name):
    cells = library.find('cell', name)
    if len(cells) != 1:
        raise LibertyError(f'{len(cells)} cells named {name}')
    return cells[0]


def ports(text, library, cell):
    """[(name, direction, range or None)] of the cell, buses with their
    (first, last) bit"""
    ranges = {}
    for kind in library.find('type'):
        first, last = kind.attribute(text, 'bit_from'), kind.attribute(text, 'bit_to')
        if first is None or last is None:
            raise LibertyError(f'type {kind.name} has no bit range')
        ranges[kind.name] = (int(first), int(last))
    found = []
    for group in cell.children:
        if group.kind not in ('pin', 'bus'):
            continue
        direction = group.attribute(text, 'direction')
        if group.kind == 'pin':
            if direction in ('input', 'output', 'inout'):
                found.append((group.name, direction, None))
            continue
        kind = group.attribute(text, 'bus_type')
        if kind not in ranges or direction is None:
            raise LibertyError(f'bus {group.name} without a known type or direction')
        found.append((group.name, direction, ranges[kind]))
    return found


def pin_groups(cell):
    """Every pin group of the cell, bus members included, by name"""
    found = {}
    for group in cell.children:
        if group.kind == 'pin':
            found[group.name] = group
        elif group.kind == 'bus':
            for member in group.find('pin'):
                found[member.name] = member
    return found


def timing_groups(text, pin, timing_type, early=None):
    """Timing groups of a pin of one type. With early given, only those with
    an sdf_cond (the early times) or only those without"""
    found = []
    for group in pin.find('timing'):
        if group.attribute(text, 'timing_type') != timing_type:
            continue
        if early is not None and (group.attribute(text, 'sdf_cond') is not None) != early:
            continue
        found.append(group)
    return found


def shift_tables(text, group, kinds, delta):
    """The text with every table of these kinds in the group moved by delta"""
    edits = []
    for table in group.children:
        if table.kind not in kinds:
            continue
        body = table.body(text)
        values = re.search(r'values\s*\((.*?)\)\s*;', body, re.S)
        if not values:
            raise LibertyError(f'{table.kind} table without values')
        shifted = re.sub(r'-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?',
                         lambda number: f'{float(number.group(0)) + delta:.4f}', values.group(1))
        begin = table.body_start + values.start(1)
        edits.append((begin, begin + len(values.group(1)), shifted))
    if not edits:
        raise LibertyError(f'no {"/".join(kinds)} tables in the group')
    for begin, end, new in sorted(edits, reverse=True):
        text = text[:begin] + new + text[end:]
    return text
