#!/usr/bin/env python3
#==============================================================================
# measure.py
# Power groups, clock trees and hold buffers of a build
#==============================================================================

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

LEVELS = ('rast_lane', 'rast_top')
WINDOWS = ('idle', 'quarter', 'workload')
SAIF_SCOPE = 'rast_tb/dut'

# Same limit as the power check: pins without activity get the timer's
# default, which would hide a netlist that the simulation did not match.
UNANNOTATED_MAX_PCT = 0.1

POWER_ROWS = (
    ('clock_ahead', 'clock network ahead of the gates'),
    ('gates', 'clock gates (ICG)'),
    ('branches', 'gated branches'),
    ('gates+branches', 'gates and branches'),
    ('registers', 'registers'),
    ('combinational', 'combinational'),
    ('holds', '  of which hold buffers'),
    ('leakage', 'leakage, all cells'),
    ('total', 'total'),
)
POWER_GROUPS = ('clock_ahead', 'gates', 'branches', 'registers', 'combinational', 'leakage')

CLOCK_COLUMNS = ('buffers_ahead', 'inverters_ahead', 'gates', 'buffers_gated', 'inverters_gated', 'registers',
                 'ungated', 'macros', 'depth_max', 'depth_mode', 'leaves', 'fanout_mean', 'fanout_max', 'other')

HOLD_ROWS = (
    ('scan', 'scan hops'),
    ('port', 'ports'),
    ('sram_input', 'SRAM inputs'),
    ('lane_to_top', 'lane to top'),
    ('top_to_lane', 'top to lane'),
    ('internal', 'internal'),
    ('total', 'total'),
)


class MeasureError(Exception):
    pass


def command_from(variable):
    words = shlex.split(os.environ.get(variable, ''))
    if not words:
        raise MeasureError(f'{variable} names no command')
    return words


def clock_ports(level):
    with open(f'designs/{level}.json') as channel:
        return ' '.join(clock['port'] for clock in json.load(channel)['clocks'])


def run(command, log_path, environment, timeout):
    start = time.monotonic()
    with open(log_path, 'w') as log:
        try:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL,
                                    env=dict(os.environ, **environment), timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            status = 'time-out'
    with open(log_path) as log:
        return status, log.read(), time.monotonic() - start


def read_table(path, columns):
    """Rows of a tab-separated report whose header is exactly columns."""
    with open(path) as channel:
        lines = [line.rstrip('\n').split('\t') for line in channel if line.strip()]
    if not lines or tuple(lines[0]) != columns:
        raise MeasureError(f'{path} has the header {lines[0] if lines else "none"}')
    for line in lines[1:]:
        if len(line) != len(columns):
            raise MeasureError(f'{path}: unread line {line}')
    return lines[1:]


#------------------------------------------------------------------------------
# Steps
#------------------------------------------------------------------------------

def readable_saif(source, target):
    # The timer's SAIF reader drops one level of escapes before it splits
    # names at '/', so the layout's flat names keep their '/' only when it
    # is escaped twice.
    with open(source) as channel:
        text = channel.read()
    with open(target, 'w') as channel:
        channel.write(text.replace('\\/', '\\\\/'))


def power_step(tool, build, out, window, drop=''):
    folder = os.path.join(out, 'power')
    saif = os.path.join(folder, f'{window}.read.saif')
    report = os.path.join(folder, f'{window}.tsv')
    if os.path.exists(report):
        os.remove(report)
    readable_saif(os.path.join(build, 'own', 'power', f'{window}.saif'), saif)
    environment = {
        'TOP_NETLIST': os.path.join(build, 'rast_top', 'final', 'rast_top.v'),
        'TOP_SPEF': os.path.join(build, 'rast_top', 'final', 'rast_top.spef'),
        'LANE_NETLIST': os.path.join(build, 'rast_lane', 'final', 'rast_lane.v'),
        'LANE_SPEF': os.path.join(build, 'rast_lane', 'final', 'rast_lane.spef'),
        'SAIF': saif, 'SAIF_SCOPE': SAIF_SCOPE, 'CLOCK_PORTS': clock_ports('rast_top'),
        'REPORT': report, 'POWER_GROUPS_DROP': drop,
    }
    try:
        status, text, seconds = run(tool + ['scripts/power_groups.tcl'], os.path.join(folder, f'{window}.log'),
                                    environment, 1800)
    finally:
        os.remove(saif)
    return status, text, seconds, report


def power_figures(window, status, text, report):
    annotated = re.search(r'^saif\s+(\d+)$', text, re.M)
    missing = re.search(r'^unannotated\s+(\d+)$', text, re.M)
    checks = re.findall(r'^power_groups: (top|lanes)\s+groups .* gap (\S+) uW$', text, re.M)
    if status != 0 or not annotated or not missing or len(checks) != 2 or not os.path.isfile(report):
        raise MeasureError(f'{window}: the power run failed ({status})')
    share = 100.0 * int(missing.group(1)) / max(1, int(annotated.group(1)) + int(missing.group(1)))
    if share > UNANNOTATED_MAX_PCT:
        raise MeasureError(f'{window}: {share:.2f}% of pins have no activity from the simulation')
    figures = {}
    for level, group, cells, watts in read_table(report, ('level', 'group', 'cells', 'watts')):
        figures[level, group] = float(watts) * 1e3
    for level in ('top', 'lanes'):
        figures[level, 'gates+branches'] = figures[level, 'gates'] + figures[level, 'branches']
        total = sum(figures[level, group] for group in POWER_GROUPS)
        if abs(total - figures[level, 'total']) > 0.5e-3:
            raise MeasureError(f'{window}: the {level} groups do not add up to the total in {report}')
    return figures


def level_step(tool, build, out, script, level):
    folder = os.path.join(out, script)
    report = os.path.join(folder, f'{level}.tsv')
    if os.path.exists(report):
        os.remove(report)
    environment = {'DATABASE': os.path.join(build, level, '10_final.odb'), 'CLOCK_PORTS': clock_ports(level),
                   'REPORT': report}
    status, text, seconds = run(tool + [f'scripts/{script}.tcl'], os.path.join(folder, f'{level}.log'),
                                environment, 600)
    if status != 0 or not os.path.isfile(report):
        raise MeasureError(f'{script} of {level} failed ({status}), see {folder}/{level}.log')
    return report, seconds


#------------------------------------------------------------------------------
# Tables
#------------------------------------------------------------------------------

def power_table(power):
    columns = [(window, level) for window in WINDOWS for level in ('top', 'lanes')]
    lines = ['Standard-cell power in mW at the typical corner. Switching power of a net is booked to its driver,',
             'so the clock pins\' load lands on the buffer or gate driving them. Leakage is a group of its own,',
             'the other groups are internal plus switching power.', '']
    lines.append(f'{"":<34}' + ''.join(f'{window:>18}' for window in WINDOWS))
    lines.append(f'{"group":<34}' + ''.join(f'{level:>9}' for _, level in columns))
    for key, title in POWER_ROWS:
        lines.append(f'{title:<34}' + ''.join(f'{power[window][level, key]:>9.3f}' for window, level in columns))
    lines.append(f'{"SRAM macros, for information":<34}'
                 + ''.join(f'{power[window]["top", "sram"]:>9.3f}' if level == 'top' else f'{"-":>9}'
                           for window, level in columns))
    return lines


def clock_table(clocks):
    lines = ['Clock trees of each level\'s final database. Registers with no clock gate ahead of them are counted',
             'as ungated. Depth counts buffers and inverters from the port to a register clock pin, clock gates',
             'not included. Fanout is the register and macro clock pins of each buffer or gate that drives any.',
             '']
    header = ('level', 'clock', 'ahead buf', 'ahead inv', 'gates', 'branch buf', 'branch inv', 'registers',
              'ungated', 'macro pins', 'depth max', 'depth mode', 'leaves', 'fanout mean', 'fanout max')
    lines.append(f'{header[0]:<10}{header[1]:<6}' + ''.join(f'{title:>12}' for title in header[2:]))
    for level in LEVELS:
        for row in clocks[level]:
            values = dict(zip(('clock',) + CLOCK_COLUMNS, row))
            if values['other'] != '0':
                raise MeasureError(f'{level} clock {values["clock"]} reaches {values["other"]} pins that are '
                                   'neither tree cells nor sinks')
            lines.append(f'{level:<10}{values["clock"]:<6}'
                         + ''.join(f'{values[name]:>12}' for name in CLOCK_COLUMNS[:-1]))
    return lines


def hold_table(holds):
    lines = ['Hold buffers (holdN) by what they pad. Each is followed through further buffers to the pins it',
             'reaches. A chain that ends at a scan input, an SRAM, a lane input or an output port takes that',
             'class, the others are classed by their launch points, a lane output first, then an input port.', '']
    lines.append(f'{"class":<28}{"top":>8}{"lane":>8}{"8 lanes":>9}')
    for key, title in HOLD_ROWS:
        top, lane = holds['rast_top'][key], holds['rast_lane'][key]
        lines.append(f'{title:<28}{top:>8,}{lane:>8,}{8 * lane:>9,}')
    lines.append(f'{"  launched from several kinds":<28}{holds["rast_top"]["mixed_launch"]:>8,}'
                 f'{holds["rast_lane"]["mixed_launch"]:>8,}{8 * holds["rast_lane"]["mixed_launch"]:>9,}')
    return lines


def read_holds(report):
    counts = {name: int(value) for name, value in read_table(report, ('class', 'buffers'))}
    expected = {key for key, _ in HOLD_ROWS} | {'mixed_ends', 'mixed_launch'}
    if set(counts) != expected:
        raise MeasureError(f'{report} has the rows {sorted(counts)}')
    if sum(counts[key] for key, _ in HOLD_ROWS if key != 'total') != counts['total']:
        raise MeasureError(f'{report}: the classes do not add up to the total')
    return counts


#------------------------------------------------------------------------------
# Main
#------------------------------------------------------------------------------

def probe(tool, build, out):
    """The power split with the registers left out, which the self-check must fail."""
    status, text, seconds, _ = power_step(tool, build, out, 'idle', drop='registers')
    failed = re.search(r'^power_groups: FAIL (top|lanes) groups differ', text, re.M)
    print(f'measure probe: the power run with the registers left out exited {status} after {seconds:.0f} s')
    for line in re.findall(r'^power_groups: .*$', text, re.M):
        print(f'  {line}')
    if status == 1 and failed:
        print('measure probe: PASS, the self-check failed as it must')
        return 0
    print('measure probe: FAIL, the self-check did not fail')
    return 1


def main():
    parser = argparse.ArgumentParser(description='Power by group, clock trees and hold buffers of a final build')
    parser.add_argument('--from', dest='build', required=True, help='build folder with both final levels')
    parser.add_argument('--out', required=True, help='folder of the reports')
    parser.add_argument('--probe', action='store_true', help='run the power self-check on a bad split')
    options = parser.parse_args()

    try:
        tool = command_from('MEASURE_RUN')
        inputs = [os.path.join(options.build, 'own', 'power', f'{window}.saif') for window in WINDOWS]
        for level in LEVELS:
            inputs += [os.path.join(options.build, level, '10_final.odb')]
            inputs += [os.path.join(options.build, level, 'final', f'{level}.{kind}') for kind in ('v', 'spef')]
        for path in inputs:
            if not os.path.isfile(path):
                raise MeasureError(f'missing {path}')
        for folder in ('power', 'clock_tree_stats', 'hold_buffer_classes'):
            os.makedirs(os.path.join(options.out, folder), exist_ok=True)
    except (OSError, ValueError, KeyError, MeasureError) as error:
        print(f'measure: cannot start: {error}')
        return 2

    if options.probe:
        return probe(tool, options.build, options.out)

    # Two sessions at a time, each with the threads that MEASURE_RUN gives
    started = time.monotonic()
    with ThreadPoolExecutor(max_workers=2) as pool:
        power_jobs = {window: pool.submit(power_step, tool, options.build, options.out, window)
                      for window in WINDOWS}
        level_jobs = {(script, level): pool.submit(level_step, tool, options.build, options.out, script, level)
                      for script in ('clock_tree_stats', 'hold_buffer_classes') for level in LEVELS}

    failures = []
    times = []
    power, clocks, holds = {}, {}, {}
    for window, job in power_jobs.items():
        try:
            status, text, seconds, report = job.result()
            times.append((f'power {window}', seconds))
            for line in re.findall(r'^power_groups: .*$', text, re.M):
                print(f'{window:<9} {line}')
            power[window] = power_figures(window, status, text, report)
        except (OSError, ValueError, KeyError, MeasureError) as error:
            failures.append(str(error))
    for (script, level), job in level_jobs.items():
        try:
            report, seconds = job.result()
            times.append((f'{script} {level}', seconds))
            if script == 'clock_tree_stats':
                clocks[level] = read_table(report, ('clock',) + CLOCK_COLUMNS)
            else:
                holds[level] = read_holds(report)
        except (OSError, ValueError, KeyError, MeasureError) as error:
            failures.append(str(error))

    lines = [f'Measurements of {os.path.abspath(options.build)}, written by scripts/measure.py', '']
    try:
        if len(power) == len(WINDOWS):
            lines += power_table(power) + ['']
        if len(clocks) == len(LEVELS):
            lines += clock_table(clocks) + ['']
        if len(holds) == len(LEVELS):
            lines += hold_table(holds) + ['']
    except (KeyError, MeasureError) as error:
        failures.append(str(error))
    lines.append('Run times')
    lines += [f'  {name:<34}{seconds:>6.0f} s' for name, seconds in times]
    lines.append(f'  {"all, two sessions at a time":<34}{time.monotonic() - started:>6.0f} s')
    for failure in failures:
        lines.append(f'FAIL {failure}')
    lines.append('measure: FAIL' if failures else 'measure: PASS')

    with open(os.path.join(options.out, 'measure.txt'), 'w') as channel:
        channel.write('\n'.join(lines) + '\n')
    print('\n'.join(lines))
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
