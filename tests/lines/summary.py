#!/usr/bin/env python3
"""Size and out-of-context summary of the line stage runs; fails on a missing report or section."""

import json
import os
import re
import sys

TARGET_MHZ = 107.0
CELLS = ('LUT4', 'CCU2C', 'TRELLIS_FF', 'TRELLIS_DPR16X4', 'DP16KD', 'MULT18X18D')


def synth_cells(folder):
    path = os.path.join(folder, 'synth_stat.txt')
    cells = {}
    with open(path) as f:
        for line in f:
            match = re.match(r'\s+(\d+)\s+(\S+)\s*$', line)
            if match and match.group(2) in CELLS:
                cells[match.group(2)] = int(match.group(1))
    if 'LUT4' not in cells or 'TRELLIS_FF' not in cells:
        raise ValueError('%s: no LUT4 or TRELLIS_FF count' % path)
    return cells


def sites(cells):
    return cells.get('LUT4', 0) + 2 * cells.get('CCU2C', 0) + 6 * cells.get('TRELLIS_DPR16X4', 0)


def size_line(folder, cells):
    return ('%s: %d LUT4 sites (%d LUT4, %d CCU2C, %d DPR16X4), %d FF, %d DP16KD, %d MULT18X18D' % (
        folder, sites(cells), cells.get('LUT4', 0), cells.get('CCU2C', 0), cells.get('TRELLIS_DPR16X4', 0),
        cells.get('TRELLIS_FF', 0), cells.get('DP16KD', 0), cells.get('MULT18X18D', 0)))


def parts(folder):
    """Local cell counts of every module of a run that kept the hierarchy."""
    path = os.path.join(folder, 'synth_stat.txt')
    counts = {}
    module = None
    with open(path) as f:
        for line in f:
            header = re.match(r'=== (.+) ===$', line.strip())
            if header:
                module = None if header.group(1) == 'design hierarchy' else header.group(1).split('$')[-1]
                if module:
                    counts[module] = {}
                continue
            match = re.match(r'\s+(\d+)\s+(\S+)\s*$', line)
            if module and match and match.group(2) in CELLS:
                counts[module][match.group(2)] = int(match.group(1))
    if len(counts) < 2 or not all('LUT4' in cells for cells in counts.values()):
        raise ValueError('%s: no module with its own LUT4 count' % path)
    for module, cells in counts.items():
        print(size_line(module, cells))


def ooc(folder):
    """Every seed's placement of one run: Fmax, placed cells and worst path."""
    seeds = sorted(name for name in os.listdir(folder) if re.match(r'seed\d+$', name))
    if not seeds:
        raise ValueError('%s: no placement' % folder)
    met = True
    for seed in seeds:
        try:
            met = placement(os.path.join(folder, seed)) and met
        except (OSError, ValueError, KeyError) as error:
            print('FAIL %s: %s' % (os.path.join(folder, seed), error))
            met = False
    return met


def placement(folder):
    path = os.path.join(folder, 'report.json')
    with open(path) as f:
        data = json.load(f)
    for key in ('utilization', 'fmax', 'critical_paths'):
        if not data.get(key):
            raise ValueError('%s: no %s section' % (path, key))
    fmax = min(clock['achieved'] for clock in data['fmax'].values())
    worst = max(data['critical_paths'], key=lambda p: sum(step['delay'] for step in p['path']))
    print('%s: fmax %.1f MHz against %.1f MHz, %s' % (folder, fmax, TARGET_MHZ,
                                                     'met' if fmax >= TARGET_MHZ else 'MISSED'))
    print('  placed: ' + ', '.join('%s %d' % (name, value['used']) for name, value in data['utilization'].items()
                                   if value['used']))
    # carry-chain hops of under 0.1 ns are summed into the next step
    total = 0.0
    for step in worst['path']:
        total += step['delay']
        if step['type'] != 'routing' and (step['delay'] >= 0.1 or step['type'] != 'logic'):
            print('  %6.2f %-8s %s' % (total, step['type'], step['to']['cell'][:100]))
    return fmax >= TARGET_MHZ


def main():
    mode, folders = sys.argv[1], sys.argv[2:]
    if mode not in ('size', 'parts', 'ooc') or not folders:
        print('usage: summary.py size|parts|ooc <folder>...')
        return 1
    failed = False
    for folder in folders:
        try:
            if mode == 'parts':
                parts(folder)
                continue
            print(size_line(folder, synth_cells(folder)))
            if mode == 'ooc' and not ooc(folder):
                failed = True
        except (OSError, ValueError, KeyError) as error:
            print('FAIL %s: %s' % (folder, error))
            failed = True
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
