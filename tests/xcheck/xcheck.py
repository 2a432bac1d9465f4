#!/usr/bin/env python3
import argparse
import glob
import os
import re
import shutil
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
PDK_ROOT = os.environ.get('PDK_ROOT', '/opt/pdk')
IVERILOG = os.environ.get('IVERILOG', 'iverilog')
VVP = os.environ.get('VVP', 'vvp')

LIBS = os.path.join(PDK_ROOT, 'ihp-sg13g2/libs.ref')
KIT_MODELS = [
    'sg13g2_stdcell/verilog/sg13g2_stdcell.v',
    'sg13g2_stdcell/verilog/sg13g2_udp.v',
    'sg13g2_io/verilog/sg13g2_io.v',
    'sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v',
    'sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v',
]
SRAM_DIR = os.path.join(LIBS, 'sg13g2_sram/verilog')
CONTROL_PINS = ['fab_in_ready', 'fab_out_soc', 'w_tx_spe', 'w_tx_c1j1', 'e_tx_spe', 'e_tx_c1j1',
                'irq', 'w_tx_clk', 'e_tx_clk', 'fab_out_clk']
DATA_BUSES = ['w_tx_data', 'e_tx_data', 'fab_out_data']


class SetupError(Exception):
    pass


def run(command, log):
    with open(log, 'w') as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    with open(log) as handle:
        text = handle.read()
    if result.returncode != 0:
        lines = [line for line in text.splitlines() if 'ifnone' not in line]
        sys.stdout.write(''.join(line + '\n' for line in lines[-20:]))
        raise SetupError('%s failed, see %s' % (command[0], log))
    return text


def sources(rtl_dir, replacements):
    rtl = sorted(glob.glob(os.path.join(rtl_dir, '*.v')))
    if not rtl:
        raise SetupError('no RTL in %s' % rtl_dir)
    by_name = {os.path.basename(path): path for path in replacements}
    for name in by_name:
        if not os.path.isfile(os.path.join(rtl_dir, name)):
            raise SetupError('%s replaces no file of %s' % (by_name[name], rtl_dir))
    rtl = [by_name.get(os.path.basename(path), path) for path in rtl]

    # Every macro that the RTL instantiates takes the kit's model of the same name.
    macros = set()
    for path in rtl:
        with open(path) as handle:
            macros.update(re.findall(r'\b(RM_IHPSG13_\w+)\s+(?:#\s*\(.*?\)\s*)?\w+\s*\(', handle.read(), re.S))
    if not macros:
        raise SetupError('no SRAM macro found in the RTL')
    models = [os.path.join(LIBS, path) for path in KIT_MODELS]
    models += [os.path.join(SRAM_DIR, macro + '.v') for macro in sorted(macros)]
    for path in models:
        if not os.path.isfile(path):
            raise SetupError('%s not found' % path)
    return rtl, models


def main():
    parser = argparse.ArgumentParser(description='Four-state check of the output pins after reset.')
    parser.add_argument('--rtl', default='rtl')
    parser.add_argument('--work', default='build/xcheck')
    parser.add_argument('--duration-us', type=float, default=130.0)
    parser.add_argument('--replace', action='append', default=[],
                        help='use this file instead of the RTL file of the same name')
    args = parser.parse_args()

    start = time.time()
    try:
        for tool in (IVERILOG, VVP):
            if shutil.which(tool) is None:
                raise SetupError('%s not found' % tool)
        rtl, models = sources(args.rtl, args.replace)
        os.makedirs(args.work, exist_ok=True)
        image = os.path.join(args.work, 'xcheck.vvp')
        if os.path.exists(image):
            os.remove(image)

        # The SRAM models are read with FUNCTIONAL, since their timing branch routes every
        # input through timing-check nets that Icarus leaves undriven. Specify blocks are
        # not enabled, so every kit model is zero-delay.
        run([IVERILOG, '-g2012', '-DFUNCTIONAL', '-s', 'xcheck_tb', '-o', image,
             os.path.join(HERE, 'xcheck_tb.sv')] + rtl + models,
            os.path.join(args.work, 'iverilog.log'))
        output = run([VVP, '-n', image, '+duration_ns=%.0f' % (args.duration_us * 1000.0)],
                     os.path.join(args.work, 'simulation.log'))
    except SetupError as error:
        print('ERROR: %s' % error)
        print('FAIL')
        return 2

    # RESULTS
    pins = {}
    summary = None
    for line in output.splitlines():
        match = re.match(r'^pin (\S+)\s+(known, \d+ changes|UNKNOWN in \d+ samples, first at \S+ ns)$', line)
        if match:
            pins[match.group(1)] = match.group(2)
            continue
        match = re.match(r'^xcheck result: (\d+) pins, (\d+) unknown$', line)
        if match:
            summary = (int(match.group(1)), int(match.group(2)))
            continue
        if line.startswith('xcheck: '):
            print(line[len('xcheck: '):])
    expected = CONTROL_PINS + ['%s[%d]' % (bus, bit) for bus in DATA_BUSES for bit in range(7, -1, -1)]
    if summary is None or sorted(pins) != sorted(expected) or summary[0] != len(expected):
        print('ERROR: the simulation log %s lacks the pin report' % os.path.join(args.work, 'simulation.log'))
        print('FAIL')
        return 2

    print('RTL: %s' % ' '.join(os.path.relpath(path) for path in rtl))
    print('kit models: %d files under %s, read with FUNCTIONAL' % (len(models), LIBS))
    print('inputs: test_mode=0 scan_en=0 w_sf=0 e_sf=0, data, spe, c1j1 and soc 0')
    print('clocks: core_clk 8.5106 ns, w_rx_clk and e_rx_clk 12.8601 ns, fab_in_clk 10 ns')
    failed = []
    for group, names in (('control', CONTROL_PINS), ('data', [name for name in expected if '[' in name])):
        for name in names:
            print('%-7s %-16s %s' % (group, name, pins[name]))
            if not pins[name].startswith('known'):
                failed.append(name)
    print('%d passed, %d failed' % (len(expected) - len(failed), len(failed)))
    print('%s  (%.0f s)' % ('FAIL' if failed else 'PASS', time.time() - start))
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
