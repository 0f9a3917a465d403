#!/usr/bin/env python3
#==============================================================================
# probe_scan.py
# Scan description check run on bad descriptions
#==============================================================================

import argparse
import os
import re
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
CHECK = os.path.join(HERE, 'check_scan.py')
TIMEOUT_S = 600


#------------------------------------------------------------------------------
# Bad descriptions
#------------------------------------------------------------------------------

def edit_row(text, pattern, old, new):
    """The chain row that matches pattern, with old replaced by new once."""
    lines = text.split('\n')
    found = [index for index, line in enumerate(lines) if re.match(pattern, line)]
    if len(found) != 1 or old not in lines[found[0]]:
        raise ValueError(f'no single row {pattern} holding "{old}"')
    lines[found[0]] = lines[found[0]].replace(old, new, 1)
    return '\n'.join(lines)


def length_short(text):
    """Chain 3 one flop shorter in the chain table."""
    row = re.search(r'^3\s+scan_in\[3\]\s+scan_out\[3\]\s+\w+\s+([\d,]+)', text, re.M)
    if not row:
        raise ValueError('no row of chain 3')
    flops = int(row.group(1).replace(',', ''))
    return edit_row(text, r'3\s+scan_in\[3\]', f'{flops:,}', f'{flops - 1:,}')


def output_swapped(text):
    return edit_row(text, r'9\s+scan_in\[9\]', 'scan_out[9]', 'scan_out[8]')


def polarity_flipped(text):
    return edit_row(text, r'8\s+scan_in\[8\]', 'inverted', 'true    ')


def lane_length(text):
    row = re.search(r'^0\s+scan_in\s+scan_out\s+\w+\s+([\d,]+)', text, re.M)
    if not row:
        raise ValueError('no row of the lane chain')
    flops = int(row.group(1).replace(',', ''))
    return edit_row(text, r'0\s+scan_in\s', f'{flops:,}', f'{flops + 1:,}')


def enable_low(text):
    changed, count = re.subn(r'^(scan_en\s+)active high', r'\1active low ', text, flags=re.M)
    if count != 1:
        raise ValueError('no scan_en polarity')
    return changed


def flop_dropped(text):
    """The flop list without the flop at position 10 of chain 5."""
    lines = text.split('\n')
    kept = [line for line in lines if not line.startswith('5,10,')]
    if len(kept) != len(lines) - 1:
        raise ValueError('no flop at position 10 of chain 5')
    return '\n'.join(kept)


# Each bad copy: name, file that it replaces, edit, exit status and the text
# that the check must print
PROBES = [
    ('length', 'description', length_short, 1, 'rast_top chain 3: length 3,626, the shift measures 3,627'),
    ('scan_out', 'description', output_swapped, 1, 'rast_top chain 9: scan out scan_out[8]'),
    ('polarity', 'description', polarity_flipped, 1, 'rast_top chain 8: polarity true'),
    ('lane_length', 'description', lane_length, 1, 'rast_lane chain 0: length 3,628'),
    ('enable', 'description', enable_low, 1, 'scan_en active low'),
    ('flop_list', 'flops', flop_dropped, 1, 'rast_top chain 5: the flop list holds'),
    ('cut_short', 'description', lambda text: text[:len(text) // 3], 2, 'cannot run'),
]


#------------------------------------------------------------------------------
# Runs
#------------------------------------------------------------------------------

def run_check(files, options, report):
    command = [sys.executable, CHECK, '--description', files['description'], '--flops', files['flops'],
               '--shift', options.shift, '--lane-shift', options.lane_shift, '--report', report]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=TIMEOUT_S)
    except subprocess.TimeoutExpired:
        return None, 'time-out'
    return result.returncode, result.stdout + result.stderr


def main():
    parser = argparse.ArgumentParser(description='Run the scan description check on bad copies')
    parser.add_argument('--description', required=True, help='scan chain description')
    parser.add_argument('--flops', required=True, help='flop list of the top\'s chains')
    parser.add_argument('--shift', required=True, help='folder of the top\'s simulated shift')
    parser.add_argument('--lane-shift', required=True, help='folder of the lane\'s simulated shift')
    parser.add_argument('--out', required=True, help='folder of the bad copies')
    options = parser.parse_args()

    good = {'description': options.description, 'flops': options.flops}
    try:
        texts = {}
        for kind, path in good.items():
            with open(path) as channel:
                texts[kind] = channel.read()
        os.makedirs(options.out, exist_ok=True)
    except OSError as error:
        print(f'probe_scan: cannot start: {error}')
        print('probe_scan: FAIL')
        return 1

    rows = []
    status, output = run_check(good, options, os.path.join(options.out, 'good.rpt'))
    good_passes = status == 0 and 'check_scan: PASS' in output
    rows.append(('good', 0, status, 'pass' if good_passes else 'FAIL'))
    if not good_passes:
        print(output.rstrip())

    for name, kind, make, expected_status, expected_text in PROBES:
        folder = os.path.join(options.out, name)
        files = {}
        try:
            os.makedirs(folder, exist_ok=True)
            for other, path in good.items():
                files[other] = os.path.join(folder, os.path.basename(path))
                if other == kind:
                    with open(files[other], 'w') as channel:
                        channel.write(make(texts[other]))
                else:
                    shutil.copyfile(path, files[other])
        except (OSError, ValueError) as error:
            rows.append((name, expected_status, f'not made: {error}', 'FAIL'))
            continue
        status, output = run_check(files, options, os.path.join(folder, 'scan.rpt'))
        caught = (status == expected_status and 'check_scan: FAIL' in output
                  and expected_text in output and 'Traceback' not in output)
        rows.append((name, expected_status, status, 'caught' if caught else 'MISSED'))
        if not caught:
            print(output.rstrip())

    print(f'{"probe":<14} {"wanted":>6} {"exit":>6}  result')
    for name, wanted, status, result in rows:
        print(f'{name:<14} {wanted:>6} {str(status):>6}  {result}')
    failed = sum(1 for row in rows if row[3] in ('FAIL', 'MISSED'))
    if failed:
        print(f'probe_scan: FAIL, {failed} of {len(rows)} runs')
        return 1
    print(f'probe_scan: PASS, the good description passes and {len(PROBES)} bad copies fail')
    return 0


if __name__ == '__main__':
    sys.exit(main())
