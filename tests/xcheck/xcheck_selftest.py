#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))

# The egress cell counter loses its reset value. It counts from its own value, so it stays
# unknown and so does fab_out_soc, which decodes it.
PATCH_FILE = 'fabric_tx.v'
PATCH_FROM = "position <= 6'd50;"
PATCH_TO = 'position <= position;'
EXPECTED = 'fab_out_soc'


def main():
    parser = argparse.ArgumentParser(description='The four-state check must fail on an unreset counter.')
    parser.add_argument('--rtl', default='rtl')
    parser.add_argument('--work', default='build/xcheck')
    parser.add_argument('--duration-us', type=float, default=20.0)
    args = parser.parse_args()

    start = time.time()
    work = os.path.join(args.work, 'selftest')
    os.makedirs(work, exist_ok=True)
    original = os.path.join(args.rtl, PATCH_FILE)
    if not os.path.isfile(original):
        print('ERROR: %s not found' % original)
        print('FAIL')
        return 2
    with open(original) as handle:
        text = handle.read()
    if text.count(PATCH_FROM) != 1:
        print('ERROR: "%s" found %d times in %s, expected once' % (PATCH_FROM, text.count(PATCH_FROM), original))
        print('FAIL')
        return 2
    patched = os.path.join(work, PATCH_FILE)
    with open(patched, 'w') as handle:
        handle.write(text.replace(PATCH_FROM, PATCH_TO))
    print('patched copy %s: "%s" becomes "%s"' % (patched, PATCH_FROM, PATCH_TO))

    command = [sys.executable, os.path.join(HERE, 'xcheck.py'), '--rtl', args.rtl, '--work', work,
               '--duration-us', str(args.duration_us), '--replace', patched]
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    sys.stdout.write(''.join('    ' + line + '\n' for line in result.stdout.splitlines()))
    flagged = re.search(r'^control\s+%s\s+UNKNOWN' % re.escape(EXPECTED), result.stdout, re.M)
    caught = result.returncode == 1 and flagged is not None
    print('unreset cell counter: %s' % ('check failed on %s, as it must' % EXPECTED if caught
                                        else 'NOT DETECTED (exit code %d)' % result.returncode))
    print('%s  (%.0f s)' % ('PASS' if caught else 'FAIL', time.time() - start))
    return 0 if caught else 1


if __name__ == '__main__':
    sys.exit(main())
