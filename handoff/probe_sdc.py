#!/usr/bin/env python3
#==============================================================================
# probe_sdc.py
# Standalone constraints check run on bad copies
#==============================================================================

import argparse
import os
import re
import shlex
import shutil
import subprocess
import sys
import time

TIMEOUT_S = 900
STEP_PS   = 10.0


#------------------------------------------------------------------------------
# Bad copies
#------------------------------------------------------------------------------

def read_lines(path):
    with open(path) as channel:
        return channel.read().split('\n')


def write_lines(path, lines):
    with open(path, 'w') as channel:
        channel.write('\n'.join(lines))


BUDGET = re.compile(r'^(set_input_delay\s+-clock\s+clk\s+-max\s+)(-?[0-9.]+)(\s.*)$')


def first_budget(lines, path):
    for index, line in enumerate(lines):
        if BUDGET.match(line):
            return index
    raise ValueError(f'{path}: no resolved clk input budget')


def budget_moved(source, target, step_ps):
    """The first resolved input budget on clk moved by step_ps."""
    lines = read_lines(source)
    index = first_budget(lines, source)
    head, value, tail = BUDGET.match(lines[index]).groups()
    lines[index] = f'{head}{float(value) + step_ps:.3f}{tail}'
    write_lines(target, lines)
    return index + 1


def arrival_left(source, target):
    """The first resolved input budget on clk given back to at_mean_arrival."""
    lines = read_lines(source)
    index = first_budget(lines, source)
    lines[index] = re.sub(r'-clock\s+clk\s', '{*}[at_mean_arrival clk] ', lines[index], count=1)
    write_lines(target, lines)
    return index + 1


def helper_sourced(source, target):
    """The sign-off installation's helper sourced again ahead of the budgets."""
    lines = read_lines(source)
    index = first_budget(lines, source)
    lines.insert(index, 'source /opt/signoff/sdc.tcl')
    write_lines(target, lines)
    return index + 1


#------------------------------------------------------------------------------
# Probes
#------------------------------------------------------------------------------

# Name, case, how the copy is made (None leaves it unchanged), the exit code
# and the message that the check must give
PROBES = [
    ('unchanged', 'rast_lane.func.ss', None, 0,
     r'^check_sdc: PASS, 1 case, .*$'),
    ('budget_10ps', 'rast_lane.func.ss', lambda source, target: budget_moved(source, target, STEP_PS), 1,
     r'^check_sdc: FAIL rast_lane\.func\.ss setup slack at \S+ ([-0-9.]+) ps committed, ([-0-9.]+) ps standalone$'),
    ('at_mean_arrival', 'rast_lane.func.ss', arrival_left, 1,
     r'^check_sdc: FAIL rast_lane\.func\.ss\.sdc line {line} leaves at_mean_arrival$'),
    ('signoff_source', 'rast_top.func.ss', helper_sourced, 1,
     r'^check_sdc: FAIL rast_top\.func\.ss\.sdc line {line} leaves a source of the sign-off installation$'),
]


def run_probe(name, case, make_copy, code, message, options, check):
    folder = os.path.join(options.out, name)
    shutil.rmtree(folder, ignore_errors=True)
    views = os.path.join(folder, 'sdc')
    os.makedirs(views)
    source = os.path.join(options.views, f'{case}.sdc')
    target = os.path.join(views, f'{case}.sdc')
    if not os.path.exists(source):
        return False, f'missing {source}'
    if make_copy is None:
        shutil.copyfile(source, target)
    else:
        line = make_copy(source, target)
        message = message.replace('{line}', str(line))

    command = check + ['--sdc', views, '--report', os.path.join(folder, 'sdc.rpt'),
                       '--work', os.path.join(folder, 'work'), '--case', case]
    log = os.path.join(folder, 'check.log')
    try:
        with open(log, 'w') as channel:
            result = subprocess.run(command, stdout=channel, stderr=subprocess.STDOUT, timeout=TIMEOUT_S)
    except subprocess.TimeoutExpired:
        return False, f'check ran over {TIMEOUT_S} s, see {log}'
    with open(log) as channel:
        text = channel.read()
    found = re.search(message, text, re.M)
    if result.returncode != code:
        return False, f'check exited {result.returncode}, not {code}, see {log}'
    if not found:
        return False, f'check gave no line matching "{message}", see {log}'

    # A moved budget must show as the same move of its ports' slack.
    if found.groups():
        apart = abs(float(found.group(1)) - float(found.group(2)))
        if abs(apart - STEP_PS) > 0.01:
            return False, f'check put the ports {apart:.3f} ps apart, not {STEP_PS:.1f}, see {log}'
    return True, found.group(0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--views', required=True, help='folder of the standalone constraints')
    parser.add_argument('--out', required=True, help='folder of the bad copies and logs')
    parser.add_argument('--check', required=True, help='command that runs the check')
    options = parser.parse_args()
    check = shlex.split(options.check)
    os.makedirs(options.out, exist_ok=True)

    rows = []
    failed = 0
    for name, case, make_copy, code, message in PROBES:
        started = time.time()
        try:
            passed, detail = run_probe(name, case, make_copy, code, message, options, check)
        except (OSError, ValueError) as error:
            passed, detail = False, str(error)
        failed += not passed
        rows.append((name, case, 'pass' if passed else 'FAIL', f'{time.time() - started:.0f}', detail))
        print(f'probe_sdc: {rows[-1][2]:4s} {name}: {detail}', flush=True)

    with open(os.path.join(options.out, 'probe.rpt'), 'w') as channel:
        channel.write(f'{"probe":16s} {"case":18s} {"result":6s} {"s":>4s}  check output\n')
        for row in rows:
            channel.write(f'{row[0]:16s} {row[1]:18s} {row[2]:6s} {row[3]:>4s}  {row[4]}\n')

    if failed:
        print(f'probe_sdc: FAIL, {failed} of {len(PROBES)} probes did not get the expected answer')
        return 1
    print(f'probe_sdc: PASS, the check passed the unchanged copy and failed all {len(PROBES) - 1} bad copies')
    return 0


if __name__ == '__main__':
    sys.exit(main())
