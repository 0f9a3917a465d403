#!/usr/bin/env python3
#==============================================================================
# probe_abstract.py
# Abstract check run on bad abstracts
#==============================================================================

import argparse
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
CHECK = os.path.join(HERE, 'check_abstract.py')
COMPARE = os.path.join(HERE, 'compare_abstract.py')
TIMEOUT_S = 600


#------------------------------------------------------------------------------
# Bad abstracts
#------------------------------------------------------------------------------

def pin_block(text, pin):
    match = re.search(rf'^  PIN {re.escape(pin)}\n.*?^  END {re.escape(pin)}\n', text, re.M | re.S)
    if not match:
        raise ValueError(f'no pin {pin} in the abstract')
    return match


def size_of(text):
    match = re.search(r'^\s*SIZE ([\d.]+) BY ([\d.]+) ;', text, re.M)
    if not match:
        raise ValueError('no SIZE in the abstract')
    return float(match.group(1)), float(match.group(2))


def pin_to_north(text):
    """tri_valid keeps its layer and width, but stands on the north edge."""
    block = pin_block(text, 'tri_valid')
    _, height = size_of(text)
    moved = re.sub(r'RECT\s+[\d.]+ [\d.]+ [\d.]+ [\d.]+ ;', f'RECT  100.008 {height - 0.084:.3f} 100.032 {height:g} ;',
                   block.group(0), count=1)
    return text[:block.start()] + moved + text[block.end():]


def pin_renamed(text):
    block = pin_block(text, 'out_data[5]')
    renamed = block.group(0).replace('out_data[5]', 'out_data[500]')
    return text[:block.start()] + renamed + text[block.end():]


def size_changed(text):
    width, height = size_of(text)
    return re.sub(r'SIZE [\d.]+ BY', f'SIZE {width + 0.054:.3f} BY', text, count=1)


def pin_layer_changed(text):
    """pclk on M6 where the south edge takes M7 alone."""
    block = pin_block(text, 'pclk')
    changed = block.group(0).replace('LAYER M7 ;', 'LAYER M6 ;')
    if changed == block.group(0):
        raise ValueError('pclk is not on M7')
    return text[:block.start()] + changed + text[block.end():]


def supply_without_straps(text):
    block = pin_block(text, 'VDD')
    kept = re.sub(r'^      LAYER M8 ;\n(^        RECT[^\n]*\n)+', '', block.group(0), flags=re.M)
    if kept == block.group(0):
        raise ValueError('VDD has no M8 shapes')
    return text[:block.start()] + kept + text[block.end():]


def obstruction_on_m8(text):
    width, height = size_of(text)
    if '  OBS\n' not in text:
        raise ValueError('no OBS in the abstract')
    return text.replace('  OBS\n', f'  OBS\n    LAYER M8 ;\n     RECT  0 0 {width:g} {height:g} ;\n', 1)


def obstruction_short(text):
    """M7 closed over the lower half of the outline only."""
    width, height = size_of(text)
    changed, count = re.subn(r'(LAYER M7 ;\n\s+RECT\s+0 0 [\d.]+) [\d.]+ ;', rf'\g<1> {height / 2:.3f} ;', text)
    if count != 1:
        raise ValueError('no whole M7 obstruction')
    return changed


def cut_short(text):
    return text[:len(text) // 2]


def writer_noise(text):
    """Another header line and a second M3 obstruction inside the closed outline."""
    width, height = size_of(text)
    changed = re.sub(r'^# generated-by:[^\n]*\n', '# generated-by: another writer\n', text, count=1, flags=re.M)
    if changed == text or '    LAYER M3 ;\n' not in changed:
        raise ValueError('no header line or no M3 obstruction')
    return changed.replace('    LAYER M3 ;\n', f'    LAYER M3 ;\n     RECT  1 1 {width / 2:.3f} {height / 2:.3f} ;\n', 1)


# Each bad abstract, with the exit status and the text that the check must print
PROBES = [
    ('pin_north', pin_to_north, 1, 'tri_valid (north in the abstract'),
    ('pin_renamed', pin_renamed, 1, 'pins in the abstract only: out_data[500]'),
    ('size', size_changed, 1, 'SIZE 285.876'),
    ('pin_layer', pin_layer_changed, 1, 'pclk on M6'),
    ('supply_m8', supply_without_straps, 1, 'supply pin VDD: on M9'),
    ('obstruction_m8', obstruction_on_m8, 1, 'obstructions on M8'),
    ('obstruction_short', obstruction_short, 1, 'do not cover the outline on M7'),
    ('cut_short', cut_short, 2, 'cannot run'),
]

# The same bad abstracts against the released one, with the text that the
# comparison must print, and copies that it must pass
RELEASE_TEXTS = {
    'pin_north': 'pin tri_valid shapes differ',
    'pin_renamed': 'pins in the abstract only: out_data[500]',
    'size': 'outline: SIZE 285.876',
    'pin_layer': 'pin pclk on M6, released on M7',
    'supply_m8': 'pin VDD on M9, released on M8 M9',
    'obstruction_m8': 'obstructions on M8: 1 shapes against 0',
    'obstruction_short': 'obstructions on M7: 1 shapes against 1',
    'cut_short': 'cannot run',
}
RELEASE_PASSES = [
    ('writer_noise', writer_noise, 'obstructions are the same'),
]


#------------------------------------------------------------------------------
# Runs
#------------------------------------------------------------------------------

def run_check(lef, options, report):
    if options.release:
        command = [sys.executable, COMPARE, '--release', options.release, '--abstract', lef, '--report', report]
    else:
        command = [sys.executable, CHECK, '--interface', options.interface,
                   '--level', 'rast_top', lef, options.def_path, '--report', report]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=TIMEOUT_S)
    except subprocess.TimeoutExpired:
        return None, 'time-out'
    return result.returncode, result.stdout + result.stderr


def main():
    parser = argparse.ArgumentParser(description='Run the abstract check, or the comparison with the released '
                                                 'abstract, on bad copies of the top abstract')
    parser.add_argument('--lef', required=True, help='the top abstract')
    parser.add_argument('--def', dest='def_path', help='the top\'s routed DEF, for the check')
    parser.add_argument('--interface', help='interface document with the port table, for the check')
    parser.add_argument('--release', help='the released top abstract, for the comparison')
    parser.add_argument('--out', required=True, help='folder of the bad abstracts')
    options = parser.parse_args()
    if not options.release and not (options.def_path and options.interface):
        parser.error('the check needs --def and --interface, the comparison --release')

    if options.release:
        tool = 'compare_abstract'
        probes = [(name, make, status, RELEASE_TEXTS[name]) for name, make, status, _ in PROBES]
        passes = RELEASE_PASSES
    else:
        tool = 'check_abstract'
        probes = PROBES
        passes = []

    try:
        with open(options.lef) as channel:
            good = channel.read()
        os.makedirs(options.out, exist_ok=True)
    except OSError as error:
        print(f'probe_abstract: cannot start: {error}')
        print('probe_abstract: FAIL')
        return 1

    rows = []
    status, output = run_check(options.lef, options, os.path.join(options.out, 'good.rpt'))
    good_passes = status == 0 and f'{tool}: PASS' in output
    rows.append(('good', 0, status, 'pass' if good_passes else 'FAIL'))
    if not good_passes:
        print(output.rstrip())

    for name, make, expected_text in passes:
        path = os.path.join(options.out, f'{name}.lef')
        try:
            with open(path, 'w') as channel:
                channel.write(make(good))
        except (OSError, ValueError) as error:
            rows.append((name, 0, f'not made: {error}', 'FAIL'))
            continue
        status, output = run_check(path, options, os.path.join(options.out, f'{name}.rpt'))
        passed = status == 0 and f'{tool}: PASS' in output and expected_text in output
        rows.append((name, 0, status, 'pass' if passed else 'FAIL'))
        if not passed:
            print(output.rstrip())

    for name, make, expected_status, expected_text in probes:
        path = os.path.join(options.out, f'{name}.lef')
        try:
            with open(path, 'w') as channel:
                channel.write(make(good))
        except (OSError, ValueError) as error:
            rows.append((name, expected_status, f'not made: {error}', 'FAIL'))
            continue
        status, output = run_check(path, options, os.path.join(options.out, f'{name}.rpt'))
        caught = (status == expected_status and f'{tool}: FAIL' in output
                  and expected_text in output and 'Traceback' not in output)
        rows.append((name, expected_status, status, 'caught' if caught else 'MISSED'))
        if not caught:
            print(output.rstrip())

    print(f'{"probe":<20} {"wanted":>6} {"exit":>6}  result')
    for name, wanted, status, result in rows:
        print(f'{name:<20} {wanted:>6} {str(status):>6}  {result}')
    failed = sum(1 for row in rows if row[3] in ('FAIL', 'MISSED'))
    if failed:
        print(f'probe_abstract: FAIL, {failed} of {len(rows)} runs')
        return 1
    if passes:
        print(f'probe_abstract: PASS, {len(passes) + 1} good abstracts pass the comparison and '
              f'{len(probes)} bad ones fail')
    else:
        print(f'probe_abstract: PASS, the good abstract passes and {len(probes)} bad ones fail')
    return 0


if __name__ == '__main__':
    sys.exit(main())
