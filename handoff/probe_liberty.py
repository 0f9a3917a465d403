#!/usr/bin/env python3
#==============================================================================
# probe_liberty.py
# Bad timing models that the check must fail
#==============================================================================

import argparse
import os
import re
import shutil
import subprocess
import sys

from liberty_text import LibertyError, parse, pin_groups, shift_tables, the_cell, timing_groups

SHIFT_PS = 20.0


def shifted(text, cell_name, pin_name, timing_type, kinds, delta, early=None):
    """The text with the tables of one arc moved by delta"""
    cell = the_cell(parse(text), cell_name)
    pin = pin_groups(cell).get(pin_name)
    if pin is None:
        raise LibertyError(f'no pin {pin_name}')
    groups = timing_groups(text, pin, timing_type, early)
    if len(groups) != 1:
        raise LibertyError(f'{len(groups)} {timing_type} arcs on {pin_name}, not one')
    return shift_tables(text, groups[0], kinds, delta)


def leakage_doubled(text, cell_name, pin_name, timing_type, kinds, delta, early=None):
    found = re.search(r'cell_leakage_power\s*:\s*([\d.eE+-]+)\s*;', text)
    if not found:
        raise LibertyError('no cell_leakage_power')
    return text[:found.start(1)] + f'{2.0 * float(found.group(1)):.1f}' + text[found.end(1):]


def cut_short(text, *arguments, **keywords):
    return text[:len(text) // 2]


def slow_delays(text, cell_name, pin_name, timing_type, kinds, delta, early=None):
    """The slow view named as the fast one: the view that a session with
    several corners loaded writes, the fast one with the slow delays"""
    found = re.search(r'^library\s*\(\s*rast_lane_ss\s*\)', text, re.M)
    if not found:
        raise LibertyError('no library rast_lane_ss')
    return text[:found.start()] + 'library (rast_lane_ff)' + text[found.end():]


SETUP = ('rise_constraint', 'fall_constraint')
DELAY = ('cell_rise', 'cell_fall')

# name, view to spoil, corner, how, cell, pin, arc, tables, shift, early arcs,
# parts and corners of the check to run, and the line that it must print
PROBES = [
    ('top_setup_ss', 'top-model', 'ss', shifted, 'rast_top', 'tri_data[5]', 'setup_rising', SETUP, SHIFT_PS, None,
     'model', 'ss', r'^check_liberty: model setup ss: tri_data\[5\] differs by -(19|20)\.\d'),
    ('top_hold_ff', 'top-model', 'ff', shifted, 'rast_top', 'out_data[5]', 'rising_edge', DELAY, -SHIFT_PS, True,
     'model', 'ff', r'^check_liberty: model hold ff: out_data\[5\] differs by -(19|20)\.\d'),
    ('lane_setup_ss', 'lane-view', 'ss', shifted, 'rast_lane', 'link_credit', 'setup_rising', SETUP, SHIFT_PS, None,
     'lane', 'ss', r'^check_liberty: lane setup ss: u_lane0/link_credit differs by -(19|20)\.\d'),
    ('lane_hold_ff', 'lane-view', 'ff', shifted, 'rast_lane', 'tri_valid', 'hold_rising', SETUP, SHIFT_PS, None,
     'lane', 'ff', r'^check_liberty: lane hold ff: u_lane0/tri_valid differs by -(19|20)\.\d'),
    ('lane_listed_ss', 'lane-view', 'ss', shifted, 'rast_lane', 'tri_credit', 'rising_edge', DELAY, 0.5, False,
     'lane', 'ss', r'^check_liberty: lane setup ss: u_lane2/tri_credit differs by -1\.[4-6]'),
    ('lane_ff_slow', 'lane-view', 'ff', slow_delays, 'rast_lane', None, None, None, 0.0, None,
     'lane', 'ff', r'^lane hold +ff +\d+ +\+\d{2,}\.\d+ .*FAIL$'),
    ('lane_power_tt', 'lane-power-view', 'tt', leakage_doubled, 'rast_lane', None, None, None, 0.0, None,
     'files', 'ss', r'^check_liberty: lane power tt: [\d.]+ mW read back against'),
    ('top_cut_short', 'library', 'ss', cut_short, 'rast_top', None, None, None, 0.0, None,
     'files', 'ss', r'^check_liberty: FAIL, cannot run: the read session'),
    ('sdc_missing', 'sdc', 'ss', None, None, None, None, None, 0.0, None,
     'model', 'ss', r'^check_liberty: FAIL, cannot run: missing'),
]


def main():
    parser = argparse.ArgumentParser(description='Bad timing models that the check must fail')
    parser.add_argument('--top-model', action='append', default=[], required=True)
    parser.add_argument('--lane-view', action='append', default=[], required=True)
    parser.add_argument('--sdc', action='append', default=[], required=True)
    parser.add_argument('--lane-power-view', required=True)
    parser.add_argument('--lane-power', required=True)
    parser.add_argument('--work', required=True)
    parser.add_argument('--report', required=True)
    options = parser.parse_args()

    given = {'top-model': dict(word.split('=', 1) for word in options.top_model),
             'lane-view': dict(word.split('=', 1) for word in options.lane_view),
             'sdc': dict(word.split('=', 1) for word in options.sdc)}
    if os.path.isdir(options.work):
        shutil.rmtree(options.work)
    os.makedirs(options.work)

    rows = []
    for name, view, corner, spoil, cell, pin, arc, kinds, delta, early, parts, corners, expected in PROBES:
        folder = os.path.join(options.work, name)
        os.makedirs(folder)
        files = {key: dict(value) for key, value in given.items()}
        power_view = options.lane_power_view
        libraries = []
        try:
            if view == 'sdc':
                files['sdc'][corner] = os.path.join(folder, 'missing.sdc')
            else:
                read_corner = 'ss' if spoil is slow_delays else corner
                source = {'top-model': files['top-model'].get(read_corner),
                          'lane-view': files['lane-view'].get(read_corner),
                          'lane-power-view': power_view, 'library': files['top-model'].get(corner)}[view]
                with open(source) as channel:
                    text = channel.read()
                bad = os.path.join(folder, os.path.basename(source).replace(f'_{read_corner}.', f'_{corner}.'))
                with open(bad, 'w') as channel:
                    channel.write(spoil(text, cell, pin, arc, kinds, delta, early))
                if view == 'lane-power-view':
                    power_view = bad
                    libraries.append(bad)
                elif view == 'library':
                    libraries.append(bad)
                else:
                    files[view][corner] = bad
        except (OSError, KeyError, LibertyError) as error:
            rows.append((name, 'FAIL', f'cannot make the bad copy: {error}'))
            continue

        command = [sys.executable, 'handoff/check_liberty.py', '--parts', parts, '--corners', corners,
                   '--lane-power-view', power_view, '--lane-power', options.lane_power,
                   '--work', os.path.join(folder, 'check'), '--report', os.path.join(folder, 'liberty.rpt')]
        for key in ('top-model', 'lane-view', 'sdc'):
            command += [word for item in files[key].items() for word in (f'--{key}', '='.join(item))]
        for library in libraries:
            command += ['--library', library]
        with open(os.path.join(folder, 'check.log'), 'w') as log:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL).returncode
        with open(os.path.join(folder, 'check.log')) as log:
            text = log.read()
        if status == 0:
            rows.append((name, 'FAIL', 'the check passed the bad view'))
        elif status not in (1, 2) or 'Traceback' in text:
            rows.append((name, 'FAIL', f'the check crashed ({status})'))
        elif not re.search(expected, text, re.M):
            rows.append((name, 'FAIL', f'the check failed ({status}) without the expected line'))
        else:
            line = re.search(expected + r'.*$', text, re.M).group(0)
            rows.append((name, 'pass', line.replace('check_liberty: ', '')[:100]))

    lines = [f'{"probe":<15} {"result":<6}  check output']
    lines += [f'{name:<15} {result:<6}  {text}' for name, result, text in rows]
    with open(options.report, 'w') as channel:
        channel.write('\n'.join(lines) + '\n')
    print('\n'.join(lines))
    failed = [row for row in rows if row[1] != 'pass']
    if failed:
        print(f'probe_liberty: FAIL, {len(failed)} of {len(rows)} bad views not caught as expected')
        return 1
    print(f'probe_liberty: PASS, the check failed all {len(rows)} bad views with its own message')
    return 0


if __name__ == '__main__':
    sys.exit(main())
