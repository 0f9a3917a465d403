#!/usr/bin/env python3
#==============================================================================
# power.py
# Idle and quarter-load power against full load
#==============================================================================

import argparse
import json
import os
import re
import shlex
import subprocess
import sys

from gating_share import PHYSICAL_CELLS, Design, Flat, default_libraries
from scan_shift import STANDARD_CELL, write_cell_models

# Share of the full-load power, from the specification
LIMITS_PCT = {'idle': 15.0, 'quarter': 40.0}
RUNS = ('workload', 'quarter', 'idle')

# Power that the specification assumes for each SRAM, which has no
# measured figure
SRAM_CELL = 'fakeregfile_128x64'
SRAM_ASSUMED_MW = 1.2

# Pins without activity from the simulation get the tool's default, which
# would hide a netlist that the simulation did not match.
UNANNOTATED_MAX_PCT = 0.1

BENCH_SCOPE = 'rast_tb.dut'


def command_from(variable):
    words = shlex.split(os.environ.get(variable, ''))
    if not words:
        raise ValueError(f'{variable} names no command')
    return words


def run(command, log_path, environment=None, timeout=7200):
    with open(log_path, 'w') as log:
        try:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL,
                                    env=environment, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            status = 'time-out'
    with open(log_path) as log:
        return status, log.read()


def read_levels(path):
    """Watts of the top's and the lanes' standard cells, or None."""
    try:
        with open(path) as channel:
            fields = dict(line.split() for line in channel if line.strip())
        return {level: float(fields[level]) for level in ('top', 'lanes')}
    except (OSError, ValueError, KeyError):
        return None


def main():
    parser = argparse.ArgumentParser(description='Standard-cell power of the bench runs, from gate-level activity')
    parser.add_argument('--netlist', required=True, help='netlist of the top')
    parser.add_argument('--block', required=True, help='netlist of the lane')
    parser.add_argument('--block-spef', required=True, help='parasitics of the lane')
    parser.add_argument('--spef', default='', help='parasitics of the top, once it is routed')
    parser.add_argument('--model', action='append', default=[], help='model of a macro, or a package of the bench')
    parser.add_argument('--bench', action='append', required=True, help='bench source')
    parser.add_argument('--plusarg', action='append', default=[], help='plusarg of every run')
    parser.add_argument('--out', required=True, help='work folder')
    options = parser.parse_args()

    try:
        simulate = command_from('POWER_SIM_RUN')
        activity = command_from('POWER_ACTIVITY')
        analyse = command_from('POWER_TOOL_RUN')
        inputs = [options.netlist, options.block, options.block_spef] + options.model + options.bench
        inputs += [options.spef] if options.spef else []
        for path in inputs:
            if not os.path.isfile(path):
                raise ValueError(f'missing {path}')
        os.makedirs(options.out, exist_ok=True)

        flat = Flat(Design([options.netlist, options.block]))
        cells = {cell for _, cell, _ in flat.leaves if STANDARD_CELL.search(cell) and not PHYSICAL_CELLS.match(cell)}
        srams = sum(1 for _, cell, _ in flat.leaves if cell == SRAM_CELL)
        models = os.path.join(options.out, 'cells.v')
        write_cell_models(models, cells, default_libraries())
    except (OSError, ValueError, KeyError) as error:
        print(f'power: cannot prepare the runs: {error}')
        print('power: FAIL')
        return 2

    sources = [models] + options.model + [options.block, options.netlist] + options.bench
    figures = {}
    failed = 0
    for name in RUNS:
        arguments = [f'+test={name}'] + options.plusarg

        # Whole run, which must pass the bench and gives the window
        status, text = run(simulate + sources + arguments, os.path.join(options.out, f'{name}.log'))
        window = [re.search(rf'^FIGURE {name}_{edge}_ns ([\d.]+)$', text, re.M) for edge in ('start', 'end')]
        if status != 0 or not re.search(r'^BENCH PASS$', text, re.M) or 'BENCH FAIL' in text or '%Error' in text \
                or None in window:
            print(f'{name:<9} the gate-level bench run failed ({status}), see {options.out}/{name}.log')
            failed += 1
            continue
        begin, end = (float(match.group(1)) for match in window)

        # Activity of the window alone, in a second run that stops at its end
        saif = os.path.join(options.out, f'{name}.saif')
        if os.path.exists(saif):
            os.remove(saif)
        fields = {'saif': saif, 'scope': BENCH_SCOPE, 'begin_ps': round(begin * 1000), 'end_ps': round(end * 1000)}
        window_command = simulate + [word.format(**fields) for word in activity] + sources + arguments
        run(window_command, os.path.join(options.out, f'{name}.window.log'))
        if not os.path.isfile(saif):
            print(f'{name:<9} no activity file, see {options.out}/{name}.window.log')
            failed += 1
            continue
        with open(saif) as channel:
            text = channel.read()
        duration = re.search(r'\(DURATION\s+(\d+)\)', text)
        if not duration or abs(int(duration.group(1)) - (end - begin) * 1000) > 1000:
            print(f'{name:<9} the activity file does not span the window {begin} to {end} ns')
            failed += 1
            continue

        # The power tool's SAIF reader drops one level of escapes before it
        # splits names at '/', so the flat names that the layout gave cells
        # inside each level keep their '/' only when it is escaped twice.
        readable = os.path.join(options.out, f'{name}.read.saif')
        with open(readable, 'w') as channel:
            channel.write(text.replace('\\/', '\\\\/'))

        report = os.path.join(options.out, f'{name}.power.json')
        if os.path.exists(report):
            os.remove(report)
        environment = dict(os.environ, TOP_NETLIST=options.netlist, TOP_SPEF=options.spef,
                           LANE_NETLIST=options.block, LANE_SPEF=options.block_spef, SAIF=readable,
                           SAIF_SCOPE=BENCH_SCOPE.replace('.', '/'), REPORT=report)
        status, text = run(analyse + ['scripts/power.tcl'], os.path.join(options.out, f'{name}.power.log'),
                           environment)
        annotated = re.search(r'^saif\s+(\d+)$', text, re.M)
        missing = re.search(r'^unannotated\s+(\d+)$', text, re.M)
        if status != 0 or not os.path.isfile(report) or not annotated or not missing:
            print(f'{name:<9} the power analysis failed ({status}), see {options.out}/{name}.power.log')
            failed += 1
            continue
        share = 100.0 * int(missing.group(1)) / max(1, int(annotated.group(1)) + int(missing.group(1)))
        if share > UNANNOTATED_MAX_PCT:
            print(f'{name:<9} {share:.2f}% of pins have no activity from the simulation')
            failed += 1
            continue
        with open(report) as channel:
            groups = json.load(channel)
        cells_w = groups['Total']['total'] - groups['Macro']['total'] - groups['Pad']['total']
        levels = read_levels(report + '.levels')
        if levels is None or abs(levels['top'] + levels['lanes'] - cells_w) > 1e-3 * cells_w:
            print(f'{name:<9} the split by level is missing or does not add up, see {options.out}/{name}.power.log')
            failed += 1
            continue
        figures[name] = (begin, end, cells_w, groups, levels)
        os.remove(readable)

    # Figures and ratios
    print(f'{"run":<9} {"window ns":>19} {"seq mW":>8} {"comb mW":>8} {"clock mW":>8} {"top mW":>8} '
          f'{"lanes mW":>9} {"cells mW":>9} {"with SRAMs":>10} {"of full":>8} {"limit":>7}  result')
    full = figures.get('workload', (0, 0, 0.0, None, None))[2]
    sram_mw = srams * SRAM_ASSUMED_MW
    for name in RUNS:
        if name not in figures:
            print(f'{name:<9} no figure')
            continue
        begin, end, cells_w, groups, levels = figures[name]
        parts = [groups[group]['total'] * 1e3 for group in ('Sequential', 'Combinational', 'Clock')]
        ratio, limit, result = '', '', ''
        if name in LIMITS_PCT and full > 0.0:
            share = 100.0 * cells_w / full
            ratio, limit = f'{share:.1f}%', f'{LIMITS_PCT[name]:.0f}%'
            result = 'pass' if share <= LIMITS_PCT[name] else 'FAIL'
            failed += result != 'pass'
        print(f'{name:<9} {begin:>9.1f}-{end:<9.1f} {parts[0]:>8.3f} {parts[1]:>8.3f} {parts[2]:>8.3f} '
              f'{levels["top"] * 1e3:>8.3f} {levels["lanes"] * 1e3:>9.3f} '
              f'{cells_w * 1e3:>9.3f} {cells_w * 1e3 + sram_mw:>10.3f} {ratio:>8} {limit:>7}  {result}')
    print(f'power: the ratios are of standard cells alone. "with SRAMs" adds {srams} SRAMs at the '
          f'specification\'s assumed {SRAM_ASSUMED_MW} mW each ({sram_mw:.1f} mW), an estimate')

    if not options.spef:
        print('power: note: the top has no parasitics yet, so its wires count as pin loads')
        if os.environ.get('TOP_CLOCK_TREE') != '1':
            print('power: note: the top has no clock tree yet, so its clock is ideal')
    if failed or len(figures) != len(RUNS):
        print('power: FAIL')
        return 1
    print('power: PASS')
    return 0


if __name__ == '__main__':
    sys.exit(main())
