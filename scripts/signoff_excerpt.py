#!/usr/bin/env python3
#==============================================================================
# signoff_excerpt.py
# Short excerpt of one whole sign-off run's log for runs/signoff/
#==============================================================================

# Keeps every verdict line of the run and its closing lines, and of the
# notes only those that say what a check read or left out (the DRC deck's
# windows, incomplete proofs, estimates). The build folder's absolute path
# is written as 'build'.

import argparse
import re
import sys

KEPT_NOTES = ('deck ran', 'markers lie', 'not a full proof', 'estimates', 'not flat')
NOTED_CHECKS = ('drc', 'rtl', 'slack', 'power')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--log', required=True, help='log of the sign-off run')
    parser.add_argument('--build', required=True, help='absolute path of the build folder of the run')
    parser.add_argument('--title', required=True, help='what the run was, for the first line')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    with open(args.log) as channel:
        lines = channel.read().splitlines()
    kept = []
    check = None
    verdicts = 0
    for line in lines:
        if line.startswith('        note:'):
            if check in NOTED_CHECKS and any(text in line for text in KEPT_NOTES):
                kept.append(line)
            continue
        match = re.match(r'^(PASS|FAIL|N/A)\s+(\S+)', line)
        check = match.group(2) if match else None
        if match:
            verdicts += 1
        kept.append(line.replace(args.build.rstrip('/'), 'build'))
    if verdicts == 0 or not any(line.startswith('SIGNOFF ') for line in kept):
        sys.exit(f'signoff_excerpt: {args.log} has no verdict lines or no closing verdict')

    header = (f"# Excerpt of {args.title}, written by scripts/signoff_excerpt.py from the "
              f"run's log (most notes left out)")
    with open(args.out, 'w') as channel:
        channel.write(header + '\n' + '\n'.join(kept) + '\n')


if __name__ == '__main__':
    main()
