#!/usr/bin/env python3
#==============================================================================
# gate_ties.py
# Clock gates whose enable or test enable is held at a constant
#==============================================================================
#
# The layout tool's timer passes no rising edge through an ICG cell whose ENA
# or SE is held at 1, so the registers behind it go untimed in the flow,
# while sign-off times them. This lists, for each gate-level netlist given,
# every ICG instance whose ENA or SE net is a constant or is driven by a tie
# cell, directly or through buffers, inverters and delay cells, and fails if
# there is one. It also counts where each pin's signal comes from. With --probe, it writes a bad copy of
# each netlist (its first gate's SE held at 1'b1, its second gate's ENA
# driven by a tie-high cell's net where the netlist has one, and its third
# gate's ENA behind a buffer whose input is held at 1'b1) and must find the
# three pins in each.
#
# Usage: gate_ties.py [--probe FOLDER] NETLIST [NETLIST ...]

import argparse
import os
import re
import sys

INSTANCE = re.compile(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;', re.M | re.S)
CONNECTION = re.compile(r'\.(\w+)\s*\(\s*([^()]*?)\s*\)')
CONSTANT = re.compile(r"^1'b[01]$")
TIE_CELL = re.compile(r'^TIE(HI|LO)x\d+_ASAP7')
TIE_PINS = ('H', 'L')
# Cells passed on the way back from a gate pin, with their input pin
PASSING = re.compile(r'^(BUF|INV|HB)\w*_ASAP7')
OUTPUT_PINS = ('Y', 'QN', 'Q', 'GCLK', 'CON', 'SN')


def read(path):
    """(ICG instances with their ENA and SE nets, the driver of each net)"""
    with open(path) as channel:
        text = channel.read()
    gates = []
    drivers = {}
    for cell, name, body in INSTANCE.findall(text):
        pins = dict(CONNECTION.findall(body))
        if cell.startswith('ICGx'):
            if 'ENA' not in pins or 'SE' not in pins:
                raise ValueError(f'{path}: {name} ({cell}) without ENA or SE')
            gates.append((name, cell, pins['ENA'], pins['SE'], pins.get('CLK')))
        for pin in (TIE_PINS if TIE_CELL.match(cell) else OUTPUT_PINS):
            if pins.get(pin):
                drivers[pins[pin]] = (cell, name, pins)
    return gates, drivers


def source(net, drivers):
    """What drives a net, back through buffers, inverters and delay cells:
    (kind, text), kind one of constant, tie, cell, other"""
    for _ in range(64):
        if CONSTANT.match(net):
            return 'constant', net
        if net not in drivers:
            return 'other', 'a port, a lane output or no driver'
        cell, name, pins = drivers[net]
        if TIE_CELL.match(cell):
            return 'tie', f'{cell} {name}'
        if not PASSING.match(cell) or 'A' not in pins:
            return 'cell', re.sub(r'x\w*$', '', cell)
        net = pins['A']
    return 'other', 'a chain of more than 64 buffers'


def spare(clock, drivers):
    return clock in drivers and TIE_CELL.match(drivers[clock][0]) is not None


def held_pins(path):
    """(clock gates, [lines of pins held at a constant], {pin and source: count})"""
    gates, drivers = read(path)
    if not gates:
        raise ValueError(f'no ICG instance in {path}')
    found = []
    sources = {}
    for name, cell, enable, test, clock in gates:

        # A spare gate has its clock pin on a tie cell, and gates nothing
        if spare(clock, drivers):
            sources['spare gates, clock tied'] = sources.get('spare gates, clock tied', 0) + 1
            continue
        for pin, net in (('ENA', enable), ('SE', test)):
            kind, text = source(net, drivers)
            if kind in ('constant', 'tie'):
                found.append(f'  {name} ({cell}) {pin} held by {text}')
            key = f'{pin} from {text if kind in ("cell", "other") else kind}'
            sources[key] = sources.get(key, 0) + 1
    return gates, found, sources


def connect(text, cell, name, pin, net):
    """The text with one pin of one instance joined to another net"""
    found = re.search(rf'^\s*{re.escape(cell)}\s+{re.escape(name)}\s*\(', text, re.M)
    if not found:
        raise ValueError(f'no instance {name}')
    end = text.index(';', found.end())
    body, count = re.subn(rf'\.{pin}\s*\([^()]*\)', lambda _: f'.{pin}({net})', text[found.end():end], count=1)
    if count != 1:
        raise ValueError(f'no {pin} on {name}')
    return text[:found.end()] + body + text[end:]


def spoiled(path, folder):
    """A copy of the netlist with three gate pins held, and the number held:
    one SE at 1'b1, one ENA on a tie-high cell's net (1'b1 where the netlist
    has none), and one ENA behind a buffer whose input is held at 1'b1"""
    with open(path) as channel:
        text = channel.read()
    gates, drivers = read(path)
    gates = [gate for gate in gates if not spare(gate[4], drivers)]
    cells = {name: cell for name, cell, _, _, _ in gates}
    if len(gates) < 3:
        raise ValueError(f'{path}: fewer than three clock gates to spoil')
    high = [net for net, driver in drivers.items() if driver[0].startswith('TIEHI')]
    buffers = [(cell, name, pins['Y']) for net, (cell, name, pins) in drivers.items()
               if cell.startswith('BUF') and 'A' in pins and 'Y' in pins]
    if not buffers:
        raise ValueError(f'{path}: no buffer to spoil')
    cell, name, output = buffers[0]
    text = connect(text, cell, name, 'A', "1'b1")
    for gate, pin, net in ((gates[0][0], 'SE', "1'b1"), (gates[1][0], 'ENA', high[0] + ' ' if high else "1'b1"),
                           (gates[2][0], 'ENA', output + (' ' if output.startswith('\\') else ''))):
        text = connect(text, cells[gate], gate, pin, net)
    bad = os.path.join(folder, os.path.basename(path))
    with open(bad, 'w') as channel:
        channel.write(text)
    return bad, 3


def main():
    parser = argparse.ArgumentParser(description='Clock gates whose ENA or SE is held at a constant')
    parser.add_argument('--probe', metavar='FOLDER')
    parser.add_argument('netlists', nargs='+')
    options = parser.parse_args()

    if options.probe:
        os.makedirs(options.probe, exist_ok=True)
        missed = 0
        for path in options.netlists:
            try:
                bad, spoilt = spoiled(path, options.probe)
                gates, found, _ = held_pins(bad)
            except (OSError, ValueError) as error:
                print(f'gate_ties: FAIL, cannot run the probe on {path}: {error}')
                return 2
            print(f'{bad}: {len(gates)} clock gates, {len(found)} pins held at a constant, {spoilt} spoilt')
            print('\n'.join(found))
            missed += len(found) != spoilt
        if missed:
            print(f'gate_ties: probe FAIL, {missed} bad netlists not found as spoilt')
            return 1
        print('gate_ties: probe PASS, every held pin of the bad netlists found')
        return 0

    held = 0
    for path in options.netlists:
        try:
            gates, found, sources = held_pins(path)
        except (OSError, ValueError) as error:
            print(f'gate_ties: FAIL, cannot run: {error}')
            return 2
        print(f'{path}: {len(gates)} clock gates, {len(found)} pins held at a constant')
        for key in sorted(sources):
            print(f'  {key}: {sources[key]}')
        if found:
            print('\n'.join(found))
        held += len(found)
    if held:
        print(f'gate_ties: FAIL, {held} enable pins held at a constant')
        return 1
    print('gate_ties: PASS, no clock gate has ENA or SE held at a constant')
    return 0


if __name__ == '__main__':
    sys.exit(main())
