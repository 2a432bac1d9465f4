#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import shutil
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
PDK_ROOT = os.environ.get('PDK_ROOT', '/opt/pdk')
YOSYS = os.environ.get('YOSYS', 'yosys')
VERILATOR = os.environ.get('VERILATOR', 'verilator')

CELL_LIB = os.path.join(PDK_ROOT, 'ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib')
SRAM_DIR = os.path.join(PDK_ROOT, 'ihp-sg13g2/libs.ref/sg13g2_sram/verilog')
SRAM_CORES = ['RM_IHPSG13_1P_core_behavioral_bm_bist.v', 'RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v']

# Pin assignment of the chains in test mode
CHAIN_PINS = [
    ('clk_core', 'fab_in_data[0]', 'fab_out_data[0]'),
    ('clk_core', 'fab_in_data[1]', 'fab_out_data[1]'),
    ('clk_core', 'fab_in_data[2]', 'fab_out_data[2]'),
    ('clk_core', 'fab_in_data[3]', 'fab_out_data[3]'),
    ('clk_core', 'fab_in_data[4]', 'fab_out_data[4]'),
    ('clk_fab', 'fab_in_data[5]', 'fab_out_data[5]'),
    ('clk_line_w', 'w_rx_data[0]', 'w_tx_data[0]'),
    ('clk_line_e', 'e_rx_data[0]', 'e_tx_data[0]'),
]
# Repair may upsize a scan flop, so every drive strength counts.
SCAN_FLOP = re.compile(r'^sg13g2_sdfrbpq_\d+$')
EXTRA_CYCLES = 256           # compared bits on the longest chain

INSTANCE = re.compile(r'^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;', re.S | re.M)
PIN = re.compile(r'\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)')
KEYWORDS = {'module', 'input', 'output', 'inout', 'wire', 'reg', 'assign', 'endmodule', 'supply0', 'supply1'}


class SetupError(Exception):
    pass


def read_chains(path):
    if not os.path.isfile(path):
        raise SetupError('chain list %s not found' % path)
    chains = {}
    current = None
    header = re.compile(r'^chain (\d+) (\S+) (\S+) (\S+) (\d+)$')
    flop = re.compile(r'^  (\S+)$')
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip('\n')
            if not line.strip():
                continue
            match = header.match(line)
            if match:
                index = int(match.group(1))
                if index in chains:
                    raise SetupError('%s:%d: chain %d listed twice' % (path, number, index))
                current = {'index': index, 'clock': match.group(2), 'head': match.group(3),
                           'tail': match.group(4), 'length': int(match.group(5)), 'flops': []}
                chains[index] = current
                continue
            match = flop.match(line)
            if match and current is not None:
                current['flops'].append(match.group(1))
                continue
            raise SetupError('%s:%d: cannot parse "%s"' % (path, number, line))
    if sorted(chains) != list(range(len(CHAIN_PINS))):
        raise SetupError('%s: expected chains 0 to %d, found %s' % (path, len(CHAIN_PINS) - 1,
                         ' '.join(str(index) for index in sorted(chains)) or 'none'))
    seen = {}
    for index, chain in sorted(chains.items()):
        if (chain['clock'], chain['head'], chain['tail']) != CHAIN_PINS[index]:
            raise SetupError('chain %d: expected %s %s %s, the list gives %s %s %s' % (
                (index,) + CHAIN_PINS[index] + (chain['clock'], chain['head'], chain['tail'])))
        if chain['length'] < 1 or chain['length'] != len(chain['flops']):
            raise SetupError('chain %d: stated length %d, %d flops listed' % (
                index, chain['length'], len(chain['flops'])))
        for name in chain['flops']:
            if name in seen:
                raise SetupError('flop %s is on chains %d and %d' % (name, seen[name], index))
            seen[name] = index
    return [chains[index] for index in sorted(chains)]


def read_netlist(path):
    if not os.path.isfile(path):
        raise SetupError('netlist %s not found' % path)
    with open(path) as handle:
        text = handle.read()
    if not re.search(r'^\s*module\s+inchworm\s*\(', text, re.M):
        raise SetupError('%s: no module inchworm' % path)
    cells = {}
    for match in INSTANCE.finditer(text):
        cell = match.group(1)
        if cell in KEYWORDS:
            continue
        cells[match.group(2).lstrip('\\')] = cell
    if not cells:
        raise SetupError('%s: no cell instances found' % path)
    return cells


def check_flops(chains, cells):
    scan_flops = {name for name, cell in cells.items() if SCAN_FLOP.match(cell)}
    for chain in chains:
        for name in chain['flops']:
            if name not in cells:
                raise SetupError('chain %d: flop %s is not in the netlist' % (chain['index'], name))
            if not SCAN_FLOP.match(cells[name]):
                raise SetupError('chain %d: %s is a %s, not a scan flop' % (chain['index'], name, cells[name]))
    listed = sum(len(chain['flops']) for chain in chains)
    return len(scan_flops), len(scan_flops) - listed


def run(command, log, cwd=None):
    with open(log, 'w') as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd)
    if result.returncode != 0:
        with open(log) as handle:
            tail = handle.readlines()[-20:]
        sys.stdout.write(''.join(tail))
        raise SetupError('%s failed, see %s' % (command[0], log))


def digest(paths, extra):
    hasher = hashlib.md5()
    for path in paths:
        with open(path, 'rb') as handle:
            hasher.update(handle.read())
    hasher.update(repr(extra).encode())
    return hasher.hexdigest()


def build_model(netlist, cells, work):
    for tool in (YOSYS, VERILATOR):
        if shutil.which(tool) is None:
            raise SetupError('%s not found' % tool)
    for path in [CELL_LIB] + [os.path.join(SRAM_DIR, name) for name in SRAM_CORES]:
        if not os.path.isfile(path):
            raise SetupError('%s not found' % path)
    os.makedirs(work, exist_ok=True)

    # STANDARD CELL MODELS
    # read_liberty drops the clock gates, whose function is a statetable, so their model
    # comes from this folder.
    cell_models = os.path.join(work, 'cells.v')
    run([YOSYS, '-q', '-p', 'read_liberty -ignore_miss_func %s; write_verilog -noattr %s'
         % (CELL_LIB, cell_models)], os.path.join(work, 'cells.log'))

    # MACRO MODELS AND MISSING CELLS
    own_models = [os.path.join(HERE, 'clock_gate.v'), os.path.join(HERE, 'pad_cells.v')]
    modules = set()
    for path in [cell_models] + own_models:
        with open(path) as handle:
            modules.update(re.findall(r'^\s*module\s+(\w+)', handle.read(), re.M))
    sources = [cell_models] + own_models
    missing = []
    for cell in sorted(set(cells.values())):
        if cell in modules or cell == 'inchworm':
            continue
        sram = os.path.join(SRAM_DIR, cell + '.v')
        if cell.startswith('RM_IHPSG13_') and os.path.isfile(sram):
            sources.append(sram)
        else:
            missing.append(cell)
    if missing:
        raise SetupError('no simulation model for %s' % ' '.join(missing))
    sources += [os.path.join(SRAM_DIR, name) for name in SRAM_CORES]
    sources += [netlist, os.path.join(HERE, 'scan_shift_tb.sv')]

    # VERILATOR BUILD
    # The SRAM models are read with FUNCTIONAL, since their timing branch routes every
    # input through timing-check nets that Verilator leaves undriven.
    flags = ['--binary', '--timing', '-j', '4', '--build-jobs', '4', '--timescale', '1ns/1ps',
             '-Wno-fatal', '-Wno-lint', '-Wno-style', '-DFUNCTIONAL',
             '--x-assign', 'unique', '--x-initial', 'unique', '--top-module', 'scan_shift_tb']
    model = os.path.join(work, 'model')
    binary = os.path.join(model, 'Vscan_shift_tb')
    stamp = os.path.join(model, 'sources.md5')
    key = digest(sources, flags)
    if os.path.isfile(binary) and os.path.isfile(stamp) and open(stamp).read() == key:
        print('model: %s is up to date' % binary)
        return binary
    shutil.rmtree(model, ignore_errors=True)
    start = time.time()
    run([VERILATOR] + flags + ['-Mdir', model] + sources, os.path.join(work, 'verilator.log'))

    # Only the binary is kept, since the objects take some hundred megabytes.
    for name in os.listdir(model):
        if os.path.join(model, name) != binary:
            os.remove(os.path.join(model, name))
    with open(stamp, 'w') as handle:
        handle.write(key)
    print('model: built in %.0f s' % (time.time() - start))
    return binary


def simulate(binary, cycles, seed, work):
    log = os.path.join(work, 'shift.log')
    if os.path.exists(log):
        os.remove(log)
    # Uninitialized state takes random values, so a tail bit that does not come from the
    # head stream differs from it about every other cycle.
    run([binary, '+cycles=%d' % cycles, '+seed=%d' % seed, '+log=%s' % log,
         '+verilator+rand+reset+2', '+verilator+seed+%d' % (seed + 1)],
        os.path.join(work, 'simulation.log'))
    heads = [[] for _ in CHAIN_PINS]
    tails = [[] for _ in CHAIN_PINS]
    line_format = re.compile(r'^(\d+) ([01]{8}) ([01]{8})$')
    with open(log) as handle:
        for number, line in enumerate(handle):
            match = line_format.match(line.rstrip('\n'))
            if not match or int(match.group(1)) != number:
                raise SetupError('%s:%d: cannot parse "%s"' % (log, number + 1, line.rstrip()))
            for index in range(len(CHAIN_PINS)):
                heads[index].append(match.group(2)[7 - index])
                tails[index].append(match.group(3)[7 - index])
    if len(heads[0]) != cycles:
        raise SetupError('%s: %d cycles logged, %d expected' % (log, len(heads[0]), cycles))
    return [''.join(bits) for bits in heads], [''.join(bits) for bits in tails]


def compare(chain, head, tail):
    length = chain['length']
    cycles = len(head)
    compared = cycles - length
    errors = [n for n in range(length, cycles) if tail[n] != head[n - length]]
    label = 'chain %d %-10s %-15s -> %-15s length %5d' % (
        chain['index'], chain['clock'], chain['head'], chain['tail'], length)
    if not errors and head[:compared].count('0') and head[:compared].count('1'):
        print('%s  PASS  %d bits' % (label, compared))
        return True
    found = [delay for delay in range(cycles - EXTRA_CYCLES // 4)
             if tail[delay:] == head[:cycles - delay]]
    seen = 'tail is the head delayed by %d' % found[0] if found else 'tail matches no delay of the head'
    print('%s  FAIL  %d of %d bits differ, first at cycle %d, %s' % (
        label, len(errors), compared, errors[0] if errors else length, seen))
    return False


def main():
    parser = argparse.ArgumentParser(description='Scan shift simulation of the gate-level netlist.')
    parser.add_argument('--netlist', default='build/inchworm/scan.v')
    parser.add_argument('--chains', default='build/inchworm/reports/scan_chains.txt')
    parser.add_argument('--work', default='build/scan_shift')
    parser.add_argument('--seed', type=int, default=1)
    args = parser.parse_args()

    start = time.time()
    try:
        chains = read_chains(args.chains)
        cells = read_netlist(args.netlist)
        flops, unlisted = check_flops(chains, cells)
        print('netlist %s: %d cells, %d scan flops, %d of them on no chain' % (
            args.netlist, len(cells), flops, unlisted))
        binary = build_model(args.netlist, cells, args.work)
        cycles = max(chain['length'] for chain in chains) + EXTRA_CYCLES
        heads, tails = simulate(binary, cycles, args.seed, args.work)
    except SetupError as error:
        print('ERROR: %s' % error)
        print('FAIL')
        return 2

    print('shift: %d cycles of 40 ns, test_mode=1 scan_en=1 rst_n=1, seed %d' % (cycles, args.seed))
    results = [compare(chain, heads[chain['index']], tails[chain['index']]) for chain in chains]
    print('%d passed, %d failed' % (results.count(True), results.count(False)))
    print('%s  (%.0f s)' % ('PASS' if all(results) else 'FAIL', time.time() - start))
    return 0 if all(results) else 1


if __name__ == '__main__':
    sys.exit(main())
