#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
sys.dont_write_bytecode = True

from scan_shift import INSTANCE, PIN, SetupError, read_chains  # noqa: E402

RESULT = re.compile(r'^chain (\d+) .* (PASS|FAIL) ')


def check(netlist, chains, work):
    command = [sys.executable, os.path.join(HERE, 'scan_shift.py'),
               '--netlist', netlist, '--chains', chains, '--work', work]
    print('$ ' + ' '.join([os.path.relpath(command[1])] + command[2:]))
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    sys.stdout.write(''.join('    ' + line + '\n' for line in result.stdout.splitlines()))
    verdicts = {}
    for line in result.stdout.splitlines():
        match = RESULT.match(line)
        if match:
            verdicts[int(match.group(1))] = match.group(2)
    return result.returncode, verdicts


def instance_bodies(text):
    bodies = {}
    for match in INSTANCE.finditer(text):
        bodies[match.group(2).lstrip('\\')] = (match.start(3), match.end(3))
    return bodies


def pin_net(text, span, pin):
    for name, net in PIN.findall(text[span[0]:span[1]]):
        if name == pin:
            return net.strip()
    raise SetupError('no %s pin in %s' % (pin, text[span[0]:span[1]][:60]))


def connect(text, span, pin, net):
    body = text[span[0]:span[1]]
    if net.startswith('\\'):
        net += ' '
    body, count = re.subn(r'\.%s\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)' % pin,
                          lambda match: '.%s(%s)' % (pin, net), body)
    if count != 1:
        raise SetupError('cannot reconnect %s' % pin)
    return body


def main():
    parser = argparse.ArgumentParser(description='The scan shift check must fail on broken chains.')
    parser.add_argument('--netlist', default='build/inchworm/scan.v')
    parser.add_argument('--chains', default='build/inchworm/reports/scan_chains.txt')
    parser.add_argument('--work', default='build/scan_shift')
    args = parser.parse_args()

    start = time.time()
    work = os.path.join(args.work, 'selftest')
    try:
        os.makedirs(work, exist_ok=True)
        chains = read_chains(args.chains)
        with open(args.netlist) as handle:
            text = handle.read()
    except (SetupError, OSError) as error:
        print('ERROR: %s' % error)
        print('FAIL')
        return 2

    # REFERENCE RUN
    # Faults go only into chains that pass here, so that each failure below is the fault's.
    code, verdicts = check(args.netlist, args.chains, args.work)
    clean = [chain for chain in chains
             if verdicts.get(chain['index']) == 'PASS' and chain['length'] >= 8]
    if code == 2 or len(clean) < 3:
        print('ERROR: the reference run gives %d clean chains, 3 are needed' % len(clean))
        print('FAIL')
        return 2
    swapped, cut, shortened = clean[0], clean[1], clean[-1]

    # BROKEN NETLIST
    # Two SCD nets of one chain trade places, and in a second chain one flop takes SCD
    # from its own Q, which cuts the chain there.
    bodies = instance_bodies(text)
    first = swapped['flops'][swapped['length'] // 3]
    second = swapped['flops'][2 * swapped['length'] // 3]
    looped = cut['flops'][cut['length'] // 2]
    try:
        edits = {
            first: connect(text, bodies[first], 'SCD', pin_net(text, bodies[second], 'SCD')),
            second: connect(text, bodies[second], 'SCD', pin_net(text, bodies[first], 'SCD')),
            looped: connect(text, bodies[looped], 'SCD', pin_net(text, bodies[looped], 'Q')),
        }
    except (SetupError, KeyError) as error:
        print('ERROR: cannot build the broken netlist: %s' % error)
        print('FAIL')
        return 2
    pieces = []
    position = 0
    for name in sorted(edits, key=lambda name: bodies[name][0]):
        pieces += [text[position:bodies[name][0]], edits[name]]
        position = bodies[name][1]
    pieces.append(text[position:])
    broken_netlist = os.path.join(work, 'scan_broken.v')
    with open(broken_netlist, 'w') as handle:
        handle.write(''.join(pieces))
    print('broken netlist: SCD of %s and %s swapped (chain %d), %s takes SCD from its Q (chain %d)'
          % (first, second, swapped['index'], looped, cut['index']))
    code, verdicts = check(broken_netlist, args.chains, work)
    netlist_caught = (code == 1 and verdicts.get(swapped['index']) == 'FAIL'
                      and verdicts.get(cut['index']) == 'FAIL')

    # WRONG LENGTH
    # One flop leaves the list of a chain and its stated length drops by one, so the list
    # stays consistent and only the shift can tell.
    dropped = shortened['flops'][shortened['length'] // 2]
    short_chains = os.path.join(work, 'scan_chains_short.txt')
    with open(short_chains, 'w') as handle:
        for chain in chains:
            flops = [name for name in chain['flops'] if name != dropped]
            handle.write('chain %d %s %s %s %d\n' % (chain['index'], chain['clock'], chain['head'],
                                                     chain['tail'], len(flops)))
            handle.write(''.join('  %s\n' % name for name in flops))
    print('short chain list: chain %d stated as %d flops, %s left out'
          % (shortened['index'], shortened['length'] - 1, dropped))
    code, verdicts = check(args.netlist, short_chains, args.work)
    length_caught = code == 1 and verdicts.get(shortened['index']) == 'FAIL'

    print('broken netlist: %s' % ('check failed, as it must' if netlist_caught else 'NOT DETECTED'))
    print('wrong length:   %s' % ('check failed, as it must' if length_caught else 'NOT DETECTED'))
    passed = netlist_caught and length_caught
    print('%s  (%.0f s)' % ('PASS' if passed else 'FAIL', time.time() - start))
    return 0 if passed else 1


if __name__ == '__main__':
    sys.exit(main())
