#!/usr/bin/env python3
#==============================================================================
# gating_share.py
# Share of flops behind clock gates
#==============================================================================

import argparse
import glob
import gzip
import os
import re
import sys

LIMIT_PCT = 92.0

# Taps, fill and decap carry no logic
PHYSICAL_CELLS = re.compile(r'^(TAPCELL|FILLER|DECAP)')


#------------------------------------------------------------------------------
# Cell library
#------------------------------------------------------------------------------

class Library:
    ITEM = re.compile(r'^\s*(?:(cell|pin|bus)\s*\(\s*"?([^)"]+)"?\s*\)|(ff)\s*\(|(clock_gating_integrated_cell)'
                      r'|direction\s*:\s*(\w+)|function\s*:\s*"([^"]*)"|clock\s*:\s*(true))', re.M)

    def __init__(self):
        self.outputs = {}
        self.inputs = {}
        self.functions = {}
        self.clock_pins = {}
        self.flops = set()
        self.gates = set()

    def read(self, path):
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as channel:
            text = channel.read()
        cell = pin = None
        for match in self.ITEM.finditer(text):
            group, name, flop, gate, direction, function, clock = match.groups()
            if group == 'cell':
                cell, pin = name, None
                self.outputs.setdefault(cell, set())
                self.inputs.setdefault(cell, set())
            elif cell is None:
                continue
            elif group:
                pin = name
            elif flop:
                self.flops.add(cell)
            elif gate:
                self.gates.add(cell)
            elif pin is None:
                continue
            elif direction:
                side = self.outputs if direction == 'output' else self.inputs
                side[cell].add(pin)
            elif function is not None:
                self.functions[(cell, pin)] = function.replace(' ', '')
            elif clock:
                self.clock_pins[cell] = pin

    def follower_input(self, cell):
        """The input of a buffer or inverter, else None."""
        if len(self.outputs.get(cell, ())) != 1 or len(self.inputs.get(cell, ())) != 1:
            return None
        output = next(iter(self.outputs[cell]))
        source = next(iter(self.inputs[cell]))
        function = self.functions.get((cell, output), '')
        if function in (source, '!' + source, '(!' + source + ')', '!(' + source + ')'):
            return source
        return None


def read_library(paths):
    library = Library()
    for path in paths:
        library.read(path)
    if not library.flops or not library.gates:
        raise SystemExit('no flops or clock gates in the cell libraries')
    return library


def default_libraries():
    home = os.environ.get('FLOW_HOME')
    if not home:
        raise SystemExit('FLOW_HOME is not set and no --liberty was given')
    folder = os.path.join(home, 'platforms/asap7/lib/NLDM')
    paths = []
    for vt in ('LVT', 'SLVT', 'RVT'):
        for group in ('INVBUF', 'SIMPLE', 'AO', 'OA', 'SEQ'):
            paths += glob.glob(os.path.join(folder, f'asap7sc7p5t_{group}_{vt}_SS_nldm_2*.lib*'))
    paths += glob.glob(os.path.join(folder, 'fakeregfile_128x64.lib'))
    if len(paths) != 16:
        raise SystemExit(f'expected 16 cell libraries in {folder}, found {len(paths)}')
    return paths


#------------------------------------------------------------------------------
# Netlists
#------------------------------------------------------------------------------

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def port_bits(self, port):
        if port not in self.ranges:
            return [port]
        msb, lsb = self.ranges[port]
        step = -1 if msb >= lsb else 1
        return [f'{port}[{index}]' for index in range(msb, lsb + step, step)]


TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|\S")


def verilog_tokens(text):
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = re.sub(r'//[^\n]*', ' ', text)
    text = re.sub(r'\(\*.*?\*\)', ' ', text, flags=re.S)
    return TOKEN.findall(text)


def constant_bits(token):
    width, _, value = token.partition("'")
    base = value.lstrip('sS')[0].lower()
    digits = value.lstrip('sS')[1:].replace('_', '').lower()
    if base == 'b':
        bits = digits
    elif base == 'h':
        bits = ''.join('xxxx' if digit in 'xz?' else format(int(digit, 16), '04b') for digit in digits)
    else:
        bits = format(int(digits), 'b') if digits.isdigit() else 'x'
    width = int(width) if width else len(bits)
    bits = bits.rjust(width, '0')[-width:]
    return ['$' + bit if bit in '01' else '$x' for bit in bits]


class VerilogReader:
    def __init__(self, text):
        self.tokens = verilog_tokens(text)
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise ValueError(f'netlist: expected {expected!r}, found {token!r}')
        self.position += 1
        return token

    @staticmethod
    def name(token):
        return token[1:] if token.startswith('\\') else token

    def modules(self):
        found = {}
        while self.peek() is not None:
            if self.take() == 'module':
                module = self.module()
                found[module.name] = module
        return found

    def module(self):
        module = Module(self.name(self.take()))
        if self.peek() == '(':
            self.take('(')
            while self.peek() != ')':
                token = self.take()
                if token != ',':
                    module.ports.append(self.name(token))
            self.take(')')
        self.take(';')
        while True:
            token = self.take()
            if token == 'endmodule':
                return module
            if token in ('input', 'output', 'inout', 'wire', 'tri', 'supply0', 'supply1'):
                self.declaration(module, token)
            elif token == 'assign':
                self.assign(module)
            else:
                self.instance(module, self.name(token))

    def declaration(self, module, kind):
        bounds = None
        while self.peek() in ('wire', 'reg', 'logic', 'signed'):
            self.take()
        if self.peek() == '[':
            self.take('[')
            msb = int(self.take())
            self.take(':')
            lsb = int(self.take())
            self.take(']')
            bounds = (msb, lsb)
        while True:
            name = self.name(self.take())
            if bounds is not None:
                module.ranges[name] = bounds
            if kind in ('input', 'output', 'inout'):
                module.directions[name] = kind
            token = self.take()
            if token == ';':
                return
            if token != ',':
                raise ValueError(f'netlist: declaration of {name} ends with {token!r}')

    def expression(self, module):
        token = self.take()
        if token == '{':
            bits = []
            while True:
                bits += self.expression(module)
                token = self.take()
                if token == '}':
                    return bits
        if "'" in token:
            return constant_bits(token)
        name = self.name(token)
        if self.peek() == '[':
            self.take('[')
            first = int(self.take())
            if self.peek() == ':':
                self.take(':')
                second = int(self.take())
                self.take(']')
                step = -1 if first >= second else 1
                return [f'{name}[{index}]' for index in range(first, second + step, step)]
            self.take(']')
            return [f'{name}[{first}]']
        return module.port_bits(name)

    def assign(self, module):
        left = self.expression(module)
        self.take('=')
        right = self.expression(module)
        self.take(';')
        module.assigns += list(zip(left, right))

    def instance(self, module, cell):
        if self.peek() == '#':
            depth = 0
            while True:
                token = self.take()
                depth += token == '('
                depth -= token == ')'
                if token == ')' and depth == 0:
                    break
        name = self.name(self.take())
        self.take('(')
        pins = {}
        while self.peek() != ')':
            token = self.take()
            if token == ',':
                continue
            if token != '.':
                raise ValueError(f'netlist: {name} connects by position')
            pin = self.name(self.take())
            self.take('(')
            bits = [] if self.peek() == ')' else self.expression(module)
            self.take(')')
            pins[pin] = bits
        self.take(')')
        self.take(';')
        module.instances.append((cell, name, pins))


class Design:
    """Netlist files, each with its own modules; a file's top may be used in another."""

    def __init__(self, paths):
        self.files = []
        for path in paths:
            with open(path) as channel:
                modules = VerilogReader(channel.read()).modules()
            if not modules:
                raise ValueError(f'{path}: no module')
            used = {cell for module in modules.values() for cell, _, _ in module.instances}
            tops = [name for name in modules if name not in used]
            if len(tops) != 1:
                raise ValueError(f'{path}: {len(tops)} top modules')
            self.files.append((modules, tops[0]))
        self.top = self.files[0][0][self.files[0][1]]

    def definition(self, cell, modules):
        if cell in modules:
            return modules[cell], modules
        for others, top in self.files:
            if top == cell:
                return others[top], others
        return None, None


#------------------------------------------------------------------------------
# Flat connectivity
#------------------------------------------------------------------------------

class Flat:
    """Leaf cells with global net numbers; nets 0, 1 and 2 are 0, 1 and X."""

    def __init__(self, design):
        self.parent = [0, 1, 2]
        self.leaves = []
        self.ports = {}
        top = design.top
        local = {}
        for port in top.ports:
            for bit in top.port_bits(port):
                local[bit] = self.new()
                self.ports[bit] = (top.directions.get(port, 'input'), local[bit])
        self.expand(design, top, design.files[0][0], '', local)

    def new(self):
        self.parent.append(len(self.parent))
        return len(self.parent) - 1

    def find(self, net):
        root = net
        while self.parent[root] != root:
            root = self.parent[root]
        while self.parent[net] != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[max(first, second)] = min(first, second)

    def expand(self, design, module, modules, path, local):
        constants = {'$0': 0, '$1': 1, '$x': 2}

        def net(bit):
            if bit in constants:
                return constants[bit]
            if bit not in local:
                local[bit] = self.new()
            return local[bit]

        for left, right in module.assigns:
            self.union(net(left), net(right))
        for cell, name, pins in module.instances:
            child, child_modules = design.definition(cell, modules)
            if child is not None:
                inner = {}
                for pin, bits in pins.items():
                    for pin_bit, bit in zip(child.port_bits(pin), bits):
                        inner[pin_bit] = net(bit)
                self.expand(design, child, child_modules, f'{path}{name}/', inner)
                continue
            leaf_pins = {}
            for pin, bits in pins.items():
                if len(bits) == 1:
                    leaf_pins[pin] = net(bits[0])
                else:
                    for index, bit in enumerate(bits):
                        leaf_pins[f'{pin}[{len(bits) - 1 - index}]'] = net(bit)
            self.leaves.append((path + name, cell, leaf_pins))

    def drivers(self, library):
        found = {}
        for direction, net in self.ports.values():
            if direction == 'input':
                found[self.find(net)] = None
        for index, (_, cell, pins) in enumerate(self.leaves):
            for pin, net in pins.items():
                if pin.split('[')[0] in library.outputs.get(cell, ()):
                    found[self.find(net)] = (index, pin)
        return found


#------------------------------------------------------------------------------
# Gating
#------------------------------------------------------------------------------

def gated_flops(flat, library):
    """Flops, and those whose clock comes through buffers from a gate's GCLK."""
    drivers = flat.drivers(library)
    verdict = {}

    def behind_gate(net):
        seen = []
        result = False
        while True:
            net = flat.find(net)
            if net in verdict:
                result = verdict[net]
                break
            seen.append(net)
            driver = drivers.get(net)
            if driver is None:
                break
            _, cell, pins = flat.leaves[driver[0]]
            if cell in library.gates:
                result = True
                break
            source = library.follower_input(cell)
            if source is None or source not in pins or len(seen) > 200:
                break
            net = pins[source]
        for node in seen:
            verdict[node] = result
        return result

    # A flop whose clock pin sits on a tie cell is a spare on no clock, and
    # is counted apart.
    def tied(net):
        driver = drivers.get(flat.find(net))
        return driver is not None and flat.leaves[driver[0]][1].startswith('TIE')

    flops, spares = [], []
    for name, cell, pins in flat.leaves:
        if cell not in library.flops:
            continue
        clock = pins.get(library.clock_pins.get(cell, 'CLK'))
        if clock is not None and tied(clock):
            spares.append(name)
            continue
        flops.append((name, clock is not None and behind_gate(clock)))
    return flops, spares


def group_of(name):
    parts = name.split('/')
    return '/'.join(parts[:2]) if len(parts) > 2 else parts[0] if len(parts) == 2 else '(top)'


#------------------------------------------------------------------------------
# Main
#------------------------------------------------------------------------------

def arguments(description):
    parser = argparse.ArgumentParser(description=description)
    parser.add_argument('--row', nargs='+', action='append', required=True, metavar=('NAME', 'NETLIST'),
                        help='a row: its name, the level netlist, then netlists of blocks placed in it')
    parser.add_argument('--liberty', nargs='+', help='cell libraries (default: the kit\'s SS views)')
    return parser.parse_args()


def main():
    options = arguments('Share of flops whose clock comes through a clock gate')
    library = read_library(options.liberty or default_libraries())

    failed = 0
    print(f'{"netlist":<34} {"flops":>8} {"gated":>8} {"share":>8} {"limit":>8}  result')
    for row in options.row:
        name, paths = row[0], row[1:]
        try:
            if not paths:
                raise ValueError('no netlist given')
            flops, spares = gated_flops(Flat(Design(paths)), library)
            if not flops:
                raise ValueError('no flops found')
        except (OSError, ValueError, IndexError, KeyError) as error:
            print(f'{name:<34} cannot be read: {error}')
            failed += 1
            continue
        gated = sum(1 for _, behind in flops if behind)
        share = 100.0 * gated / len(flops)
        result = 'pass' if share >= LIMIT_PCT else 'FAIL'
        failed += result != 'pass'
        print(f'{name:<34} {len(flops):>8} {gated:>8} {share:>7.2f}% {LIMIT_PCT:>7.1f}%  {result}')

        groups = {}
        for flop, behind in flops:
            if not behind:
                groups[group_of(flop)] = groups.get(group_of(flop), 0) + 1
        for group, count in sorted(groups.items(), key=lambda item: -item[1])[:6]:
            print(f'    ungated {count:>6}  {group}')
        if spares:
            print(f'    clock tied {len(spares):>3}  spare flops, left out of the share')

    if failed:
        print(f'gating_share: FAIL, {failed} of {len(options.row)} netlists')
        return 1
    print('gating_share: PASS')
    return 0


if __name__ == '__main__':
    sys.exit(main())
