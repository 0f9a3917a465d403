#!/usr/bin/env python3
#==============================================================================
# signoff_summary.py
# Summary of the sign-off runs and own checks
#==============================================================================

import argparse
import fnmatch
import json
import os
import sys

VERDICTS = ('PASS', 'OPEN', 'PARTIAL', 'FAIL', 'ERROR')


#------------------------------------------------------------------------------
# Pending list
#------------------------------------------------------------------------------

def read_pending(path):
    keys = []
    with open(path) as channel:
        for line in channel:
            if line.strip() and not line.startswith('#'):
                keys.append(line.split()[0])
    return keys


def listed(key, pending):
    return any(fnmatch.fnmatchcase(key, pattern) for pattern in pending)


#------------------------------------------------------------------------------
# Steps
#------------------------------------------------------------------------------

def read_status(folder, step):
    path = os.path.join(folder, step + '.status')
    if not os.path.exists(path):
        return None
    with open(path) as channel:
        text = channel.read().strip()
    return int(text) if text.lstrip('-').isdigit() else None


def signoff_verdict(folder, level):
    """Verdict line of a sign-off run, and the checks that failed in it"""
    log = os.path.join(folder, 'signoff-%s.log' % level)
    verdict = None
    if os.path.exists(log):
        with open(log) as channel:
            for line in channel:
                if line.startswith('SIGNOFF '):
                    word = line.split()[1].rstrip(':')
                    if word in VERDICTS:
                        verdict = word
    failed = []
    report = os.path.join(folder, 'report-%s.json' % level)
    if os.path.exists(report):
        with open(report) as channel:
            checks = json.load(channel).get('checks', {})
        for name, check in sorted(checks.items()):
            if check.get('status') == 'fail':
                items = [item['name'] for item in check.get('items', []) if item.get('status') == 'fail']
                failed.append('%s (%s)' % (name, ', '.join(items)) if items else name)
    return verdict, failed


#------------------------------------------------------------------------------
# Main
#------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Summary of the sign-off runs and own checks")
    parser.add_argument('--steps', required=True, help='folder of step logs and exit codes')
    parser.add_argument('--pending', required=True)
    parser.add_argument('--level', action='append', default=[], help='level signed off, in order')
    parser.add_argument('--own', action='append', default=[], help='own check, a make target')
    arguments = parser.parse_args()

    pending = read_pending(arguments.pending)
    rows = []
    misses = 0

    for level in arguments.level:
        status = read_status(arguments.steps, 'signoff-' + level)
        verdict, failed = signoff_verdict(arguments.steps, level)
        if verdict is None or status is None:
            result, ok = 'no verdict', False
        else:
            result = 'SIGNOFF ' + verdict
            ok = verdict in ('PASS', 'OPEN') and status == 0
        detail = '; '.join(failed) if failed else ''
        if verdict == 'OPEN':
            detail = 'pending: ' + detail
        rows.append(('signoff ' + level, result, 'ok' if ok else 'MISS', detail))
        misses += not ok

    for step in arguments.own:
        status = read_status(arguments.steps, step)
        if status is None:
            rows.append((step, 'did not run', 'MISS', ''))
            misses += 1
        elif status == 0:
            rows.append((step, 'pass', 'ok', ''))
        elif listed('own:' + step, pending):
            rows.append((step, 'fail', 'pending', 'listed as own:' + step))
        else:
            rows.append((step, 'fail', 'MISS', 'see %s.log' % os.path.join(arguments.steps, step)))
            misses += 1

    width = max(len(row[0]) for row in rows) if rows else 10
    print('%-*s  %-16s %-8s %s' % (width, 'step', 'result', 'judged', 'detail'))
    for row in rows:
        print('%-*s  %-16s %-8s %s' % (width, row[0], row[1], row[2], row[3]))
    if misses:
        print('sign-off summary: %d miss(es) that signoff/pending does not list' % misses)
        return 1
    print('sign-off summary: every step passed or is listed in signoff/pending')
    return 0


if __name__ == '__main__':
    sys.exit(main())
