#!/usr/bin/env python3
#==============================================================================
# scan_chains.py
# Scan chain description from the final netlists
#==============================================================================

import argparse
import csv
import os
import re
import sys
import textwrap

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(os.path.dirname(HERE), 'scripts'))

from gating_share import Design, Flat, default_libraries, read_library
from scan_shift import chain_ports, liberty_cells, trace_chain

DESCRIPTION = 'scan_chains.txt'
FLOP_LIST = 'rast_top.chains.csv'


#------------------------------------------------------------------------------
# Cell behaviour
#------------------------------------------------------------------------------

def evaluate(function, values):
    """A Liberty function of 0/1 values."""
    text = function.replace('!', ' not ').replace('*', ' and ').replace('+', ' or ')
    if re.search(r"[^\w\s()]", text):
        raise ValueError(f'function "{function}" has an operator that is not read here')
    return int(bool(eval(text, {'__builtins__': {}}, dict(values))))


def scan_behaviour(cells, library, liberty):
    """Scan select value and the inversion from SI to QN, alike for every flop cell."""
    texts = liberty_cells(liberty, cells)
    missing = sorted(set(cells) - set(texts))
    if missing:
        raise ValueError(f'no library view of {", ".join(missing)}')
    found = set()
    for name, text in texts.items():
        flop = re.search(r'^\s*ff\s*\(\s*(\w+)\s*,\s*(\w+)\s*\)\s*\{([^}]*)\}', text, re.M)
        output = library.functions.get((name, 'QN'))
        if not flop or not output:
            raise ValueError(f'{name}: no flop or QN function in its library view')
        state, inverse, body = flop.groups()
        fields = dict(re.findall(r'(\w+)\s*:\s*"([^"]*)"', body))
        if fields.get('clocked_on') != 'CLK':
            raise ValueError(f'{name}: clocked on "{fields.get("clocked_on")}", not the rising edge of CLK')

        # SE selects SI at the value where QN depends on SI alone.
        selects = []
        for select in (0, 1):
            after = {}
            for data in (0, 1):
                for scan in (0, 1):
                    stored = evaluate(fields['next_state'], {'D': data, 'SI': scan, 'SE': select})
                    after[(data, scan)] = evaluate(output, {state: stored, inverse: 1 - stored})
            if after[(0, 0)] == after[(1, 0)] and after[(0, 1)] == after[(1, 1)] and after[(0, 0)] != after[(0, 1)]:
                selects.append((select, after[(0, 0)]))
        if len(selects) != 1:
            raise ValueError(f'{name}: SE does not select SI at exactly one value')
        found.add(selects[0])
    if len(found) != 1:
        raise ValueError(f'flop cells differ in scan select or inversion: {sorted(found)}')
    return found.pop()


#------------------------------------------------------------------------------
# Paths in the netlist
#------------------------------------------------------------------------------

class Link:
    """A stretch between two nets, in the form in which trace_chain reads a netlist."""

    def __init__(self, flat, source, sink):
        self.find = flat.find
        self.leaves = flat.leaves
        self.ports = {'source': ('input', source), 'sink': ('output', sink)}


def link_inverts(flat, library, drivers, source, sink):
    """1 when the buffers and inverters from source to sink invert."""
    flops, inverts = trace_chain(Link(flat, source, sink), library, drivers, 'source', 'sink')
    if flops:
        raise ValueError(f'{flops[0]} stands between two neighbours of one chain')
    return inverts


class ClockSources:
    """The clock port behind each net, through buffers, inverters and clock gates."""

    def __init__(self, flat, library, drivers):
        self.flat = flat
        self.library = library
        self.drivers = drivers
        self.ports = {flat.find(net): bit for bit, (direction, net) in flat.ports.items() if direction == 'input'}
        self.known = {}

    def step(self, net):
        """The net before the driver of net, and 1 where that driver inverts."""
        driver = self.drivers.get(net)
        if driver is None:
            return None
        _, cell, pins = self.flat.leaves[driver[0]]
        if cell in self.library.gates:
            return self.flat.find(pins[self.library.clock_pins.get(cell, 'CLK')]), 0
        source = self.library.follower_input(cell)
        if source is None or source not in pins:
            return None
        inverting = int(self.library.functions[(cell, driver[1])].lstrip('(').startswith('!'))
        return self.flat.find(pins[source]), inverting

    def __call__(self, net):
        path = []
        net = self.flat.find(net)
        while net not in self.known:
            if net in self.ports:
                self.known[net] = (self.ports[net], 0)
                break
            step = self.step(net)
            if step is None or len(path) > 1000:
                self.known[net] = None
                break
            path.append((net, step[1]))
            net = step[0]
        result = self.known[net]
        for node, inverting in reversed(path):
            if result is not None:
                result = (result[0], result[1] ^ inverting)
            self.known[node] = result
        return result


#------------------------------------------------------------------------------
# Chains
#------------------------------------------------------------------------------

def read_chains(paths, library, liberty):
    """Chains of the first netlist in shift order, the others being blocks placed in it."""
    design = Design(paths)
    flat = Flat(design)
    drivers = flat.drivers(library)
    leaves = {name: (cell, pins) for name, cell, pins in flat.leaves}
    clock_of = ClockSources(flat, library, drivers)
    block_cells = {top for _, top in design.files[1:]}
    blocks = {name for cell, name, _ in design.top.instances if cell in block_cells}

    flop_cells = {cell for _, cell, _ in flat.leaves if cell in library.flops}
    select, flop_inverts = scan_behaviour(flop_cells, library, liberty)

    chains = []
    for index, (input_bit, output_bit) in enumerate(chain_ports(flat)):
        try:
            names, parity = trace_chain(flat, library, drivers, input_bit, output_bit)
            names.reverse()

            # State counts the inversions from scan_in to the scan input of the next flop.
            source = flat.ports[input_bit][1]
            state = 0
            links = 0
            flops = []
            clocks = set()
            for name in names:
                cell, pins = leaves[name]
                hop = link_inverts(flat, library, drivers, source, pins['SI'])
                links += hop
                state ^= hop
                flops.append((name, cell, state))
                state ^= flop_inverts
                source = pins['QN']
                clocks.add(clock_of(pins[library.clock_pins.get(cell, 'CLK')]))
            hop = link_inverts(flat, library, drivers, source, flat.ports[output_bit][1])
            links += hop
            state ^= hop
        except ValueError as error:
            raise ValueError(f'{input_bit} to {output_bit}: {error}')
        if state != parity:
            raise ValueError(f'{input_bit} to {output_bit}: polarity {state}, but {parity} by the whole trace')
        if len(clocks) != 1 or None in clocks:
            raise ValueError(f'{input_bit} to {output_bit}: flops on clocks {sorted(map(str, clocks))}')
        clock, clock_inverted = clocks.pop()
        chains.append({
            'index': index, 'in': input_bit, 'out': output_bit, 'clock': clock,
            'edge': 'falling' if clock_inverted else 'rising', 'flops': flops,
            'inversions': flop_inverts * len(flops) + links, 'polarity': state,
            'segments': segments(flops, blocks),
        })

    found = [name for chain in chains for name, _, _ in chain['flops']]
    if len(set(found)) != len(found):
        raise ValueError('a flop stands in two chains')
    # Spare flops hold their clock pin on a tie cell and join no chain.
    def tied_clock(cell, pins):
        net = pins.get(library.clock_pins.get(cell, 'CLK'))
        driver = drivers.get(flat.find(net)) if net is not None else None
        return driver is not None and flat.leaves[driver[0]][1].startswith('TIE')

    flops = [name for name, cell, pins in flat.leaves if cell in library.flops and not tied_clock(cell, pins)]
    unchained = len(flops) - len(found)
    if unchained:
        raise ValueError(f'{unchained} flops are in no chain')

    return {'flat': flat, 'drivers': drivers, 'chains': chains, 'select': select, 'flop_inverts': flop_inverts,
            'test_ports': sorted(bit for bit in flat.ports if 'test' in bit.lower()),
            'enable': scan_enable(flat, library, drivers, leaves)}


def segments(flops, blocks):
    """Runs of consecutive flops in the level itself or in one block instance."""
    runs = []
    for name, _, _ in flops:
        head = name.split('/', 1)[0]
        owner = head if '/' in name and head in blocks else None
        if runs and runs[-1][0] == owner:
            runs[-1][1] += 1
        else:
            runs.append([owner, 1])
    return runs


def scan_enable(flat, library, drivers, leaves):
    """Scan enable pins of flops and clock gates, by the polarity at which scan_en reaches them."""
    port = flat.ports.get('scan_en')
    if port is None or port[0] != 'input':
        raise ValueError('no scan_en input')
    reach = {}
    for name, (cell, pins) in leaves.items():
        kind = 'flops' if cell in library.flops else 'gates' if cell in library.gates else None
        if kind is None:
            continue

        # Spare flops and gates hold their clock pin on a tie cell and take
        # no part in scan.
        clock = pins.get(library.clock_pins.get(cell, 'CLK'))
        driver = drivers.get(flat.find(clock)) if clock is not None else None
        if driver is not None and flat.leaves[driver[0]][1].startswith('TIE'):
            continue
        if 'SE' not in pins:
            raise ValueError(f'{name} ({cell}) has no SE pin')
        try:
            polarity = 'inverted' if link_inverts(flat, library, drivers, port[1], pins['SE']) else 'true'
        except ValueError:
            polarity = 'elsewhere'
        reach[(kind, polarity)] = reach.get((kind, polarity), 0) + 1
    return reach


def memory_clocks(flat, library, drivers, macro):
    """Number of macros, and whether scan_en opens the clock gate at every macro clock pin."""
    port = flat.ports['scan_en'][1]
    count = 0
    opened = True
    for _, cell, pins in flat.leaves:
        if cell != macro:
            continue
        count += 1
        for pin in ('rclk', 'wclk'):
            gate = None
            net = flat.find(pins[pin])
            for step in range(1000):
                driver = drivers.get(net)
                if driver is None:
                    break
                _, driver_cell, driver_pins = flat.leaves[driver[0]]
                if driver_cell in library.gates:
                    gate = driver_pins
                    break
                source = library.follower_input(driver_cell)
                if source is None:
                    break
                net = flat.find(driver_pins[source])
            try:
                opened &= gate is not None and not link_inverts(flat, library, drivers, port, gate['SE'])
            except ValueError:
                opened = False
    return count, opened


#------------------------------------------------------------------------------
# Shift constraints
#------------------------------------------------------------------------------

def shift_constraints(path):
    """Clocks with their periods in ps, and the ports held by case analysis."""
    with open(path) as channel:
        text = channel.read()
    values = dict(re.findall(r'^\s*set\s+(\w+)\s+([-\d.]+)\s*$', text, re.M))

    def number(token):
        return float(values[token[1:]]) if token.startswith('$') else float(token)

    clocks = {}
    for name, period, port in re.findall(
            r'^\s*create_clock\s+-name\s+(\S+)\s+-period\s+(\S+)\s+\[get_ports\s+(\S+)\]', text, re.M):
        clocks[name] = (port, number(period))
    held = {}
    for value, ports in re.findall(r'^\s*set_case_analysis\s+(\S+)\s+\[get_ports\s+(\{[^}]*\}|\S+)\]', text, re.M):
        for port in ports.strip('{}').split():
            held[port] = value
    if not clocks:
        raise ValueError(f'{path}: no create_clock')
    if 'scan_en' not in held:
        raise ValueError(f'{path}: no case analysis on scan_en')
    return clocks, held


#------------------------------------------------------------------------------
# Description
#------------------------------------------------------------------------------

def group(number):
    return f'{number:,}'


def order_text(chain, level):
    parts = []
    for owner, count in chain['segments']:
        if owner is None:
            parts.append(f'{level} {group(count)} flops')
        else:
            index = re.fullmatch(r'u_lane(\d+)', owner)
            label = f'lane {index.group(1)} ({owner})' if index else owner
            parts.append(f'{label} {group(count)} flops')
    return ', '.join(parts)


def table(headers, rows):
    widths = [max(len(str(item)) for item in column) for column in zip(headers, *rows)]
    lines = ['  '.join(str(item).ljust(width) for item, width in zip(headers, widths)).rstrip(),
             '  '.join('-' * width for width in widths)]
    lines += ['  '.join(str(item).ljust(width) for item, width in zip(row, widths)).rstrip() for row in rows]
    return lines


def paragraph(*sentences):
    return textwrap.wrap(' '.join(sentences), width=88)


def chain_rows(chains, level, with_order):
    rows = []
    for chain in chains:
        row = [chain['index'], chain['in'], chain['out'], chain['clock'], group(len(chain['flops'])),
               group(chain['inversions']), 'inverted' if chain['polarity'] else 'true']
        if with_order:
            row.append(order_text(chain, level))
        rows.append(row)
    return rows


def write_description(path, top, lane, clocks, held, memories):
    chains = top['chains']
    total = sum(len(chain['flops']) for chain in chains)
    lane_total = sum(len(chain['flops']) for chain in lane['chains'])
    blocks = sorted({owner for chain in chains for owner, _ in chain['segments'] if owner})
    edges = sorted({chain['edge'] for chain in chains + lane['chains']})
    periods = sorted({period for _, period in clocks.values()})
    longest = max(({'flops': len(chain['flops']), 'index': chain['index']} for chain in chains),
                  key=lambda item: item['flops'])
    select = 'high' if top['select'] else 'low'
    enable = top['enable']
    gates_true = enable.get(('gates', 'true'), 0)
    gates_all = sum(count for (kind, _), count in enable.items() if kind == 'gates')
    flops_true = enable.get(('flops', 'true'), 0)
    lane_gates = sum(count for (kind, _), count in lane['enable'].items() if kind == 'gates')

    shift_clocks = ' and '.join(f'{name} (port {port})' for name, (port, _) in sorted(clocks.items()))
    period_text = ', '.join(f'{period / 1000:.1f} ns ({1e6 / period:.0f} MHz)' for period in periods)
    held_rows = [[port, value, 'scan shift' if port == 'scan_en' else 'reset inactive']
                 for port, value in sorted(held.items(), key=lambda item: (item[0] != 'scan_en', item[0]))]

    inverting = ('Every flop is an ASAP7 scan flop with only a QN output, so each flop inverts the bit that '
                 'it passes on.') if top['flop_inverts'] else 'No flop inverts the bit that it passes on.'
    lines = [
        'Crewkerne-RAST scan chains',
        '==========================',
        '',
        *paragraph(f'The top (rast_top) has {len(chains)} scan chains through {group(total)} flops, the lanes\' '
                   f'flops included. Each of the {len(blocks)} lanes ({blocks[0]} to {blocks[-1]}) holds one chain '
                   f'of its own of {group(lane_total)} flops, which is a segment of one top chain. The chains were '
                   'traced in the final netlists of both levels.', inverting),
        '',
        '',
        '1 Shift set-up',
        '--------------',
        '',
        'The shift uses the settings below, which the shift-mode constraints of the top assume.',
        '',
        *table(['Setting', 'Value'], [
            ['Shift clocks', f'{shift_clocks}, pulsed together'],
            ['Shift period', period_text],
            ['Shift edge', f'{" and ".join(edges)} edge of each clock'],
            ['Full load', f'{group(longest["flops"])} shift cycles (chain {longest["index"]}), '
                          f'{longest["flops"] * periods[-1] / 1e6:.2f} us'],
            ['scan_en', f'active {select}: 1 makes every flop load SI and opens every clock gate'],
            ['Test-mode pin', ', '.join(top['test_ports']) or 'none'],
        ]),
        '',
        'The ports below are held at these values for the whole shift.',
        '',
        *table(['Port', 'Value', 'Reason'], held_rows),
        '',
        *paragraph(f'scan_en reaches the SE pin of {group(flops_true)} of {group(total)} flops and of '
                   f'{gates_true} of {gates_all} clock gates through buffers alone, none inverting (the lanes '
                   f'hold {lane_gates} gates each).',
                   *([f'The {memories[0]} SRAMs are on no chain. Their clock gates '
                      f'{"are open" if memories[1] else "are not all open"} while scan_en is 1, so the SRAMs '
                      'are clocked in every shift cycle and their contents can change during a shift.']
                     if memories[0] else [])),
        '',
        '',
        '2 Chains of rast_top',
        '--------------------',
        '',
        *paragraph('Chain k runs from scan_in[k] to scan_out[k]. Flops counts the chain\'s flops, and Inversions '
                   'counts the flops and any inverting link between them (a link of two inverters counts as '
                   'none). Polarity gives the bit at scan_out against the bit that entered scan_in as many shift '
                   'cycles earlier as the chain has flops, so inverted means its complement. Order lists the '
                   'chain from scan_in to scan_out by level.'),
        '',
        *table(['Chain', 'Scan in', 'Scan out', 'Clock', 'Flops', 'Inversions', 'Polarity', 'Order'],
               chain_rows(chains, 'top', True)),
        '',
        f'Total: {group(total)} flops in {len(chains)} chains.',
        '',
        '',
        '3 Chain of rast_lane',
        '--------------------',
        '',
        *paragraph('The lane\'s own chain is given below. Each lane segment of the top\'s chains holds it in the '
                   'same order.'),
        '',
        *table(['Chain', 'Scan in', 'Scan out', 'Clock', 'Flops', 'Inversions', 'Polarity'],
               chain_rows(lane['chains'], 'lane', False)),
        '',
        '',
        '4 Flop list',
        '-----------',
        '',
        *paragraph(f'{FLOP_LIST} lists every flop of the top\'s chains in shift order, one row each, with the '
                   'columns below.'),
        '',
        *table(['Column', 'Content'], [
            ['chain', 'chain index'],
            ['position', '1 for the flop that loads from scan_in, up to the chain length at scan_out'],
            ['instance', 'instance path, lanes as u_laneN/ followed by the name in rast_lane.v'],
            ['cell', 'library cell'],
            ['inverted', '1 where the flop loads the complement of the bit that entered scan_in'],
        ]),
        '',
    ]
    with open(path, 'w') as channel:
        channel.write('\n'.join(lines))


def write_flop_list(path, chains):
    with open(path, 'w', newline='') as channel:
        writer = csv.writer(channel)
        writer.writerow(['chain', 'position', 'instance', 'cell', 'inverted'])
        for chain in chains:
            for position, (name, cell, inverted) in enumerate(chain['flops'], start=1):
                writer.writerow([chain['index'], position, name, cell, inverted])


#------------------------------------------------------------------------------
# Main
#------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description='Describe the scan chains of the top and its lanes')
    parser.add_argument('--netlist', required=True, help='the top netlist')
    parser.add_argument('--block', required=True, help='the lane netlist')
    parser.add_argument('--shift-sdc', required=True, help='shift-mode constraints of the top')
    parser.add_argument('--memory', default='fakeregfile_128x64', help='SRAM cell')
    parser.add_argument('--out', required=True, help='folder of the description and the flop list')
    options = parser.parse_args()

    try:
        for path in (options.netlist, options.block, options.shift_sdc):
            if not os.path.isfile(path):
                raise ValueError(f'missing {path}')
        liberty = default_libraries()
        library = read_library(liberty)
        lane = read_chains([options.block], library, liberty)
        top = read_chains([options.netlist, options.block], library, liberty)
        clocks, held = shift_constraints(options.shift_sdc)

        # Each lane segment must be the lane's own chain, whole and in order.
        lane_order = [[name for name, _, _ in chain['flops']] for chain in lane['chains']]
        for chain in top['chains']:
            for owner in {owner for owner, _ in chain['segments'] if owner}:
                names = [name.split('/', 1)[1] for name, _, _ in chain['flops'] if name.startswith(owner + '/')]
                if names not in lane_order:
                    raise ValueError(f'{owner} on chain {chain["index"]} is not the lane\'s own chain in order')

        for chain in top['chains']:
            if chain['clock'] not in clocks:
                raise ValueError(f'chain {chain["index"]} shifts on {chain["clock"]}, which the shift mode does not clock')
        if top['select'] != int(float(held['scan_en'])):
            raise ValueError(f'the constraints hold scan_en at {held["scan_en"]}, which does not select SI')
        for level in (top, lane):
            stray = {key: count for key, count in level['enable'].items() if key[1] != 'true'}
            if stray:
                raise ValueError(f'scan enable pins that scan_en does not reach through buffers: {stray}')
        memories = memory_clocks(top['flat'], library, top['drivers'], options.memory)

        os.makedirs(options.out, exist_ok=True)
        write_description(os.path.join(options.out, DESCRIPTION), top, lane, clocks, held, memories)
        write_flop_list(os.path.join(options.out, FLOP_LIST), top['chains'])
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f'scan_chains: cannot describe the chains: {error}')
        return 1

    for chain in top['chains']:
        print(f'scan_chains: chain {chain["index"]}  {len(chain["flops"]):>6} flops  {chain["clock"]:<5}'
              f'  {order_text(chain, "top")}')
    print(f'scan_chains: wrote {DESCRIPTION} and {FLOP_LIST} in {options.out}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
