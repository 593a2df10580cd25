#!/usr/bin/env python3
"""Run the core testbenches on damaged vector files; every run must fail."""

import argparse
import os
import subprocess
import sys


def edit_first(lines, keyword, change):
    """Apply change to the first line that starts with keyword; returns the new lines."""
    for index, line in enumerate(lines):
        if line.startswith(keyword + ' '):
            fields = line.split()
            lines = list(lines)
            lines[index] = ' '.join(change(fields))
            return lines
    raise SystemExit('check_planted: no %s line to damage' % keyword)


def flip_last_hex(fields):
    fields[-1] = '%x' % (int(fields[-1], 16) ^ 1)
    return fields


def bump_last(fields):
    fields[-1] = str(int(fields[-1]) + 1)
    return fields


def drop_last_end(lines):
    last = max(i for i, line in enumerate(lines) if line.startswith('end'))
    return lines[:last] + lines[last + 1:]


def damaged(router, merger, core):
    """(name, binary, lines or None for a missing file) of every planted fault."""
    return [
        ('router drift of one write', 'router', edit_first(router, 'write', bump_last)),
        ('router drop count', 'router', edit_first(router, 'counts', lambda f: f[:1] + [str(int(f[1]) + 1)] + f[2:])),
        ('router unknown line', 'router', router[:5] + ['wirte 0 0 1 2 3 4'] + router[5:]),
        ('router file missing', 'router', None),
        ('merger seed word', 'merger', edit_first(merger, 'out', flip_last_hex)),
        ('merger left-out count', 'merger', edit_first(merger, 'expect', bump_last)),
        ('merger last end line missing', 'merger', drop_last_end(merger)),
        ('core event word', 'core', edit_first(core, 'expect', lambda f: f[:1] + ['%010x' % (int(f[1], 16) ^ (1 << 24))] + f[2:])),
        ('core seed word', 'core', edit_first(core, 'out', flip_last_hex)),
        ('core router write', 'core', edit_first(core, 'ewrite', bump_last)),
        ('core line cut short', 'core', edit_first(core, 'hit', lambda f: f[:3])),
    ]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--vectors', required=True, help='folder with the good vector files')
    parser.add_argument('--scratch', required=True)
    parser.add_argument('--router', required=True)
    parser.add_argument('--merger', required=True)
    parser.add_argument('--core', required=True)
    args = parser.parse_args()
    os.makedirs(args.scratch, exist_ok=True)

    def read(name):
        with open(os.path.join(args.vectors, name)) as f:
            return f.read().splitlines()

    binaries = {'router': args.router, 'merger': args.merger, 'core': args.core}
    cases = damaged(read('router_vectors.txt'), read('merger_vectors.txt'), read('core_vectors_A.txt'))
    caught = 0
    for index, (name, bench, lines) in enumerate(cases):
        path = os.path.join(args.scratch, 'planted_%02d.txt' % index)
        if os.path.exists(path):
            os.remove(path)
        if lines is not None:
            with open(path, 'w') as f:
                f.write('\n'.join(lines) + '\n')
        run = subprocess.run([binaries[bench], '+vectors=' + path], capture_output=True, text=True,
                             timeout=600)
        passed = run.returncode == 0 and 'PASS' in run.stdout
        print('%-32s %s' % (name, 'not caught' if passed else 'caught'))
        caught += not passed
    print('check_planted: %d of %d damaged vector files caught' % (caught, len(cases)))
    return 0 if caught == len(cases) else 1


if __name__ == '__main__':
    sys.exit(main())
