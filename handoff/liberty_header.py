#!/usr/bin/env python3
#==============================================================================
# liberty_header.py
# Headers and lane power of the hand-off Liberty files
#==============================================================================

import argparse
import json
import os
import re
import sys
import textwrap

from liberty_text import LibertyError, parse, pin_groups, the_cell

CORE_PERIOD_PS = 888.9

# Kit corners by their PVT, as the kit's libraries state them
CORNERS = {
    'ss': 'SS (0.63 V, 100 C)',
    'tt': 'TT (0.70 V, 25 C)',
    'ff': 'FF (0.77 V, 0 C)',
}

# The session's design total must match the own power check's within this
# share. The activity file predates the top's last hold and slew buffers,
# which keep the default activity.
DESIGN_TOTAL_PCT = 0.5

TOP_TEXT = """\
{library}: timing model of the Crewkerne-RAST top level (rast_top) at the
kit's {pvt} corner, LVT and SLVT cells. The SRAMs (fakeregfile_128x64) are
timed from their typical view, the only one they have.

It was written from the top's final routed database with the parasitics
extracted from it, each of the eight lanes by its own {upper} view. The
constraints are the committed functional ones, with clocks propagated, port
budgets counted from the mean clock arrival at the port registers, and
derates of 5% early and late on cells and wires and of 10% on the SRAMs' own
delays. Scan enable is left free, so the scan arcs are kept and the model
serves the shift mode too. Each arc is the worse of the two modes, and a
case on scan_en outside selects nothing inside.

The arcs hold neither derate nor clock uncertainty. The standalone
constraints apply 5% early and late to every cell, this one included, and
their clock uncertainty, as they do for the database. At 5 fF on every
output and without input drivers, each port's worst setup and hold slack in
a wrapper agrees with the database within 1 ps at SS and FF, the reset
inputs below excepted.

Left out:
- the input driver, which the arcs leave at an ideal edge. A driver at the
  chip level sees each pin's capacitance as one lumped load, which on the
  clock pins reads a few ps slower than the routed net behind them.
- crosstalk, and on-chip variation beyond the derates.
- accurate SRAM timing. The SRAMs have a typical view only, so their own
  delays inside the top are estimates, derated by 10%. No port's worst path
  passes through an SRAM.
- power.
- the crossings between pclk and clk, which the constraints bound with a max
  delay. The model has no arcs for them.
- the max delay on rst_n and presetn. The constraints bound their wires to
  the first synchronizer stage without clock latency, but the model's setup
  arcs count from the clock pin, so they read optimistic by that stage's
  clock insertion delay, some hundreds of ps. These two pins must be timed
  from the constraints on the database.
"""

LANE_TEXT = """\
{library}: timing view of the Crewkerne-RAST lane (rast_lane) at the kit's
{pvt} corner, LVT and SLVT cells. The lane holds no SRAM.

It was written from the lane's final routed database with parasitics
extracted from its wires. The constraints are the lane's committed
functional ones without their input drivers, clocks propagated, with scan
enable left free, so the scan arcs are kept for the top's shift mode. Each
arc is the worse of the two modes, and a case on scan_en at the top selects
nothing inside.

The arcs hold neither derate nor clock uncertainty. The top's constraints
apply 5% early and late to every cell, each lane included, and their clock
uncertainty. {use}

Left out:
- the input driver, which the arcs leave at an ideal edge.
- crosstalk, and on-chip variation beyond the derates.
- {power_item}
{power_paragraph}"""

TIMING_USE = ('This is the view that the top was laid out and timed with. Timed this way, every pin of every '
              'lane agrees with flat timing of both final netlists within 1 ps.')
POWER_USE = 'This view serves power analysis. Its arcs were not compared with flat timing.'

LANE_POWER = (
    'Power: cell_leakage_power and an internal_power on clk were added to the written view. Together they give '
    'the lane\'s power at TT on the bench\'s sustained workload ({window}), {total_mw:.3f} mW a lane, of which '
    '{leakage_mw:.4f} mW is leakage. This is the mean of the eight lanes ({low_mw:.3f} to {high_mw:.3f} mW), from '
    'the gate-level activity of the own power check on both final netlists with every lane\'s parasitics. The '
    'internal power is the energy of each clock edge ({energy_fj:.2f} fJ) that gives the rest at the {period} ps '
    'core clock. It is an average at the workload\'s activity. It scales with the clock frequency alone, and a '
    'lane that is idle or lightly loaded draws less.')


def wrapped(text):
    """Paragraphs and list items filled to 76 columns"""
    blocks = []
    for block in re.split(r'\n(?=- )|\n\n', text.strip('\n')):
        if block.startswith('- '):
            blocks.append(textwrap.fill(' '.join(block.split()), 76, subsequent_indent='  '))
        elif block.endswith(':'):
            blocks.append('\n' + block)
        else:
            blocks.append('\n' + textwrap.fill(' '.join(block.split()), 76))
    return '\n'.join(blocks).lstrip('\n') + '\n'


def comment(text):
    lines = ['/*']
    for line in text.rstrip('\n').split('\n'):
        lines.append(f' * {line}'.rstrip())
    lines.append(' */')
    return '\n'.join(lines) + '\n'


def with_header(text, header):
    """The text with the header ahead of its library group"""
    start = re.search(r'(?m)^library\s*\(', text)
    if not start:
        raise LibertyError('no library group')
    if re.search(r'/\*\s*\n\s*\*', text[:start.start()]):
        raise LibertyError('the file has a header already')
    return text[:start.start()] + comment(header) + text[start.start():]


def indent_of(text, position):
    line_start = text.rfind('\n', 0, position) + 1
    return re.match(r'[ \t]*', text[line_start:]).group(0)


def add_power(text, leakage_pw, energy_fj):
    """The lane view with its leakage and the clock pin's internal power"""
    library = parse(text)
    units = {name: library.attribute(text, name) for name in ('leakage_power_unit', 'voltage_unit', 'time_unit')}
    capacitance = re.search(r'(?m)^\s*capacitive_load_unit\s*\(\s*1\s*,\s*(\w+)\s*\)\s*;', text)
    if units != {'leakage_power_unit': '1pW', 'voltage_unit': '1V', 'time_unit': '1ps'} or \
            not capacitance or capacitance.group(1).lower() != 'ff':
        raise LibertyError(f'units other than pW, V, ps and fF: {units}')
    cell = the_cell(library, 'rast_lane')
    if cell.attribute(text, 'cell_leakage_power') is not None:
        raise LibertyError('the cell has a leakage power already')
    clock = pin_groups(cell).get('clk')
    if clock is None or clock.find('internal_power'):
        raise LibertyError('no clock pin, or one with internal power already')

    # The clock pin lies after the cell's opening, so it is edited first and
    # the opening keeps its offset.
    inner = indent_of(text, clock.start) + '  '
    table = ''.join(f'{inner}  {edge}_power(scalar) {{\n{inner}    values("{energy_fj:.4f}");\n{inner}  }}\n'
                    for edge in ('rise', 'fall'))
    insert = clock.end - 1
    line_start = text.rfind('\n', 0, insert) + 1
    text = text[:line_start] + f'{inner}internal_power() {{\n{table}{inner}}}\n' + text[line_start:]

    inner = indent_of(text, cell.start) + '  '
    text = text[:cell.body_start] + f'\n{inner}cell_leakage_power : {leakage_pw:.1f};' + text[cell.body_start:]
    parse(text)
    return text


def workload_window(log_path):
    with open(log_path) as channel:
        text = channel.read()
    edges = [re.search(rf'^FIGURE workload_{edge}_ns ([\d.]+)$', text, re.M) for edge in ('start', 'end')]
    if None in edges:
        raise ValueError(f'no workload window in {log_path}')
    begin, end = (float(edge.group(1)) for edge in edges)
    return f'{end - begin:.1f} ns from {begin:.1f} ns'


def lane_figures(lane_power, power_check):
    with open(lane_power) as channel:
        found = json.load(channel)
    with open(power_check) as channel:
        check_total_w = json.load(channel)['Total']['total']
    lanes = found['lanes']
    if len(lanes) != 8:
        raise ValueError(f'{len(lanes)} lanes in {lane_power}, not 8')
    share = 100.0 * (found['design_total_w'] - check_total_w) / check_total_w
    print(f'liberty_header: design total {found["design_total_w"] * 1e3:.3f} mW against the power check\'s '
          f'{check_total_w * 1e3:.3f} mW ({share:+.3f}%), {found["unannotated_pins"]} pins without activity')
    if abs(share) > DESIGN_TOTAL_PCT:
        raise ValueError(f'the design total is {share:+.3f}% off the power check, more than {DESIGN_TOTAL_PCT}%')
    totals = [lane['internal_w'] + lane['switching_w'] + lane['leakage_w'] for lane in lanes]
    leakage = sum(lane['leakage_w'] for lane in lanes) / len(lanes)
    total = sum(totals) / len(totals)
    return total, leakage, min(totals), max(totals)


def main():
    parser = argparse.ArgumentParser(description='Headers and lane power of the hand-off Liberty files')
    parser.add_argument('--top-model', action='append', default=[], metavar='CORNER=LIB', required=True)
    parser.add_argument('--lane-view', action='append', default=[], metavar='CORNER=LIB', required=True)
    parser.add_argument('--lane-power', required=True, help='power of each lane on the workload, JSON')
    parser.add_argument('--power-check', required=True, help='design power of the own power check, JSON')
    parser.add_argument('--bench-log', required=True, help='log of the power check\'s workload run')
    parser.add_argument('--out', required=True, help='hand-off folder of the Liberty files')
    options = parser.parse_args()

    try:
        total_w, leakage_w, low_w, high_w = lane_figures(options.lane_power, options.power_check)
        window = workload_window(options.bench_log)
        energy_fj = (total_w - leakage_w) * CORE_PERIOD_PS * 1e-12 / 2.0 * 1e15
        jobs = []
        for word in options.top_model:
            corner, _, path = word.partition('=')
            library = f'rast_top_{corner}'
            jobs.append((path, library, wrapped(TOP_TEXT.format(library=library, pvt=CORNERS[corner],
                                                                 upper=corner.upper())), False))
        for word in options.lane_view:
            corner, _, path = word.partition('=')
            library = f'rast_lane_{corner}'
            fields = {'library': library, 'pvt': CORNERS[corner], 'use': TIMING_USE, 'power_item': 'power.',
                      'power_paragraph': ''}
            if corner == 'tt':
                power = LANE_POWER.format(window=window, total_mw=total_w * 1e3, leakage_mw=leakage_w * 1e3,
                                          low_mw=low_w * 1e3, high_mw=high_w * 1e3, energy_fj=energy_fj,
                                          period=CORE_PERIOD_PS)
                fields.update(use=POWER_USE, power_item='power, except as stated below.',
                              power_paragraph='\n' + textwrap.fill(power, 76) + '\n')
            jobs.append((path, library, wrapped(LANE_TEXT.format(**fields)), corner == 'tt'))

        os.makedirs(options.out, exist_ok=True)
        for path, library, header, powered in jobs:
            with open(path) as channel:
                text = channel.read()
            if parse(text).name != library:
                raise LibertyError(f'{path} holds no library {library}')
            if powered:
                text = add_power(text, leakage_w * 1e12, energy_fj)
            out = os.path.join(options.out, f'{library}.lib')
            with open(out, 'w') as channel:
                channel.write(with_header(text, header))
            print(f'liberty_header: {out}')
    except (OSError, ValueError, KeyError, LibertyError) as error:
        print(f'liberty_header: FAIL, {error}')
        return 1
    print(f'liberty_header: lane power at TT {total_w * 1e3:.4f} mW, leakage {leakage_w * 1e12:.1f} pW, '
          f'clock energy {energy_fj:.4f} fJ an edge')
    return 0


if __name__ == '__main__':
    sys.exit(main())
