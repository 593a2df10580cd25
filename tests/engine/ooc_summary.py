#!/usr/bin/env python3
"""Summary of the out-of-context engine runs, failing when a report or a section is missing."""

import json
import os
import re
import sys

TARGET_MHZ = 107.0
RESOURCES = ('TRELLIS_COMB', 'TRELLIS_FF', 'TRELLIS_RAMW', 'DP16KD', 'MULT18X18D')


def synth_cells(folder):
    path = os.path.join(folder, 'synth_stat.txt')
    cells = {}
    with open(path) as f:
        for line in f:
            match = re.match(r'\s+(\d+)\s+(LUT4|CCU2C|TRELLIS_FF|TRELLIS_DPR16X4|DP16KD|MULT18X18D)\s*$', line)
            if match:
                cells[match.group(2)] = int(match.group(1))
    if 'LUT4' not in cells or 'TRELLIS_FF' not in cells:
        raise ValueError('%s: no LUT4 or TRELLIS_FF count' % path)
    return cells


def report(folder):
    path = os.path.join(folder, 'report.json')
    with open(path) as f:
        data = json.load(f)
    for key in ('utilization', 'fmax', 'critical_paths'):
        if key not in data:
            raise ValueError('%s: no %s section' % (path, key))
    used = {name: data['utilization'][name]['used'] for name in RESOURCES if name in data['utilization']}
    if not data['fmax']:
        raise ValueError('%s: empty fmax section' % path)
    fmax = min(clock['achieved'] for clock in data['fmax'].values())
    worst = None
    for path_data in data['critical_paths']:
        delay = sum(step['delay'] for step in path_data['path'])
        if worst is None or delay > worst[0]:
            worst = (delay, path_data)
    return used, fmax, worst


def endpoint(step, side):
    where = step[side]
    return '%s.%s' % (where['cell'], where['port'])


def main():
    failed = False
    for folder in sys.argv[1:]:
        try:
            cells = synth_cells(folder)
            used, fmax, worst = report(folder)
        except (OSError, ValueError, KeyError) as error:
            print('FAIL %s: %s' % (folder, error))
            failed = True
            continue
        print('%s:' % folder)
        print('  synthesis: %d LUT4, %d CCU2C, %d FF, %d DPR16X4, %d DP16KD, %d MULT18X18D' % (
            cells.get('LUT4', 0), cells.get('CCU2C', 0), cells.get('TRELLIS_FF', 0),
            cells.get('TRELLIS_DPR16X4', 0), cells.get('DP16KD', 0), cells.get('MULT18X18D', 0)))
        print('  placed: ' + ', '.join('%s %d' % (name, count) for name, count in used.items()))
        print('  fmax %.1f MHz against %.1f MHz: %s' % (fmax, TARGET_MHZ, 'met' if fmax >= TARGET_MHZ else 'MISSED'))
        if worst:
            steps = worst[1]['path']
            print('  worst path %.2f ns, %d steps, from %s to %s' % (
                worst[0], len(steps), endpoint(steps[0], 'from'), endpoint(steps[-1], 'to')))
        if fmax < TARGET_MHZ:
            failed = True
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
