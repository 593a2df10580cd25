#!/usr/bin/env python3
"""LUT4 sites per engine part from a yosys stat of a run with the hierarchy kept.

One LUT4 site per LUT4, two per CCU2C and six per TRELLIS_DPR16X4. With read_slang
--keep-hierarchy every instance is a module of its own, so the parts are grouped by module
name (memories by instance name) and the design total must equal the sum of the modules.
"""
import collections
import re
import sys

CELLS = ('LUT4', 'CCU2C', 'TRELLIS_FF', 'TRELLIS_DPR16X4', 'DP16KD')


def counts(body):
    found = {}
    for cell in CELLS:
        match = re.search(r'^\s+(\d+)\s+%s\s*$' % cell, body, re.M)
        found[cell] = int(match.group(1)) if match else 0
    return found


def sites(c):
    return c['LUT4'] + 2 * c['CCU2C'] + 6 * c['TRELLIS_DPR16X4']


def part(name):
    base = name.split('$')[0]
    if base == 'engine_ram' and '.' in name:
        return 'engine_ram ' + re.sub(r'\[\d+\]', '', name.split('.')[-1])
    return base


def main(path):
    text = open(path).read()
    head, _, hierarchy = text.partition('\n=== design hierarchy ===\n')
    blocks = re.split(r'\n=== (\S+) ===\n', head)
    modules = list(zip(blocks[1::2], blocks[2::2]))
    if not modules:
        sys.exit('area_summary: no module statistics in %s' % path)

    parts = collections.OrderedDict()
    total = collections.Counter()
    for name, body in modules:
        c = counts(body)
        entry = parts.setdefault(part(name), [0, collections.Counter()])
        entry[0] += 1
        entry[1].update(c)
        total.update(c)

    if hierarchy:
        # the second count block of the hierarchy section is the whole design
        blocks = hierarchy.split('Count including submodules.')
        if len(blocks) < 3:
            sys.exit('area_summary: no design total in %s' % path)
        design = counts(blocks[2])
        if any(design[cell] != total[cell] for cell in CELLS):
            sys.exit('area_summary: module sum %s differs from design total %s' % (dict(total), design))

    print('%-34s %5s %8s %7s %7s %6s %6s %8s' % ('part', 'inst', 'LUT4', 'CCU2C', 'FF', 'DPR', 'DP16KD', 'sites'))
    rows = sorted(parts.items(), key=lambda item: -sites(item[1][1]))
    for name, (instances, c) in rows + [('total', (len(modules), total))]:
        print('%-34s %5d %8d %7d %7d %6d %6d %8d' % (name[:34], instances, c['LUT4'], c['CCU2C'], c['TRELLIS_FF'],
                                                    c['TRELLIS_DPR16X4'], c['DP16KD'], sites(c)))


if __name__ == '__main__':
    main(sys.argv[1])
