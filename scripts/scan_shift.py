#!/usr/bin/env python3
#==============================================================================
# scan_shift.py
# Scan shift simulation through every chain
#==============================================================================

import argparse
import gzip
import os
import random
import re
import shlex
import subprocess
import sys

from gating_share import PHYSICAL_CELLS, Design, Flat, default_libraries, read_library

# Flop outputs change this long after the clock edge, so that the zero-delay
# clock tree never races the data of the next flop in the chain.
CLOCK_TO_Q_NS = 0.01
SHIFT_PERIOD_NS = 10.0
SEED = 7

STANDARD_CELL = re.compile(r'_ASAP7_75t_(SL|L|R)$')


#------------------------------------------------------------------------------
# Cell models
#------------------------------------------------------------------------------

def liberty_cells(paths, wanted):
    """Text of each wanted cell in the libraries, by name."""
    found = {}
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as channel:
            text = channel.read()
        starts = [(match.start(), match.group(1)) for match in re.finditer(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)', text, re.M)]
        for index, (start, name) in enumerate(starts):
            if name in wanted and name not in found:
                end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
                found[name] = text[start:end]
    return found


def expression(function):
    if re.search(r'[\w)]\s+[\w(!]', function):
        raise ValueError(f'function "{function}" joins terms without an operator')
    if re.search(r"[^\w\s()!*+^&|]", function):
        raise ValueError(f'function "{function}" has an unknown operator')
    text = function.replace('!', '~').replace('*', '&').replace('+', '|')
    return re.sub(r'\b([01])\b', r"1'b\1", text)


def cell_model(name, text):
    pins = []
    for match in re.finditer(r'^\s*pin\s*\(\s*"?(\w+)"?\s*\)', text, re.M):
        body = text[match.end():]
        following = re.search(r'^\s*(pin|ff|latch|statetable)\s*\(', body, re.M)
        body = body[:following.start()] if following else body
        direction = re.search(r'direction\s*:\s*(\w+)', body)
        function = re.search(r'\bfunction\s*:\s*"([^"]*)"', body)
        if direction and direction.group(1) in ('input', 'output'):
            pins.append((match.group(1), direction.group(1), function.group(1) if function else None))
    ports = ', '.join(pin for pin, _, _ in pins)
    lines = [f'module {name} ({ports});']
    lines += [f'  {direction} {pin};' for pin, direction, _ in pins]

    if 'clock_gating_integrated_cell' in text:
        names = {pin for pin, _, _ in pins}
        if names != {'GCLK', 'CLK', 'ENA', 'SE'}:
            raise ValueError(f'{name}: clock gate pins {sorted(names)}')
        lines += ['  reg enable_latched;',
                  '  always @(CLK or ENA or SE)',
                  '    if (!CLK)',
                  '      enable_latched = ENA | SE;',
                  '  assign GCLK = CLK & enable_latched;',
                  'endmodule']
        return '\n'.join(lines)

    for match in re.finditer(r'^\s*(ff|latch)\s*\(\s*(\w+)\s*,\s*(\w+)\s*\)\s*\{([^}]*)\}', text, re.M):
        kind, state, inverse, body = match.groups()
        fields = dict(re.findall(r'(\w+)\s*:\s*"([^"]*)"', body))
        if 'clear' in fields or 'preset' in fields:
            raise ValueError(f'{name}: asynchronous clear or preset is not modelled')
        lines += [f'  reg {state};', f'  wire {inverse} = ~{state};']
        if kind == 'ff':
            clock = fields['clocked_on']
            edge = f'negedge {clock[1:]}' if clock.startswith('!') else f'posedge {clock}'
            lines.append(f'  always @({edge}) {state} <= #({CLOCK_TO_Q_NS}) {expression(fields["next_state"])};')
        else:
            lines.append(f'  always @* if ({expression(fields["enable"])}) {state} <= #({CLOCK_TO_Q_NS}) '
                         f'{expression(fields["data_in"])};')

    for pin, direction, function in pins:
        if direction == 'output':
            if function is None:
                raise ValueError(f'{name}: output {pin} has no function')
            lines.append(f'  assign {pin} = {expression(function)};')
    lines.append('endmodule')
    return '\n'.join(lines)


def write_cell_models(path, cells, liberty_paths):
    texts = liberty_cells(liberty_paths, cells)
    missing = sorted(set(cells) - set(texts))
    if missing:
        raise ValueError(f'no library view of {", ".join(missing)}')
    with open(path, 'w') as channel:
        channel.write('`timescale 1ns/1ps\n\n')
        for name in sorted(cells):
            channel.write(cell_model(name, texts[name]) + '\n\n')


#------------------------------------------------------------------------------
# Chains in the netlist
#------------------------------------------------------------------------------

def trace_chain(flat, library, drivers, input_bit, output_bit):
    """Flops from the scan output back to the scan input, and the inversions."""
    target = flat.find(flat.ports[input_bit][1])
    net = flat.find(flat.ports[output_bit][1])
    flops = []
    inversions = 0
    while net != target:
        driver = drivers.get(net)
        if driver is None:
            raise ValueError(f'{output_bit}: the chain meets an undriven net or another port')
        index, pin = driver
        name, cell, pins = flat.leaves[index]
        if cell in library.flops:
            if 'SI' not in pins or pin != 'QN' or 'QN' not in pins:
                raise ValueError(f'{output_bit}: the chain meets {name} ({cell}) at {pin}')
            flops.append(name)
            inversions += 1
            net = flat.find(pins['SI'])
            continue
        source = library.follower_input(cell)
        if source is None:
            raise ValueError(f'{output_bit}: the chain meets logic at {name} ({cell})')
        if library.functions[(cell, pin)].lstrip('(').startswith('!'):
            inversions += 1
        net = flat.find(pins[source])
    return flops, inversions % 2


def chain_ports(flat):
    pairs = []
    for bit in sorted(flat.ports):
        if bit == 'scan_in' or bit.startswith('scan_in['):
            output = 'scan_out' + bit[len('scan_in'):]
            if output not in flat.ports:
                raise ValueError(f'{bit} has no {output}')
            pairs.append((bit, output))
    if not pairs:
        raise ValueError('no scan_in port')
    return sorted(pairs, key=lambda pair: int(re.sub(r'\D', '', pair[0]) or 0))


#------------------------------------------------------------------------------
# Bench
#------------------------------------------------------------------------------

def escaped(name):
    return name if re.fullmatch(r'[A-Za-z_][A-Za-z0-9_$]*', name) else f'\\{name} '


def reference(bit):
    match = re.fullmatch(r'(.+)\[(\d+)\]', bit)
    return f'{escaped(match.group(1))}[{match.group(2)}]' if match else escaped(bit)


def module_ports(module):
    """Ports by name: direction and highest index, or None for a single bit."""
    return {port: (module.directions.get(port, 'input'), max(module.ranges[port]) if port in module.ranges else None)
            for port in module.ports}


def write_bench(path, top, ports, chains, clocks, cycles):
    width = len(chains)
    lines = ['`timescale 1ns/1ps', '', 'module scan_shift_tb;']
    connections = []
    for base, (direction, highest) in ports.items():
        size = f'[{highest}:0] ' if highest is not None else ''
        if direction == 'input':
            value = "1'b1" if base in ('rst_n', 'presetn') else "'0"
            lines.append(f'  logic {size}{escaped(base)} = {value};')
        else:
            lines.append(f'  wire {size}{escaped(base)};')
        connections.append(f'.{escaped(base)}({escaped(base)})')
    lines += [
        f'  logic [{width - 1}:0] pattern [0:{cycles - 1}];',
        f'  logic [{width - 1}:0] sample;',
        '  integer cycle;',
        '  integer out;',
        '',
        f'  {top} dut ({", ".join(connections)});',
        '',
        '  initial begin',
        '    $readmemb("pattern.txt", pattern);',
        '    out = $fopen("samples.txt", "w");',
        "    scan_en = 1'b1;",
        f'    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin',
    ]
    for index, (input_bit, _) in enumerate(chains):
        lines.append(f'      {reference(input_bit)} = pattern[cycle][{index}];')
    lines.append(f'      #({SHIFT_PERIOD_NS / 2});')
    lines += [f"      {clock} = 1'b1;" for clock in clocks]
    lines.append(f'      #({SHIFT_PERIOD_NS / 2});')
    lines += [f"      {clock} = 1'b0;" for clock in clocks]
    for index, (_, output_bit) in enumerate(chains):
        lines.append(f'      sample[{index}] = {reference(output_bit)};')
    lines += [
        '      $fdisplay(out, "%b", sample);',
        '    end',
        '    $fclose(out);',
        '    $display("SCAN SHIFT DONE");',
        '    $finish;',
        '  end',
        'endmodule',
        '',
    ]
    with open(path, 'w') as channel:
        channel.write('\n'.join(lines))


#------------------------------------------------------------------------------
# Main
#------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description='Shift a pattern through every scan chain of a netlist')
    parser.add_argument('--netlist', required=True, help='the level netlist')
    parser.add_argument('--block', action='append', default=[], help='netlist of a block placed in the level')
    parser.add_argument('--model', action='append', default=[], help='simulation model of a macro')
    parser.add_argument('--clock', action='append', required=True, help='clock port, pulsed in every shift cycle')
    parser.add_argument('--out', required=True, help='work folder')
    parser.add_argument('--liberty', nargs='+', help='cell libraries (default: the kit\'s SS views)')
    options = parser.parse_args()

    command = shlex.split(os.environ.get('SCAN_SHIFT_RUN', ''))
    if not command:
        print('scan_shift: SCAN_SHIFT_RUN names no simulator command')
        print('scan_shift: FAIL')
        return 2

    try:
        for path in [options.netlist] + options.block + options.model:
            if not os.path.isfile(path):
                raise ValueError(f'missing {path}')
        os.makedirs(options.out, exist_ok=True)
        out = os.path.abspath(options.out)

        # Chains
        liberty = options.liberty or default_libraries()
        library = read_library(liberty)
        design = Design([options.netlist] + options.block)
        flat = Flat(design)
        drivers = flat.drivers(library)
        chains = chain_ports(flat)
        traced = [trace_chain(flat, library, drivers, *pair) for pair in chains]
        # Spare flops hold their clock on a tie cell and join no chain.
        def tied_clock(cell, pins):
            net = pins.get(library.clock_pins.get(cell, 'CLK'))
            driver = drivers.get(flat.find(net)) if net is not None else None
            return driver is not None and flat.leaves[driver[0]][1].startswith('TIE')

        flops = {name for name, cell, pins in flat.leaves if cell in library.flops and not tied_clock(cell, pins)}
        spares = sum(1 for _, cell, pins in flat.leaves if cell in library.flops and tied_clock(cell, pins))
        chained = [name for names, _ in traced for name in names]
        if len(set(chained)) != len(chained):
            raise ValueError('a flop stands in two chains')

        # Sources
        models = os.path.join(out, 'cells.v')
        cells = {cell for _, cell, _ in flat.leaves if STANDARD_CELL.search(cell) and not PHYSICAL_CELLS.match(cell)}
        write_cell_models(models, cells, liberty)

        longest = max(len(names) for names, _ in traced)
        cycles = 2 * longest + 16
        generator = random.Random(SEED)
        pattern = [[generator.randint(0, 1) for _ in chains] for _ in range(cycles)]
        with open(os.path.join(out, 'pattern.txt'), 'w') as channel:
            for row in pattern:
                channel.write(''.join(str(bit) for bit in reversed(row)) + '\n')
        ports = module_ports(design.top)
        for clock in options.clock:
            if clock not in ports:
                raise ValueError(f'no clock port {clock}')
        write_bench(os.path.join(out, 'bench.sv'), design.top.name, ports, chains, options.clock, cycles)
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f'scan_shift: cannot prepare the run: {error}')
        print('scan_shift: FAIL')
        return 2

    # Simulation
    sources = [os.path.abspath(path) for path in [models] + options.model + options.block + [options.netlist]]
    sources.append(os.path.join(out, 'bench.sv'))
    samples_path = os.path.join(out, 'samples.txt')
    if os.path.exists(samples_path):
        os.remove(samples_path)
    with open(os.path.join(out, 'sim.log'), 'w') as log:
        try:
            status = subprocess.run(command + sources, cwd=out, stdout=log, stderr=subprocess.STDOUT,
                                    stdin=subprocess.DEVNULL, timeout=3600).returncode
        except subprocess.TimeoutExpired:
            status = 'time-out'
        except OSError as error:
            print(f'scan_shift: cannot start the simulator: {error}')
            print('scan_shift: FAIL')
            return 2
    with open(os.path.join(out, 'sim.log')) as log:
        finished = 'SCAN SHIFT DONE' in log.read()
    if status != 0 or not finished or not os.path.exists(samples_path):
        print(f'scan_shift: the simulation failed ({status}), see {out}/sim.log')
        print('scan_shift: FAIL')
        return 1
    with open(samples_path) as channel:
        samples = [line.strip() for line in channel if line.strip()]

    # Comparison: the bit shifted in before edge k is seen after edge k + N - 1
    failed = 0
    print(f'{"chain":<24} {"flops":>6} {"inverts":>8} {"compared":>9} {"wrong":>6} {"unknown":>8}  result')
    for index, ((input_bit, output_bit), (names, inverts)) in enumerate(zip(chains, traced)):
        length = len(names)
        compared = wrong = unknown = 0
        for cycle in range(length - 1, cycles):
            if cycle >= len(samples):
                break
            seen = samples[cycle][len(samples[cycle]) - 1 - index]
            expected = str(pattern[cycle - length + 1][index] ^ inverts)
            compared += 1
            unknown += seen not in '01'
            wrong += seen != expected
        result = 'pass' if compared == cycles - length + 1 and wrong == 0 else 'FAIL'
        failed += result != 'pass'
        print(f'{input_bit + " to " + output_bit:<24} {length:>6} {"yes" if inverts else "no":>8} '
              f'{compared:>9} {wrong:>6} {unknown:>8}  {result}')

    print(f'scan_shift: {len(chained)} of {len(flops)} flops on {len(chains)} chain{"s" if len(chains) > 1 else ""}'
          f', {spares} spare flops with a tied clock left out')
    if len(chained) != len(flops):
        print(f'scan_shift: {len(flops) - len(chained)} flops in no chain')
        failed += 1
    if failed:
        print('scan_shift: FAIL')
        return 1
    print('scan_shift: PASS')
    return 0


if __name__ == '__main__':
    sys.exit(main())
