#!/usr/bin/env python3
"""Size and timing of the out-of-context step stage runs; a missing report or section fails."""

import argparse
import json
import os
import re
import sys

TARGET_MHZ = 107.0
CELLS = ('LUT4', 'CCU2C', 'TRELLIS_DPR16X4', 'TRELLIS_FF', 'DP16KD', 'MULT18X18D')


def synth_cells(folder):
    path = os.path.join(folder, 'synth_stat.txt')
    cells = {}
    with open(path) as f:
        for line in f:
            match = re.match(r'\s+(\d+)\s+(%s)\s*$' % '|'.join(CELLS), line)
            if match:
                cells[match.group(2)] = int(match.group(1))
    if 'LUT4' not in cells or 'TRELLIS_FF' not in cells:
        raise ValueError('%s: no LUT4 or TRELLIS_FF count' % path)
    return cells


def placed_sites(folder):
    path = os.path.join(folder, 'nextpnr.log')
    with open(path) as f:
        sites = re.findall(r'Total LUT4s:\s+(\d+)/', f.read())
    if not sites:
        raise ValueError('%s: no Total LUT4s line' % path)
    return int(sites[-1])


def timing(folder):
    path = os.path.join(folder, 'report.json')
    with open(path) as f:
        data = json.load(f)
    for key in ('fmax', 'critical_paths'):
        if not data.get(key):
            raise ValueError('%s: no %s section' % (path, key))
    fmax = min(clock['achieved'] for clock in data['fmax'].values())
    worst = max(data['critical_paths'], key=lambda path: sum(step['delay'] for step in path['path']))
    steps = worst['path']
    return fmax, '%.2f ns in %d steps, %s to %s' % (
        sum(step['delay'] for step in steps), len(steps), steps[0]['from']['cell'], steps[-1]['to']['cell'])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('build')
    parser.add_argument('--seeds', nargs='+', required=True)
    parser.add_argument('parts', nargs='+')
    args = parser.parse_args()
    failed = False
    print('%-8s %4s %6s %6s %8s %10s %6s %7s %7s' % ('part', 'seed', 'LUT4', 'CCU2C', 'DPR16X4', 'LUT4 sites',
                                                     'FF', 'DP16KD', 'MHz'))
    paths = []
    for part in args.parts:
        folder = os.path.join(args.build, 'ooc_' + part)
        for seed in args.seeds:
            placed = os.path.join(folder, 'seed' + seed)
            try:
                cells = synth_cells(folder)
                sites = placed_sites(placed)
                fmax, worst = timing(placed)
            except (OSError, ValueError, KeyError) as error:
                print('FAIL %s seed %s: %s' % (part, seed, error))
                failed = True
                continue
            print('%-8s %4s %6d %6d %8d %10d %6d %7d %7.1f%s' % (
                part, seed, cells['LUT4'], cells.get('CCU2C', 0), cells.get('TRELLIS_DPR16X4', 0), sites,
                cells['TRELLIS_FF'], cells.get('DP16KD', 0), fmax, '' if fmax >= TARGET_MHZ else '  MISSED'))
            paths.append('%s seed %s worst path: %s' % (part, seed, worst))
            failed |= fmax < TARGET_MHZ
    print('\n'.join(paths))
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
