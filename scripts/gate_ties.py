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
# cell, and fails if there is one. With --probe, it writes a bad copy of
# each netlist (its first gate's SE held at 1'b1, and its second gate's ENA
# driven by a tie-high cell's net where the netlist has one) and must find
# both pins in each.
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


def read(path):
    """(ICG instances with their ENA and SE nets, tie-driven nets)"""
    with open(path) as channel:
        text = channel.read()
    gates = []
    tied = {}
    for cell, name, body in INSTANCE.findall(text):
        pins = dict(CONNECTION.findall(body))
        if cell.startswith('ICGx'):
            if 'ENA' not in pins or 'SE' not in pins:
                raise ValueError(f'{path}: {name} ({cell}) without ENA or SE')
            gates.append((name, cell, pins['ENA'], pins['SE']))
        elif TIE_CELL.match(cell):
            for pin in TIE_PINS:
                if pins.get(pin):
                    tied[pins[pin]] = f'{cell} {name}'
    return gates, tied


def held_pins(path):
    """(clock gates, [lines of pins held at a constant]) of one netlist"""
    gates, tied = read(path)
    if not gates:
        raise ValueError(f'no ICG instance in {path}')
    found = []
    for name, cell, enable, test in gates:
        for pin, net in (('ENA', enable), ('SE', test)):
            if CONSTANT.match(net) or net in tied:
                found.append(f'  {name} ({cell}) {pin} held by {tied.get(net, net)}')
    return gates, found


def spoiled(path, folder):
    """A copy of the netlist with two gate pins held, and the number held"""
    with open(path) as channel:
        text = channel.read()
    gates, tied = read(path)
    if len(gates) < 2:
        raise ValueError(f'{path}: fewer than two clock gates to spoil')
    high = [net for net, driver in tied.items() if driver.startswith('TIEHI')]
    edits = [(gates[0][0], 'SE', "1'b1"), (gates[1][0], 'ENA', high[0] + ' ' if high else "1'b1")]
    for name, pin, net in edits:
        start = text.index(name + ' ')
        end = text.index(';', start)
        body, count = re.subn(rf'\.{pin}\s*\([^()]*\)', lambda _: f'.{pin}({net})', text[start:end], count=1)
        if count != 1:
            raise ValueError(f'{path}: no {pin} on {name}')
        text = text[:start] + body + text[end:]
    bad = os.path.join(folder, os.path.basename(path))
    with open(bad, 'w') as channel:
        channel.write(text)
    return bad, len(edits)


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
                gates, found = held_pins(bad)
            except (OSError, ValueError) as error:
                print(f'gate_ties: FAIL, cannot run the probe: {error}')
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
            gates, found = held_pins(path)
        except (OSError, ValueError) as error:
            print(f'gate_ties: FAIL, cannot run: {error}')
            return 2
        print(f'{path}: {len(gates)} clock gates, {len(found)} pins held at a constant')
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
