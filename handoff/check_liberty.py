#!/usr/bin/env python3
#==============================================================================
# check_liberty.py
# Hand-off timing models against the final layout
#==============================================================================

import argparse
import json
import os
import re
import shlex
import subprocess
import sys

from liberty_text import LibertyError, parse, ports, the_cell

CORNERS = ('ss', 'ff')

# Agreement of each comparison in ps. Input pins agreed within 0.3 ps (top)
# and 0.1 ps (lanes) at SS and FF, and output pins within 0.86 and 0.81 ps
# (release 1.0). A model gives each output's delay at the pin, with the
# wire and vias from the driving cell to the pin (a median of 140 ohm on the
# lane's outputs) charged with the whole load as if it were lumped there,
# while flat timing sees that resistance and the top's wire as one
# network; the longer the top's wire, the larger the difference. The
# interpolation between the model's load points adds about 0.02 ps. One ps
# bounds both with room for a changed layout, and a wrong table moves a
# slack by far more.
MODEL_TOLERANCE_PS = 1.0
LANE_TOLERANCE_PS = 1.0

# The resets' wires are bounded by a max delay without clock latency, which
# a model cannot hold. Its setup arcs count from the clock pin and read
# optimistic by the first synchronizer stage's clock insertion delay, so
# these setup slacks are listed, not judged.
UNJUDGED_SETUP = ('rst_n', 'presetn')

# Known misses: check, corner and pin, with the largest difference in ps,
# as printed to three places, that is accepted there. Each stands in signoff/pending with its cause, is
# printed with its figure, and fails the check once it reads further out.
LISTED_MISSES = {
    ('lane setup', 'ss', 'u_lane2/tri_credit'): 1.027,
}

# Lane power read back against the power put into its view
POWER_TOLERANCE_PCT = 0.1


class CannotRun(Exception):
    pass


def session(command, side, corner, table, log, **files):
    """The lines of the table that one session writes"""
    environment = dict(os.environ, SIDE=side, CORNER=corner, TABLE=table, **files)
    if os.path.exists(table):
        os.remove(table)
    with open(log, 'w') as channel:
        status = subprocess.run(command + ['handoff/check_liberty.tcl'], stdout=channel, stderr=subprocess.STDOUT,
                                stdin=subprocess.DEVNULL, env=environment).returncode
    if status != 0 or not os.path.isfile(table):
        raise CannotRun(f'the {side} session at {corner} ended with {status}, see {log}')
    with open(table) as channel:
        return channel.read().splitlines()


def slack_table(lines, table):
    slacks = {}
    if not lines or lines[0].split() != ['pin', 'setup_ps', 'hold_ps']:
        raise CannotRun(f'{table} has no header line')
    for line in lines[1:]:
        words = line.split()
        if len(words) != 3:
            raise CannotRun(f'unparsed line in {table}: {line}')
        try:
            slacks[words[0]] = tuple(None if word == 'none' else float(word) for word in words[1:])
        except ValueError:
            raise CannotRun(f'unparsed line in {table}: {line}')
    if not slacks:
        raise CannotRun(f'{table} lists no pins')
    return slacks


def wrapper(library_path, cell_name, module, out):
    """A netlist that holds one instance of the cell, each pin tied to a port
    of the same name"""
    try:
        text, library = read_library(library_path)
        cell = the_cell(library, cell_name)
        found = ports(text, library, cell)
    except LibertyError as error:
        raise CannotRun(f'{library_path}: {error}')
    if not found:
        raise CannotRun(f'{library_path}: {cell_name} has no pins')
    lines = [f'module {module} ({", ".join(name for name, _, _ in found)});']
    for name, direction, bits in found:
        lines.append(f'  {direction} {f"[{bits[0]}:{bits[1]}] " if bits else ""}{name};')
    connections = ',\n    '.join(f'.{name}({name})' for name, _, _ in found)
    lines += [f'  {cell_name} u_{cell_name} (\n    {connections});', 'endmodule', '']
    with open(out, 'w') as channel:
        channel.write('\n'.join(lines))
    return out


def read_library(path):
    if not os.path.isfile(path):
        raise CannotRun(f'missing {path}')
    with open(path) as channel:
        text = channel.read()
    return text, parse(text)


def compare(name, corner, reference, other, tolerance, index, unjudged=()):
    """One row of the report: pins compared, the largest difference and the
    pins out of tolerance"""
    misses = []
    listed = []
    known = []
    compared = 0
    worst = (0.0, '-')
    for pin in sorted(set(reference) | set(other)):
        if pin not in reference or pin not in other:
            misses.append((pin, 'in one session only'))
            continue
        first, second = reference[pin][index], other[pin][index]
        if pin in unjudged:
            listed.append((pin, first, second))
            continue
        if first is None and second is None:
            continue
        if first is None or second is None:
            misses.append((pin, f'timed in one session only ({first} against {second})'))
            continue
        compared += 1
        difference = second - first
        if abs(difference) > abs(worst[0]):
            worst = (difference, pin)
        if abs(difference) > tolerance:
            accepted = LISTED_MISSES.get((name, corner, pin))
            if accepted is not None and round(abs(difference), 3) <= accepted:
                known.append((pin, difference, accepted))
            else:
                misses.append((pin, f'differs by {difference:+.3f} ps ({second:.3f} against {first:.3f})'))
    if compared == 0:
        misses.append(('-', 'no pin timed in both sessions'))
    return {'check': name, 'corner': corner, 'compared': compared, 'worst': worst[0], 'at': worst[1],
            'tolerance': tolerance, 'misses': misses, 'listed': listed, 'known': known}


def lane_power(report):
    """Mean power of a lane on the workload and its leakage, in W"""
    try:
        with open(report) as channel:
            lanes = json.load(channel)['lanes']
        totals = [lane['internal_w'] + lane['switching_w'] + lane['leakage_w'] for lane in lanes]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise CannotRun(f'{report}: {error}')
    if len(totals) != 8:
        raise CannotRun(f'{report} gives {len(totals)} lanes, not 8')
    return sum(totals) / len(totals)


def main():
    parser = argparse.ArgumentParser(description='Hand-off timing models against the final layout')
    parser.add_argument('--top-model', action='append', default=[], metavar='CORNER=LIB', required=True)
    parser.add_argument('--lane-view', action='append', default=[], metavar='CORNER=LIB', required=True)
    parser.add_argument('--sdc', action='append', default=[], metavar='CORNER=SDC', required=True)
    parser.add_argument('--lane-power-view', required=True, help='the lane view with power, TT')
    parser.add_argument('--lane-power', required=True, help='lane power of the workload, JSON')
    parser.add_argument('--library', action='append', default=[], help='hand-off Liberty file to read back')
    parser.add_argument('--corners', default=','.join(CORNERS))
    parser.add_argument('--parts', default='model,lane,files')
    parser.add_argument('--work', required=True)
    parser.add_argument('--report', required=True)
    options = parser.parse_args()

    rows = []
    read_rows = []
    power_row = None
    try:
        command = shlex.split(os.environ.get('CHECK_RUN', ''))
        if not command:
            raise CannotRun('CHECK_RUN names no command')
        corners = options.corners.split(',')
        parts = options.parts.split(',')
        if set(corners) - set(CORNERS) or set(parts) - {'model', 'lane', 'files'}:
            raise CannotRun(f'unknown corner or part in {options.corners} {options.parts}')
        models, views, sdcs = ({}, {}, {})
        for given, found in ((options.top_model, models), (options.lane_view, views), (options.sdc, sdcs)):
            for word in given:
                corner, _, path = word.partition('=')
                found[corner] = path
        for corner in corners:
            for found in (models, views, sdcs):
                if corner not in found or not os.path.isfile(found[corner]):
                    raise CannotRun(f'missing {found.get(corner, "a file")} of corner {corner}')
        os.makedirs(options.work, exist_ok=True)

        def tables(side, corner, **files):
            base = os.path.join(options.work, f'{side}_{corner}')
            return slack_table(session(command, side, corner, base + '.slacks', base + '.log', **files),
                               base + '.slacks')

        # Top model against its database
        if 'model' in parts:
            for corner in corners:
                netlist = wrapper(models[corner], 'rast_top', 'rast_top_wrapper',
                                  os.path.join(options.work, f'rast_top_wrapper_{corner}.v'))
                model = tables('model', corner, MODEL=models[corner], WRAPPER=netlist, SDC=sdcs[corner])
                database = tables('database', corner, LANE_VIEW=views[corner], SDC=sdcs[corner])
                rows.append(compare('model setup', corner, database, model, MODEL_TOLERANCE_PS, 0, UNJUDGED_SETUP))
                rows.append(compare('model hold', corner, database, model, MODEL_TOLERANCE_PS, 1))

        # Lane views against flat timing
        if 'lane' in parts:
            for corner in corners:
                by_views = tables('views', corner, LANE_VIEW=views[corner])
                flat = tables('flat', corner)
                for name, index in (('lane setup', 0), ('lane hold', 1)):
                    rows.append(compare(name, corner, flat, by_views, LANE_TOLERANCE_PS, index))

        # Files read alone, lane power
        if 'files' in parts:
            for path in options.library:
                library = os.path.splitext(os.path.basename(path))[0]
                base = os.path.join(options.work, f'read_{library}')
                found = session(command, 'read', library.rsplit('_', 1)[-1], base + '.txt', base + '.log',
                                MODEL=path)
                with open(base + '.log') as channel:
                    messages = re.findall(r'^\[(?:WARNING|ERROR)[^\n]*', channel.read(), re.M)
                read_rows.append((library, found == [f'read {library}'], messages))
            if not read_rows:
                raise CannotRun('no hand-off Liberty file to read')

            intended_w = lane_power(options.lane_power)
            netlist = wrapper(options.lane_power_view, 'rast_lane', 'rast_lane_wrapper',
                              os.path.join(options.work, 'rast_lane_wrapper_tt.v'))
            base = os.path.join(options.work, 'power_tt')
            found = session(command, 'power', 'tt', base + '.txt', base + '.log', MODEL=options.lane_power_view,
                            WRAPPER=netlist)
            words = found[0].split() if len(found) == 1 else []
            if len(words) != 2 or words[0] != 'power_w' or not re.fullmatch(r'[-+.\deE]+', words[1]):
                raise CannotRun(f'unparsed power in {base}.txt')
            power_row = (intended_w * 1e3, float(words[1]) * 1e3)
    except (CannotRun, LibertyError, OSError) as error:
        print(f'check_liberty: FAIL, cannot run: {error}')
        return 2

    # Report
    lines = [f'{"check":<12} {"corner":<6} {"pins":>5} {"worst_ps":>9} {"at":<28} {"limit_ps":>8}  result']
    failed = []
    for row in rows:
        result = 'FAIL' if row['misses'] else 'MISS, listed' if row['known'] else 'pass'
        lines.append(f'{row["check"]:<12} {row["corner"]:<6} {row["compared"]:>5} {row["worst"]:>+9.3f} '
                     f'{row["at"]:<28} {row["tolerance"]:>8.1f}  {result}')
        for pin, text in row['misses']:
            failed.append(f'{row["check"]} {row["corner"]}: {pin} {text}')
    known = [(row, pin, difference, accepted) for row in rows for pin, difference, accepted in row['known']]
    if known:
        lines.append('')
        lines.append(f'{"listed miss":<12} {"corner":<6} {"pin":<28} {"diff_ps":>9} {"limit_ps":>8} {"listed_ps":>9}')
        for row, pin, difference, accepted in known:
            lines.append(f'{row["check"]:<12} {row["corner"]:<6} {pin:<28} {difference:>+9.3f} '
                         f'{row["tolerance"]:>8.1f} {accepted:>9.3f}')
    listed = [(row, pin, first, second) for row in rows for pin, first, second in row['listed']]
    if listed:
        lines.append('')
        lines.append(f'{"not judged":<12} {"corner":<6} {"pin":<10} {"database":>9} {"model":>9}')
        for row, pin, first, second in listed:
            shown = [f'{value:>9.1f}' if value is not None else f'{"none":>9}' for value in (first, second)]
            lines.append(f'{row["check"]:<12} {row["corner"]:<6} {pin:<10} {shown[0]} {shown[1]}')
    if read_rows:
        lines.append('')
        lines.append(f'{"read alone":<28} {"messages":>8}  result')
        for library, named, messages in read_rows:
            result = 'pass' if named and not messages else 'FAIL'
            lines.append(f'{library + ".lib":<28} {len(messages):>8}  {result}')
            if not named:
                failed.append(f'read {library}.lib: the file holds no library {library}')
            for message in messages:
                failed.append(f'read {library}.lib: {message}')
    if power_row:
        intended, read = power_row
        share = 100.0 * (read - intended) / intended
        result = 'pass' if abs(share) <= POWER_TOLERANCE_PCT else 'FAIL'
        lines.append('')
        lines.append(f'{"power":<12} {"corner":<6} {"intended_mw":>12} {"read_mw":>9} {"diff_pct":>9} '
                     f'{"limit_pct":>9}  result')
        lines.append(f'{"lane view":<12} {"tt":<6} {intended:>12.4f} {read:>9.4f} {share:>+9.3f} '
                     f'{POWER_TOLERANCE_PCT:>9.1f}  {result}')
        if result != 'pass':
            failed.append(f'lane power tt: {read:.4f} mW read back against {intended:.4f} mW')
    os.makedirs(os.path.dirname(os.path.abspath(options.report)), exist_ok=True)
    with open(options.report, 'w') as channel:
        channel.write('\n'.join(lines) + '\n')
        if failed:
            channel.write('\nout of tolerance:\n' + '\n'.join(f'  {line}' for line in failed) + '\n')
    print('\n'.join(lines))
    for line in failed[:20]:
        print(f'check_liberty: {line}')
    if len(failed) > 20:
        print(f'check_liberty: and {len(failed) - 20} more in {options.report}')
    if failed:
        print(f'check_liberty: FAIL, {len(failed)} findings, see {options.report}')
        return 1
    for row, pin, difference, accepted in known:
        print(f'check_liberty: MISS, listed: {row["check"]} {row["corner"]}: {pin} differs by {difference:+.3f} ps '
              f'against the {row["tolerance"]:.1f} ps bound (listed up to {accepted:.3f} ps)')
    print(f'check_liberty: PASS, {len(rows)} slack comparisons, {len(known)} listed misses, '
          f'{len(read_rows)} files read, {"power view within tolerance" if power_row else "power view not checked"}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
