#!/usr/bin/env python3
#==============================================================================
# check_scan.py
# Scan description against a simulated shift
#==============================================================================

import argparse
import csv
import os
import re
import sys

# A chain's length is taken as measured only when this many samples after
# the first known one follow the pattern.
MIN_SAMPLES = 32

ROW = re.compile(r'^(\d+)\s+(scan_in(?:\[\d+\])?)\s+(scan_out(?:\[\d+\])?)\s+(\w+)\s+([\d,]+)\s+([\d,]+)'
                 r'\s+(inverted|true)(?:\s+(\S.*))?$')
SEGMENT = re.compile(r'^(top|lane \d+ \((u_lane\d+)\)) ([\d,]+) flops$')


class Unreadable(Exception):
    pass


def number(text):
    return int(text.replace(',', ''))


#------------------------------------------------------------------------------
# Description and flop list
#------------------------------------------------------------------------------

def read_description(path):
    """Chain rows of each level, and the scan enable polarity."""
    levels = {}
    level = None
    enable = None
    with open(path) as channel:
        for line in channel:
            line = line.rstrip('\n')
            heading = re.fullmatch(r'\d+ Chains? of (\w+)', line)
            if heading:
                level = heading.group(1)
                levels[level] = []
                continue
            setting = re.match(r'^scan_en\s+active (high|low)\b', line)
            if setting:
                enable = setting.group(1)
            row = ROW.match(line)
            if row and level is not None:
                index, scan_in, scan_out, clock, flops, inversions, polarity, order = row.groups()
                levels[level].append({
                    'index': int(index), 'in': scan_in, 'out': scan_out, 'clock': clock,
                    'flops': number(flops), 'inversions': number(inversions),
                    'polarity': int(polarity == 'inverted'), 'order': order,
                })
            elif re.match(r'^\d+\s+scan_in', line):
                raise Unreadable(f'{path}: chain row not read: {line}')
    for name in ('rast_top', 'rast_lane'):
        if not levels.get(name):
            raise Unreadable(f'{path}: no chains of {name}')
    if enable is None:
        raise Unreadable(f'{path}: no scan_en polarity')
    return levels, enable


def read_flop_list(path):
    chains = {}
    with open(path, newline='') as channel:
        reader = csv.reader(channel)
        if next(reader, None) != ['chain', 'position', 'instance', 'cell', 'inverted']:
            raise Unreadable(f'{path}: unexpected header')
        for line, row in enumerate(reader, start=2):
            if len(row) != 5 or not row[0].isdigit() or not row[1].isdigit() or row[4] not in ('0', '1'):
                raise Unreadable(f'{path}: line {line} not read')
            chains.setdefault(int(row[0]), []).append((int(row[1]), row[2], row[3]))
    if not chains:
        raise Unreadable(f'{path}: no flops')
    return chains


def order_of(flops):
    """Segments of a flop list in the form of the description's order column."""
    runs = []
    for _, name, _ in flops:
        head = name.split('/', 1)[0]
        owner = head if re.fullmatch(r'u_lane\d+', head) and '/' in name else None
        if runs and runs[-1][0] == owner:
            runs[-1][1] += 1
        else:
            runs.append([owner, 1])
    return ', '.join(f'top {count:,} flops' if owner is None else
                     f'lane {owner[len("u_lane"):]} ({owner}) {count:,} flops' for owner, count in runs)


#------------------------------------------------------------------------------
# Simulated shift
#------------------------------------------------------------------------------

def read_shift(folder):
    """Length and polarity of each chain as the simulated shift shows them, by scan input."""
    paths = {name: os.path.join(folder, name) for name in ('bench.sv', 'pattern.txt', 'samples.txt', 'sim.log')}
    for path in paths.values():
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            raise Unreadable(f'missing or empty {path}')
    with open(paths['sim.log']) as channel:
        if 'SCAN SHIFT DONE' not in channel.read():
            raise Unreadable(f'{paths["sim.log"]}: the shift did not finish')
    with open(paths['bench.sv']) as channel:
        bench = channel.read()
    inputs = {int(bit): port for port, bit in re.findall(r'^\s*(scan_in(?:\[\d+\])?) = pattern\[cycle\]\[(\d+)\];',
                                                          bench, re.M)}
    outputs = {int(bit): port for bit, port in re.findall(r'^\s*sample\[(\d+)\] = (scan_out(?:\[\d+\])?);',
                                                           bench, re.M)}
    shifting = re.search(r"^\s*scan_en = 1'b1;\s*$", bench, re.M) is not None
    if not inputs or set(inputs) != set(outputs):
        raise Unreadable(f'{paths["bench.sv"]}: scan ports not read')
    with open(paths['pattern.txt']) as channel:
        pattern = [line.strip() for line in channel if line.strip()]
    with open(paths['samples.txt']) as channel:
        samples = [line.strip() for line in channel if line.strip()]
    width = len(inputs)
    if any(len(line) != width for line in pattern + samples) or len(samples) > len(pattern):
        raise Unreadable(f'{folder}: pattern and samples are not {width} bits a cycle')

    chains = {}
    for bit in sorted(inputs):
        applied = [line[width - 1 - bit] for line in pattern]
        seen = [line[width - 1 - bit] for line in samples]
        chains[inputs[bit]] = measure(applied, seen) + (outputs[bit],)
    return chains, shifting


def measure(applied, seen):
    """The shift after which every sample repeats the applied bit, as (length, inverted)."""
    known = [index for index, value in enumerate(seen) if value in '01']
    if not known:
        return None, None
    for delay in range(known[0], len(seen) - MIN_SAMPLES):
        if any(value not in '01' for value in seen[delay:]):
            continue
        inverted = int(seen[delay] != applied[0])
        if all((seen[cycle] != applied[cycle - delay]) == inverted for cycle in range(delay, len(seen))):
            return delay + 1, inverted
    return None, None


#------------------------------------------------------------------------------
# Comparison
#------------------------------------------------------------------------------

def compare(level, described, shift, flop_list, findings):
    rows = []
    measured = dict(shift)
    for chain in described:
        name = f'{level} chain {chain["index"]}'
        problems = []
        length, inverted, scan_out = measured.pop(chain['in'], (None, None, None))
        if scan_out is None:
            problems.append(f'{chain["in"]} is no scan input of the simulated netlist')
        else:
            if chain['out'] != scan_out:
                problems.append(f'scan out {chain["out"]}, the shift pairs {chain["in"]} with {scan_out}')
            if length is None:
                problems.append('the shift shows no length')
            elif chain['flops'] != length:
                problems.append(f'length {chain["flops"]:,}, the shift measures {length:,}')
            if inverted is not None and chain['polarity'] != inverted:
                problems.append(f'polarity {"inverted" if chain["polarity"] else "true"}, the shift shows '
                                f'{"inverted" if inverted else "true"}')
            if inverted is not None and chain['inversions'] % 2 != inverted:
                problems.append(f'{chain["inversions"]:,} inversions against the measured polarity')

        listed = '-'
        if flop_list is not None:
            flops = sorted(flop_list.pop(chain['index'], []))
            listed = f'{len(flops):,}'
            if [position for position, _, _ in flops] != list(range(1, chain['flops'] + 1)):
                problems.append(f'the flop list holds {len(flops):,} positions, not 1 to {chain["flops"]:,}')
            if chain['order'] != order_of(flops):
                problems.append(f'order "{chain["order"]}", the flop list gives "{order_of(flops)}"')
        for problem in problems:
            findings.append(f'{name}: {problem}')
        rows.append([level, chain['index'], f'{chain["in"]} to {chain["out"]}', f'{chain["flops"]:,}',
                     f'{length:,}' if length else '-', 'inverted' if chain['polarity'] else 'true',
                     '-' if inverted is None else 'inverted' if inverted else 'true', listed,
                     'FAIL' if problems else 'pass'])
    for scan_in in sorted(measured):
        findings.append(f'{level}: the simulated netlist has a chain from {scan_in} that the description lacks')
    return rows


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
    parser = argparse.ArgumentParser(description='Compare the scan description with a simulated shift')
    parser.add_argument('--description', required=True, help='scan chain description')
    parser.add_argument('--flops', required=True, help='flop list of the top\'s chains')
    parser.add_argument('--shift', required=True, help='folder of the top\'s simulated shift')
    parser.add_argument('--lane-shift', required=True, help='folder of the lane\'s simulated shift')
    parser.add_argument('--report', required=True, help='report to write')
    options = parser.parse_args()

    findings = []
    try:
        for path in (options.description, options.flops):
            if not os.path.isfile(path) or os.path.getsize(path) == 0:
                raise Unreadable(f'missing or empty {path}')
        described, enable = read_description(options.description)
        flop_list = read_flop_list(options.flops)
        top_shift, top_shifting = read_shift(options.shift)
        lane_shift, lane_shifting = read_shift(options.lane_shift)
        rows = compare('rast_top', described['rast_top'], top_shift, flop_list, findings)
        rows += compare('rast_lane', described['rast_lane'], lane_shift, None, findings)
    except (Unreadable, OSError, ValueError, IndexError, KeyError) as error:
        verdict = f'check_scan: FAIL, cannot run: {error}'
        write_report(options.report, [verdict, ''])
        print(verdict)
        return 2

    for index in sorted(flop_list):
        findings.append(f'rast_top: the flop list has chain {index}, which the description lacks')
    shifted_high = top_shifting and lane_shifting
    if (enable == 'high') != shifted_high:
        findings.append(f'scan_en active {enable}, but the shift ran with scan_en '
                        f'{"1" if shifted_high else "not held at 1"}')

    verdict = f'check_scan: FAIL, {len(findings)} finding{"s" * (len(findings) > 1)}' if findings else \
        f'check_scan: PASS, {len(rows)} chains as the simulated shift measures them'
    lines = ['Scan description check', '======================', '',
             *table(['Level', 'Chain', 'Ports', 'Flops', 'Flops shifted', 'Polarity', 'Polarity shifted',
                     'Flops listed', 'Result'], rows), '',
             f'scan_en: described active {enable}, shifted with scan_en at {"1" if shifted_high else "other"}', '']
    lines += [f'finding: {text}' for text in findings]
    lines += [verdict, '']
    write_report(options.report, lines)

    for text in findings:
        print(f'check_scan: {text}')
    print(verdict)
    return 1 if findings else 0


if __name__ == '__main__':
    sys.exit(main())
