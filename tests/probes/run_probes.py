#!/usr/bin/env python3
#==============================================================================
# run_probes.py
# Own checks run on bad inputs
#==============================================================================

import argparse
import os
import re
import shlex
import shutil
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))

LANE_FINAL = 'build/rast_lane/final/rast_lane'
PROBE_TIMEOUT_S = 1200


#------------------------------------------------------------------------------
# Bad inputs
#------------------------------------------------------------------------------

def copy_cut(source, target, keep):
    """A copy of source holding only its first keep fraction of bytes."""
    with open(source, 'rb') as channel:
        data = channel.read()
    with open(target, 'wb') as channel:
        channel.write(data[:int(len(data) * keep)])
    return target


def copy_edited(source, target, old, new, count=1):
    with open(source) as channel:
        text = channel.read()
    if text.count(old) < count:
        raise ValueError(f'{source}: "{old.strip()}" not found')
    with open(target, 'w') as channel:
        channel.write(text.replace(old, new, count))
    return target


def copy_nets_cut(source, target, nets):
    """A SPEF cut cleanly after its first few nets, as a full disk leaves it."""
    kept = []
    ends = 0
    with open(source) as channel:
        for line in channel:
            kept.append(line)
            ends += line.startswith('*END')
            if ends == nets:
                break
    with open(target, 'w') as channel:
        channel.writelines(kept)
    return target


def copy_thinned(source, target, every):
    """A DEF with every n-th component line left out."""
    lines = []
    inside = False
    count = 0
    with open(source) as channel:
        for line in channel:
            if line.startswith('COMPONENTS '):
                inside = True
            elif line.startswith('END COMPONENTS'):
                inside = False
            elif inside and re.match(r'^\s*-\s', line):
                count += 1
                if count % every == 0:
                    continue
            lines.append(line)
    with open(target, 'w') as channel:
        channel.writelines(lines)
    return target


def shifted_instance(source, target, instance, dx):
    pattern = re.compile(rf'^(\s*-\s+{re.escape(instance)}\s+\S+\s+\+\s+\w+\s+\(\s*)(-?\d+)(\s)', re.M)
    with open(source) as channel:
        text = channel.read()
    text, found = pattern.subn(lambda match: f'{match.group(1)}{int(match.group(2)) + dx}{match.group(3)}', text)
    if found != 1:
        raise ValueError(f'{source}: {found} placements of {instance}')
    with open(target, 'w') as channel:
        channel.write(text)
    return target


def scratch_tree(folder, level, replaced):
    """A copy of the files that the floorplan check reads by relative path."""
    for path in (f'flow/{level}/settings.tcl', 'scripts/utilization.tcl'):
        target = os.path.join(folder, path)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        if path in replaced:
            replaced[path](os.path.join(ROOT, path), target)
        else:
            shutil.copyfile(os.path.join(ROOT, path), target)
    build = os.path.join(folder, 'build')
    os.makedirs(build, exist_ok=True)
    if not os.path.exists(os.path.join(build, level)):
        os.symlink(os.path.join(ROOT, 'build', level), os.path.join(build, level))
    return folder


#------------------------------------------------------------------------------
# Probes
#------------------------------------------------------------------------------

class Probe:
    def __init__(self, script, name, bad_input, expected, command, codes, message, cwd=ROOT, environment=None,
                 prepare=None):
        self.script = script
        self.name = name
        self.bad_input = bad_input
        self.expected = expected
        self.command = command
        self.codes = codes
        self.message = re.compile(message, re.M)
        self.cwd = cwd
        self.environment = environment or {}
        self.prepare = prepare


def probes(options, out):
    python = shlex.split(os.environ.get('PYTHON', 'python3'))
    layout = shlex.split(os.environ['CHECK_LAYOUT_RUN'])
    script = lambda name: os.path.join(ROOT, 'scripts', name)
    folder = lambda name: os.path.join(out, name)
    found = []

    # Clock gating share
    found += [
        Probe('gating_share.py', 'gating_short', 'tests/probes/gating_short.v, 11 of 12 flops gated',
              'share under 92%',
              python + [script('gating_share.py'), '--row', 'probe', 'tests/probes/gating_short.v'],
              {1}, r'^probe .*91\.67% .*FAIL$|^gating_share: FAIL.*$'),
        Probe('gating_share.py', 'gating_cut', 'lane final netlist cut at half its length',
              'netlist cannot be read',
              python + [script('gating_share.py'), '--row', 'cut lane', folder('gating_cut/rast_lane.v')],
              {1}, r'^cut lane .*cannot be read: .*$',
              prepare=lambda: copy_cut(f'{LANE_FINAL}.v', folder('gating_cut/rast_lane.v'), 0.5)),
        Probe('gating_share.py', 'gating_no_libraries', 'FLOW_HOME without the kit\'s libraries',
              'libraries missing',
              python + [script('gating_share.py'), '--row', 'probe', 'tests/probes/gating_short.v'],
              {1}, r'^expected 16 cell libraries in .*, found 0$',
              environment={'FLOW_HOME': folder('gating_no_libraries')},
              prepare=lambda: None),
    ]

    # Threshold share
    found += [
        Probe('vt_share.py', 'vt_heavy', 'tests/probes/vt_heavy.v, 3 of 10 cells SLVT', 'share over 28%',
              python + [script('vt_share.py'), '--row', 'probe', 'tests/probes/vt_heavy.v'],
              {1}, r'^probe .*30\.00% .*FAIL$'),
        Probe('vt_share.py', 'vt_missing', 'second netlist of a row missing', 'netlist cannot be read',
              python + [script('vt_share.py'), '--row', 'lane', f'{LANE_FINAL}.v',
                        '--row', 'missing', folder('vt_missing/rast_top.v')],
              {1}, r'^missing .*cannot be read: .*No such file.*$'),
        Probe('vt_share.py', 'vt_cut', 'lane final netlist cut at a third of its length',
              'netlist cannot be read',
              python + [script('vt_share.py'), '--row', 'cut lane', folder('vt_cut/rast_lane.v')],
              {1}, r'^cut lane .*cannot be read: .*$',
              prepare=lambda: copy_cut(f'{LANE_FINAL}.v', folder('vt_cut/rast_lane.v'), 0.33)),
    ]

    # Scan shift
    scan_environment = {'SCAN_SHIFT_RUN': os.environ['SCAN_SHIFT_RUN']}
    found += [
        Probe('scan_shift.py', 'scan_stuck', 'tests/probes/scan_stuck.v, one flop with SE tied low',
              'shifted pattern wrong',
              python + [script('scan_shift.py'), '--netlist', 'tests/probes/scan_stuck.v', '--clock', 'clk',
                        '--out', folder('scan_stuck')],
              {1}, r'^scan_in to scan_out .* [1-9]\d* +\d+  FAIL$', environment=scan_environment),
        Probe('scan_shift.py', 'scan_open', 'tests/probes/scan_open.v, SI of the third flop undriven',
              'chain broken',
              python + [script('scan_shift.py'), '--netlist', 'tests/probes/scan_open.v', '--clock', 'clk',
                        '--out', folder('scan_open')],
              {2}, r'^scan_shift: cannot prepare the run: .*undriven net.*$', environment=scan_environment),
        Probe('scan_shift.py', 'scan_missing', 'lane netlist path that does not exist', 'cannot prepare',
              python + [script('scan_shift.py'), '--netlist', folder('scan_missing/rast_lane.v'), '--clock', 'clk',
                        '--out', folder('scan_missing')],
              {2}, r'^scan_shift: cannot prepare the run: missing .*$', environment=scan_environment),
        Probe('scan_shift.py', 'scan_no_simulator', 'SCAN_SHIFT_RUN naming a command that does not exist',
              'cannot start',
              python + [script('scan_shift.py'), '--netlist', 'tests/probes/scan_stuck.v', '--clock', 'clk',
                        '--out', folder('scan_no_simulator')],
              {2}, r'^scan_shift: cannot start the simulator: .*$',
              environment={'SCAN_SHIFT_RUN': folder('scan_no_simulator/no-such-simulator')}),
    ]

    # Four-state reset
    sources = options.four_state_sources
    copied = [folder(f'four_state_reset/{os.path.basename(path)}') if path == 'rtl/rast_apb.sv' else path
              for path in sources]
    tb_cut = [folder('four_state_cut/rast_reset_tb.sv') if path.endswith('rast_reset_tb.sv') else path
              for path in sources]
    found += [
        Probe('four_state.sh', 'four_state_reset', 'rtl/rast_apb.sv copy without the reset of pslverr',
              'pslverr unknown after reset',
              ['bash', script('four_state.sh'), folder('four_state_reset/logs')] + copied,
              {1}, r'^four_state: FAIL, \d+ runs failed.*$',
              environment={'FOUR_STATE_RUN': os.environ['FOUR_STATE_RUN']},
              prepare=lambda: copy_edited('rtl/rast_apb.sv', folder('four_state_reset/rast_apb.sv'),
                                          "      pslverr <= 1'b0;\n", '')),
        Probe('four_state.sh', 'four_state_missing', 'a source path that does not exist', 'cannot run',
              ['bash', script('four_state.sh'), folder('four_state_missing/logs')] + sources[:-1]
              + [folder('four_state_missing/rast_reset_tb.sv')],
              {2}, r'^four_state: missing .*$',
              environment={'FOUR_STATE_RUN': os.environ['FOUR_STATE_RUN']}),
        Probe('four_state.sh', 'four_state_cut', 'testbench cut at half its length', 'no verdict',
              ['bash', script('four_state.sh'), folder('four_state_cut/logs')] + tb_cut,
              {1}, r'^four_state: FAIL, 6 runs failed.*$',
              environment={'FOUR_STATE_RUN': os.environ['FOUR_STATE_RUN']},
              prepare=lambda: copy_cut('tests/four_state/rast_reset_tb.sv', folder('four_state_cut/rast_reset_tb.sv'),
                                       0.5)),
    ]

    # Flat timing, on a top with the real ports and eight three-cell lanes
    timing = {'CORNER': 'ss', 'MODE': 'func', 'TOP_NETLIST': 'tests/probes/probe_top.v', 'TOP_SPEF': '',
              'TOP_CLOCK_TREE': '0', 'LANE_NETLIST': 'tests/probes/probe_lane.v',
              'LANE_SPEF': 'tests/probes/probe_lane.spef'}
    found += [
        Probe('flat_timing.tcl', 'timing_miss', 'probe_lane.spef with 200 fF on the net into the lane flop',
              'setup into the lanes negative',
              layout + [script('flat_timing.tcl')], {1}, r'^SS +func +setup +into_lanes +-\d+\.\d .*FAIL$',
              environment=dict(timing, LANE_SPEF=folder('timing_miss/rast_lane.spef'),
                               REPORTS=folder('timing_miss')),
              prepare=lambda: copy_edited('tests/probes/probe_lane.spef', folder('timing_miss/rast_lane.spef'),
                                          '2 state_reg:D 0.0004', '2 state_reg:D 0.2')),
        Probe('flat_timing.tcl', 'timing_seven_lanes', 'probe_top.v copy with seven lanes', 'cannot run',
              layout + [script('flat_timing.tcl')], {2}, r'^flat_timing: 7 lane instances, not 8$',
              environment=dict(timing, TOP_NETLIST=folder('timing_seven_lanes/rast_top.v'),
                               REPORTS=folder('timing_seven_lanes')),
              prepare=lambda: copy_edited('tests/probes/probe_top.v', folder('timing_seven_lanes/rast_top.v'),
                                          '  rast_lane u_lane_7 ', '  // rast_lane u_lane_7 ')),
        Probe('flat_timing.tcl', 'timing_missing', 'lane SPEF path that does not exist', 'cannot run',
              layout + [script('flat_timing.tcl')], {2}, r'^flat_timing: missing .*$',
              environment=dict(timing, LANE_SPEF=folder('timing_missing/rast_lane.spef'),
                               REPORTS=folder('timing_missing'))),
        Probe('flat_timing.tcl', 'timing_cut', 'probe_lane.spef cut inside a net', 'cannot run',
              layout + [script('flat_timing.tcl')], {1, 2}, r'^\[ERROR STA-\d+\] .*$',
              environment=dict(timing, LANE_SPEF=folder('timing_cut/rast_lane.spef'),
                               REPORTS=folder('timing_cut')),
              prepare=lambda: copy_cut('tests/probes/probe_lane.spef', folder('timing_cut/rast_lane.spef'), 0.7)),
        Probe('flat_timing.tcl', 'timing_cut_net', 'probe_lane.spef cut cleanly after three of five nets',
              'cannot run',
              layout + [script('flat_timing.tcl')], {2}, r'^flat_timing: \d+ of \d+ lane drivers have no parasitics.*$',
              environment=dict(timing, LANE_SPEF=folder('timing_cut_net/rast_lane.spef'),
                               REPORTS=folder('timing_cut_net')),
              prepare=lambda: copy_nets_cut('tests/probes/probe_lane.spef', folder('timing_cut_net/rast_lane.spef'),
                                            3)),
    ]

    # Power, with a bench that drives the same traffic in every run
    power = python + [script('power.py'), '--netlist', 'tests/probes/probe_top.v',
                      '--block', 'tests/probes/probe_lane.v', '--block-spef', 'tests/probes/probe_lane.spef',
                      '--model', 'sim/fakeregfile_128x64.v', '--model', 'rtl/rast_pkg.sv',
                      '--bench', 'tests/probes/probe_power_tb.sv', '--plusarg', '+period_ns=0.8889']
    power_environment = {'POWER_SIM_RUN': os.environ['POWER_SIM_RUN'], 'POWER_ACTIVITY': os.environ['POWER_ACTIVITY'],
                         'POWER_TOOL_RUN': os.environ['CHECK_LAYOUT_RUN'], 'TOP_CLOCK_TREE': '0'}
    saif = {'TOP_NETLIST': 'tests/probes/probe_top.v', 'TOP_SPEF': '', 'LANE_NETLIST': 'tests/probes/probe_lane.v',
            'LANE_SPEF': 'tests/probes/probe_lane.spef', 'SAIF_SCOPE': 'rast_tb/dut',
            'SAIF': folder('power_saif_cut/workload.saif'), 'REPORT': folder('power_saif_cut/workload.power.json')}
    found += [
        Probe('power.py', 'power_ratio', 'tests/probes/probe_power_tb.sv, idle traffic equal to full load',
              'idle over 15% of full load',
              power + ['--out', folder('power_ratio')], {1}, r'^idle .* 100\.0% +15%  FAIL$',
              environment=power_environment),
        Probe('power.py', 'power_missing', 'lane SPEF path that does not exist', 'cannot prepare',
              [word if word != 'tests/probes/probe_lane.spef' else folder('power_missing/rast_lane.spef')
               for word in power] + ['--out', folder('power_missing')],
              {2}, r'^power: cannot prepare the runs: missing .*$', environment=power_environment),
        Probe('power.tcl', 'power_saif_cut', 'activity file of the power_ratio run cut at 3 kB', 'cannot run',
              layout + ['scripts/power.tcl'], {1, 2}, r'^\[ERROR STA-\d+\] .*$', environment=saif,
              prepare=lambda: copy_cut(folder('power_ratio/workload.saif'), saif['SAIF'],
                                       3000 / os.path.getsize(folder('power_ratio/workload.saif')))),
        Probe('power.tcl', 'power_spef_cut_net', 'probe_lane.spef cut cleanly after three of five nets',
              'cannot run', layout + ['scripts/power.tcl'], {2},
              r'^power: \d+ of \d+ lane drivers have no parasitics.*$',
              environment=dict(saif, SAIF=folder('power_ratio/workload.saif'),
                               LANE_SPEF=folder('power_spef_cut_net/rast_lane.spef'),
                               REPORT=folder('power_spef_cut_net/workload.power.json')),
              prepare=lambda: copy_nets_cut('tests/probes/probe_lane.spef',
                                            folder('power_spef_cut_net/rast_lane.spef'), 3)),
    ]

    # Floorplan and utilization, on copies of the placed levels
    lane_design = folder('floorplan_copies/rast_lane.6_place.odb')
    lane_floorplan = folder('floorplan_copies/rast_lane.3_pdn.def')
    top_design = folder('floorplan_copies/rast_top.6_place.def')
    top_floorplan = folder('floorplan_copies/rast_top.3_pdn.def')
    lane_check = {'LEVEL': 'rast_lane', 'CHECK_DESIGN': lane_design, 'CHECK_FLOORPLAN': lane_floorplan}
    found += [
        Probe('floorplan_check.tcl', 'floorplan_utilization', 'lane 3_pdn.def copy without every fifth cell',
              'start utilization under 58% - 1', layout + [script('floorplan_check.tcl')],
              {1}, r'^MISS  design/start_utilization .*$',
              environment=dict(lane_check, CHECK_FLOORPLAN=folder('floorplan_utilization/3_pdn.def')),
              prepare=lambda: copy_thinned(lane_floorplan, folder('floorplan_utilization/3_pdn.def'), 5)),
        Probe('floorplan_check.tcl', 'floorplan_channel', 'top 6_place.def copy with u_lane1 moved 9 um right',
              'channel over 10 um', layout + [script('floorplan_check.tcl')],
              {1}, r'^MISS  design/channels .*$',
              environment={'LEVEL': 'rast_top', 'CHECK_DESIGN': folder('floorplan_channel/6_place.def'),
                           'CHECK_FLOORPLAN': top_floorplan},
              prepare=lambda: shifted_instance(top_design, folder('floorplan_channel/6_place.def'), 'u_lane1', 9000)),
        Probe('floorplan_check.tcl', 'floorplan_missing', 'placed lane database path that does not exist',
              'cannot run', layout + [script('floorplan_check.tcl')],
              {2}, r'^FLOORPLAN CHECK CANNOT RUN: .*$',
              environment=dict(lane_check, CHECK_DESIGN=folder('floorplan_missing/6_place.odb'))),
        Probe('floorplan_check.tcl', 'floorplan_cut', 'lane 3_pdn.def copy cut at 30%, after its components',
              'cannot run', layout + [script('floorplan_check.tcl')],
              {2}, r'^FLOORPLAN CHECK CANNOT RUN: .*cut short.*$',
              environment=dict(lane_check, CHECK_FLOORPLAN=folder('floorplan_cut/3_pdn.def')),
              prepare=lambda: copy_cut(lane_floorplan, folder('floorplan_cut/3_pdn.def'), 0.3)),
        Probe('floorplan_check.tcl', 'floorplan_cut_components', 'lane 3_pdn.def copy cut at 10%, inside its components',
              'cannot run', layout + [script('floorplan_check.tcl')],
              {2}, r'^FLOORPLAN CHECK CANNOT RUN: .*$',
              environment=dict(lane_check, CHECK_FLOORPLAN=folder('floorplan_cut_components/3_pdn.def')),
              prepare=lambda: copy_cut(lane_floorplan, folder('floorplan_cut_components/3_pdn.def'), 0.1)),
        Probe('floorplan_check.tcl', 'floorplan_design_cut', 'top 6_place.def copy cut at 60%', 'cannot run',
              layout + [script('floorplan_check.tcl')], {1, 2}, r'^(FLOORPLAN CHECK CANNOT RUN: .*|Error: .*)$',
              environment={'LEVEL': 'rast_top', 'CHECK_DESIGN': folder('floorplan_design_cut/6_place.def'),
                           'CHECK_FLOORPLAN': top_floorplan},
              prepare=lambda: copy_cut(top_design, folder('floorplan_design_cut/6_place.def'), 0.6)),
        Probe('utilization.tcl', 'utilization_cut', 'scripts/utilization.tcl copy cut at half its length',
              'cannot run', layout + [script('floorplan_check.tcl')],
              {2}, r'^FLOORPLAN CHECK CANNOT RUN: .*$', cwd=folder('utilization_cut'), environment=lane_check,
              prepare=lambda: scratch_tree(folder('utilization_cut'), 'rast_lane',
                                           {'scripts/utilization.tcl': lambda source, target:
                                            copy_cut(source, target, 0.5)})),
        Probe('utilization.tcl', 'utilization_missing', 'scripts/utilization.tcl left out of the tree', 'cannot run',
              layout + [script('floorplan_check.tcl')],
              {2}, r'^FLOORPLAN CHECK CANNOT RUN: couldn.t read file .*utilization\.tcl.*$',
              cwd=folder('utilization_missing'), environment=lane_check,
              prepare=lambda: scratch_tree(folder('utilization_missing'), 'rast_lane',
                                           {'scripts/utilization.tcl': lambda source, target: None})),
    ]
    # Sign-off summary
    summary = python + [script('signoff_summary.py'), '--pending', 'tests/probes/empty_pending',
                        '--level', 'rast_lane', '--own', 'power']
    found += [
        Probe('signoff_summary.py', 'summary_own_miss', 'power check exited 1, nothing pending',
              'miss not listed', summary + ['--steps', folder('summary_own_miss/steps')],
              {1}, r'^sign-off summary: 1 miss\(es\) that signoff/pending does not list$',
              prepare=lambda: summary_steps(folder('summary_own_miss/steps'), {
                  'signoff-rast_lane.log': 'SIGNOFF PASS rast_lane\n', 'signoff-rast_lane.status': '0\n',
                  'power.status': '1\n'})),
        Probe('signoff_summary.py', 'summary_no_verdict', 'sign-off log cut before its verdict',
              'miss not listed', summary + ['--steps', folder('summary_no_verdict/steps')],
              {1}, r'^signoff rast_lane +no verdict +MISS.*$',
              prepare=lambda: summary_steps(folder('summary_no_verdict/steps'), {
                  'signoff-rast_lane.log': 'PASS  lock\n', 'signoff-rast_lane.status': '0\n',
                  'power.status': '0\n'})),
    ]
    return found


def summary_steps(folder, files):
    """A step folder of the sign-off summary with the given files"""
    os.makedirs(folder, exist_ok=True)
    for name, text in files.items():
        with open(os.path.join(folder, name), 'w') as channel:
            channel.write(text)
    return folder


def copy_placed_levels(out):
    """Copies of the placed levels, so that a layout run elsewhere cannot change them under a probe."""
    target = os.path.join(out, 'floorplan_copies')
    os.makedirs(target, exist_ok=True)
    for level, stage in (('rast_lane', '6_place.odb'), ('rast_lane', '3_pdn.def'),
                         ('rast_top', '6_place.def'), ('rast_top', '3_pdn.def')):
        shutil.copyfile(f'build/{level}/{stage}', os.path.join(target, f'{level}.{stage}'))


#------------------------------------------------------------------------------
# Run
#------------------------------------------------------------------------------

def run(probe, out):
    work = os.path.join(out, probe.name)
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    log = os.path.join(out, f'{probe.name}.log')
    try:
        if probe.prepare:
            probe.prepare()
    except (OSError, ValueError) as error:
        return 'error', f'bad input not made: {error}', log
    environment = dict(os.environ, **probe.environment)
    begin = time.time()
    with open(log, 'w') as channel:
        channel.write(' '.join(shlex.quote(word) for word in probe.command) + '\n\n')
        channel.flush()
        try:
            status = subprocess.run(probe.command, cwd=probe.cwd, env=environment, stdout=channel,
                                    stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL,
                                    timeout=PROBE_TIMEOUT_S).returncode
        except subprocess.TimeoutExpired:
            status = 'time-out'
        except OSError as error:
            status = f'not started: {error}'
    with open(log) as channel:
        text = channel.read()
    match = probe.message.search(text)
    seen = match.group(0).strip() if match else '(expected message not seen)'
    if status in probe.codes and match:
        return 'pass', seen, log, status, time.time() - begin
    return 'FAIL', seen, log, status, time.time() - begin


def main():
    parser = argparse.ArgumentParser(description='Run every own check on inputs that it must fail')
    parser.add_argument('--out', required=True, help='work folder')
    parser.add_argument('--four-state-sources', nargs='+', required=True, help='sources of the four-state run')
    parser.add_argument('--only', nargs='+', help='names of the probes to run')
    options = parser.parse_args()

    for variable in ('CHECK_LAYOUT_RUN', 'FOUR_STATE_RUN', 'SCAN_SHIFT_RUN', 'POWER_SIM_RUN', 'POWER_ACTIVITY'):
        if not os.environ.get(variable):
            print(f'probes: {variable} is not set')
            print('probes: FAIL')
            return 2

    os.chdir(ROOT)
    out = os.path.abspath(options.out)
    os.makedirs(out, exist_ok=True)
    try:
        copy_placed_levels(out)
    except OSError as error:
        print(f'probes: the placed levels cannot be copied: {error}')
        print('probes: FAIL')
        return 2

    selected = [probe for probe in probes(options, out) if not options.only or probe.name in options.only]
    rows = []
    print(f'{"script":<20} {"probe":<25} {"exit":>5} {"seconds":>8}  result  message')
    for probe in selected:
        result = run(probe, out)
        if result[0] == 'error':
            result = ('FAIL', result[1], result[2], '-', 0.0)
        verdict, seen, log, status, seconds = result
        rows.append((probe, verdict, seen, status))
        print(f'{probe.script:<20} {probe.name:<25} {str(status):>5} {seconds:>8.1f}  {verdict:<6}  {seen}',
              flush=True)

    with open(os.path.join(out, 'probes.tsv'), 'w') as channel:
        channel.write('script\tprobe\tbad input\texpected failure\texit\tmessage seen\tresult\n')
        for probe, verdict, seen, status in rows:
            channel.write(f'{probe.script}\t{probe.name}\t{probe.bad_input}\t{probe.expected}\t{status}\t{seen}\t'
                          f'{verdict}\n')

    failed = sum(1 for row in rows if row[1] != 'pass')
    if failed or not rows:
        print(f'probes: FAIL, {failed} of {len(rows)} checks were not seen to fail as expected')
        return 1
    print(f'probes: PASS, every one of {len(rows)} checks failed on its bad input as expected')
    return 0


if __name__ == '__main__':
    sys.exit(main())
