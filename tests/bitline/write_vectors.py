#!/usr/bin/env python3
"""Vectors of the compact line unit from the model's line test on bit arrays.

Every expected result is the model's bit_line_test. The edge cases draw random candidates
and keep those that reach a rare path of the unit; the path of a candidate comes from the
model's own coincidence search, and it only steers the choice and the counts.
"""

import argparse
import dataclasses
import os
import random
import sys

from seeder.engine import Bins, Candidate, bit_arrays, bit_line_test, coincidence, position, predictions, run_engine
from seeder.events import deal_hits, generate_event, hit_word
from seeder.params import BOARDS, SLICE_CELLS, SLICE_LOW, params_for
from seeder.receiver import good_frame
from seeder.router import route
from seeder.tables import TABLES

SEED = 2027
STEREO = (1, 3, 5)

# paths that the edge cases must reach in every variant
FEATURES = ('j_low_end', 'j_high_end', 'layer5_below', 'layer5_above', 'layer1_below_2', 'layer1_above_2',
            'layer1_below_1', 'layer1_above_1', 'slice_first_cell', 'slice_last_cell', 'd_zero', 'second_slot',
            'minus_side', 'combination_1', 'over_t_l', 'empty_layer')
EDGE_QUOTA = 25


def line_params(variant):
    return dataclasses.replace(params_for(variant), line_test=1)


def drift_time(layer, d):
    return TABLES[layer].index(d)


def routed_events(rng, variant, params, count, noise_scale):
    """Engine writes and queued candidates of generated board events."""
    for _ in range(count):
        board = rng.randrange(BOARDS)
        event = generate_event(rng, board, variant, params, noise_scale=noise_scale)
        lanes, truncated = deal_hits(event, rng)
        frames = [good_frame([hit_word(hit) for hit in lane], truncated) for lane in lanes]
        routed = route(board, frames, params)
        for engine in range(4):
            writes = routed.writes[engine]
            yield engine, writes, run_engine(variant, params, engine, writes).candidates


def search(params, arrays, candidate, combination):
    """(j, dj1, dj3, three (x, hit_id)) of a combination's coincidence as bit_line_test finds it."""
    return coincidence(params, arrays, *predictions(params, candidate, combination))


def features(params, bins, arrays, candidate, seed):
    """Names of the rare paths that a candidate takes."""
    names = set()
    for combination in range(len(candidate.combinations)):
        found = search(params, arrays, candidate, combination)
        if found is None:
            continue
        j, dj1, dj3, *solutions = found
        if seed is None or seed.combination != combination:
            if seed is None:
                names.add('over_t_l')
            continue
        span = params.w2 // params.line_bin
        names.update(name for name, hit in (
            ('j_low_end', j == -span), ('j_high_end', j == span), ('layer5_below', dj3 == -1),
            ('layer5_above', dj3 == 1), ('layer1_below_2', dj1 == -2), ('layer1_above_2', dj1 == 2),
            ('layer1_below_1', dj1 == -1), ('layer1_above_1', dj1 == 1),
            ('combination_1', combination == 1)) if hit)
        for layer, (x, hit_id) in zip(STEREO, solutions):
            rho = x // 64
            if rho == SLICE_LOW[layer]:
                names.add('slice_first_cell')
            if rho == SLICE_LOW[layer] + SLICE_CELLS[layer] - 1:
                names.add('slice_last_cell')
            slots = bins.cell(layer, rho)
            slot = [entry[0] for entry in slots].index(hit_id)
            d = slots[slot][1]
            names.update(name for name, hit in (
                ('d_zero', d == 0), ('second_slot', slot == 1),
                ('minus_side', d != 0 and x == position(rho, d, -1))) if hit)
    return names


def random_writes(rng, empty_layers):
    """Stereo hits crowded at both slice ends, with d at the bin borders."""
    writes = [[] for _ in range(6)]
    for layer in STEREO:
        if layer in empty_layers:
            continue
        for hit_id in rng.sample(range(192), rng.randrange(4, 70)):
            cell = rng.choice([0, 1, 2, 61, 62, 63, rng.randrange(64), rng.randrange(64)])
            d = rng.choice([0, 0, 1, 15, 16, 17, 31, rng.randrange(32)])
            writes[layer].append((hit_id, SLICE_LOW[layer] + cell, drift_time(layer, d)))
    return writes


def random_candidate(rng, variant, index):
    """Middle hit anywhere in the middle slice, R and K anywhere within the circle test's
    limits of either variant (|R| <= 96, |K| <= 1008), sometimes at those limits."""
    def combination():
        r = rng.choice([-96, 96, rng.randrange(-96, 97)]) if rng.random() < 0.3 else rng.randrange(-96, 97)
        k = rng.choice([-1008, 1008, rng.randrange(-1008, 1009)]) if rng.random() < 0.4 else rng.randrange(-1008, 1009)
        if variant == 'A' and rng.random() < 0.3:
            r = rng.randrange(-28, 29)
        return rng.randrange(8), r, k
    # the slice ends lie within reach only from the ends of the middle slice
    rho = rng.choice([0, 1, 30, 31]) if rng.random() < 0.4 else rng.randrange(32)
    combinations = tuple(combination() for _ in range(rng.choice((1, 2))))
    return Candidate(index=index, queue_cycle=0, middle=0, inner=0, outer=0, combinations=combinations,
                     rho=(0, rho, 0), d=(0, rng.choice([0, 31, rng.randrange(32)]), 0))


def edge_events(rng, variant, params, count, counts):
    """Crowded and empty stereo layers, with candidates kept when they reach a path still short
    of its quota, and a few plain random ones."""
    for number in range(count):
        empty = {0: (), 1: (1,), 2: (3,), 3: (5,), 4: (1, 3, 5)}.get(number % 10, ())
        writes = random_writes(rng, empty)
        bins = Bins(params, writes)
        arrays = bit_arrays(params, bins)
        engine = number % 4
        kept = []
        for _ in range(1500):
            if len(kept) == 48:
                break
            candidate = random_candidate(rng, variant, len(kept))
            seed = bit_line_test(params, arrays, candidate, engine)
            names = features(params, bins, arrays, candidate, seed)
            if empty:
                names.add('empty_layer')
            wanted = [name for name in names if counts.get(name, 0) < EDGE_QUOTA]
            if wanted or rng.random() < 0.01:
                for name in names:
                    counts[name] = counts.get(name, 0) + 1
                kept.append(candidate)
        yield engine, writes, kept


def event_lines(params, number, engine, writes, candidates):
    lines = ['EVENT %d' % number]
    for layer in STEREO:
        for hit_id, rho, drift in writes[layer]:
            lines.append('W %d %d %d %d' % (layer, rho - SLICE_LOW[layer], hit_id, TABLES[layer][drift]))
    arrays = bit_arrays(params, Bins(params, writes))
    for candidate in candidates:
        combinations = list(candidate.combinations) + [(0, 0, 0)] * (2 - len(candidate.combinations))
        lines.append('C %d %d %d %d %s' % (candidate.index, len(candidate.combinations), candidate.rho[1],
                                           candidate.d[1], ' '.join('%d %d %d' % c for c in combinations)))
        seed = bit_line_test(params, arrays, candidate, engine)
        if seed is None:
            lines.append('R' + ' 0' * 12)
        else:
            lines.append('R 1 %d %d %d %d %d %d %d %d %d %d %d' % (
                seed.combination, seed.signs, seed.ids[3], seed.ids[4], seed.ids[5], seed.w2, seed.e23,
                seed.m, seed.score, seed.cost, seed.bucket))
    return lines


def cases(variant):
    """(name, description, events) of every case of a variant."""
    return [
        ('bitline_%s_nominal' % variant, '60 board events at nominal occupancy, all four engines',
         lambda rng, params, counts: routed_events(rng, variant, params, 60, 1.0)),
        ('bitline_%s_dense' % variant, '20 board events at three times the nominal noise, all four engines',
         lambda rng, params, counts: routed_events(rng, variant, params, 20, 3.0)),
        ('bitline_%s_edges' % variant, '60 events of stereo hits crowded at the slice ends or missing, '
         'with candidates chosen for the rare paths', lambda rng, params, counts: edge_events(
             rng, variant, params, 60, counts)),
    ]


def write_case(out_dir, variant, name, description, events, params):
    lines = ['# generated by tests/bitline/write_vectors.py from the model, do not edit: %s' % description,
             'VARIANT %s' % variant]
    number = 0
    for engine, writes, candidates in events:
        lines += event_lines(params, number, engine, writes, candidates)
        number += 1
    lines.append('END')
    folder = os.path.join(out_dir, name)
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, 'vectors.txt'), 'w') as f:
        f.write('\n'.join(lines) + '\n')
    return number, sum(line.startswith('C ') for line in lines), sum(line.startswith('R 1') for line in lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('out_dir', help='folder that receives one bitline_* folder per case')
    args = parser.parse_args()
    status = 0
    for variant_number, variant in enumerate('AB'):
        params = line_params(variant)
        counts = {}
        for number, (name, description, events) in enumerate(cases(variant)):
            rng = random.Random(SEED * 100 + 10 * variant_number + number)
            written = write_case(args.out_dir, variant, name, description, events(rng, params, counts), params)
            print('%s: %d events, %d candidates, %d found' % ((name,) + written))
        print('edge paths, variant %s: %s' % (variant, ', '.join('%s %d' % (name, counts.get(name, 0))
                                                                 for name in FEATURES)))
        missing = [name for name in FEATURES if counts.get(name, 0) == 0]
        if missing:
            print('FAIL variant %s: the edge cases never reach %s' % (variant, ', '.join(missing)))
            status = 1
    return status


if __name__ == '__main__':
    sys.exit(main())
