#!/usr/bin/env python3
"""Vectors of the line stage from the model: stereo writes and the candidate stream in, seeds in
queue order and the queue and line overflow counts out.

The stage's results come from the model's schedule_line_units, bit_arrays and line_test, applied
as run_engine applies them, and for every generated event the writer checks that run_engine
stores the same first seeds and counts. Candidates of a queue cycle take random distinct lanes
in lane order. The crowded cases add candidates until the queue and the line schedule overflow,
and the edge cases keep random candidates that reach a rare path of the line test.
"""

import argparse
import dataclasses
import os
import random
import sys

from seeder.engine import (Bins, Candidate, axial_arrays, bit_arrays, circle_pairs, coincidence, line_test,
                           position, predictions, run_engine, schedule_line_units)
from seeder.events import deal_hits, generate_event, hit_word
from seeder.params import BOARDS, SLICE_CELLS, SLICE_LOW, params_for
from seeder.receiver import good_frame
from seeder.router import route
from seeder.tables import TABLES

SEED = 2031
ENGINE = 2          # the testbench's ENGINE parameter, so that the seed word's engine field is 2
STEREO = (1, 3, 5)
FIRST_QUEUE_CYCLE = 3
LAST_QUEUE_CYCLE = 38

# paths that the edge cases must reach in every variant
FEATURES = ('j_low_end', 'j_high_end', 'layer5_below', 'layer5_above', 'layer1_below_2', 'layer1_above_2',
            'layer1_below_1', 'layer1_above_1', 'slice_first_cell', 'slice_last_cell', 'd_zero', 'second_slot',
            'minus_side', 'over_bounds', 'empty_layer')
EDGE_QUOTA = 25


def drift_time(layer, d):
    return TABLES[layer].index(d)


def line_stage(params, writes, arrivals):
    """Seeds in queue order (all of them, before the seed store's limit) and the queue and line
    overflow counts of a candidate stream, as run_engine forms them."""
    queue = [dataclasses.replace(candidate, index=index, started=None, seed=None)
             for index, candidate in enumerate(arrivals[:params.queue_max])]
    started, _ = schedule_line_units(params, queue)
    arrays = bit_arrays(Bins(params, writes))
    seeds = []
    for candidate in queue:
        if candidate.started is None:
            continue
        candidate.seed = line_test(params, arrays, candidate, ENGINE)
        if candidate.seed is not None:
            seeds.append(candidate)
    counts = (min(255, len(arrivals) - len(queue)), min(255, len(queue) - started))
    for candidate in seeds:
        candidate.unit = sum(1 for other in queue if other.started == candidate.started
                             and other.index < candidate.index)
    return seeds, counts


def model_arrivals(variant, params, writes):
    bins = Bins(params, writes)
    return circle_pairs(params, bins, axial_arrays(bins), variant == 'B')[0]


def checked(variant, params, writes, arrivals):
    """line_stage of an engine's own candidates, compared with run_engine."""
    seeds, counts = line_stage(params, writes, arrivals)
    result = run_engine(variant, params, ENGINE, writes)
    stored = [candidate.seed for candidate in seeds[:params.store_max]]
    if ([(s.queue_index, s.word, s.ids, s.bucket) for s in stored]
            != [(s.queue_index, s.word, s.ids, s.bucket) for s in result.seeds]
            or counts != (result.count('queue_overflow'), result.count('line_overflow'))):
        raise AssertionError('line_stage differs from run_engine')
    return arrivals


def board_writes(rng, variant, params, noise_scale):
    board = rng.randrange(BOARDS)
    event = generate_event(rng, board, variant, params, noise_scale=noise_scale)
    lanes, truncated = deal_hits(event, rng)
    frames = [good_frame([hit_word(hit) for hit in lane], truncated) for lane in lanes]
    return route(board, frames, params).writes


def routed_events(rng, variant, params, count, noise_scale):
    """Every engine's writes and candidates of generated board events."""
    for _ in range(count):
        for writes in board_writes(rng, variant, params, noise_scale):
            yield writes, checked(variant, params, writes, model_arrivals(variant, params, writes))


def random_candidate(rng, variant, params, queue_cycle, wide=False):
    """Middle hit anywhere in the middle slice and (signs, R, K) anywhere the circle test
    passes, often at its limits. A wide candidate takes K anywhere the line stage accepts
    (|K| <= 1008), which lets variant A reach the ends of the stereo slices too."""
    t_r = params.t_r
    r = rng.choice([-t_r, t_r, rng.randrange(-t_r, t_r + 1)]) if rng.random() < 0.3 else rng.randrange(-t_r, t_r + 1)
    if wide:
        k = rng.choice([-1008, 1008]) if rng.random() < 0.3 else rng.randrange(-1008, 1009)
    else:
        k = rng.choice([-720, 720]) if rng.random() < 0.3 else rng.randrange(-720, 721)
        if variant == 'B':
            k -= 3 * r
    rho = rng.choice([0, 1, 30, 31]) if rng.random() < 0.4 else rng.randrange(32)
    d2 = rng.choice([0, 31, rng.randrange(32)])
    signs = rng.randrange(8)
    if d2 == 0:
        signs &= 5
    return Candidate(index=None, queue_cycle=queue_cycle, middle=rng.randrange(256), inner=rng.randrange(256),
                     outer=rng.randrange(256), combinations=((signs, r, k),), rho=(0, rho, 0), d=(0, d2, 0))


def crowded_events(rng, variant, params, count):
    """Engine candidates of dense events with random ones added, late or early, until the queue
    overflows, and for variant A, where two units start at most 78, the line schedule as well."""
    for number in range(count):
        writes = board_writes(rng, variant, params, 3.0)[number % 4]
        own = model_arrivals(variant, params, writes)
        per_cycle = {}
        for candidate in own:
            per_cycle.setdefault(candidate.queue_cycle, []).append(candidate)
        first = FIRST_QUEUE_CYCLE if number % 2 == 0 else 20
        fill = 1.0 if number % 3 else 0.7
        for cycle in range(first, LAST_QUEUE_CYCLE + 1):
            group = per_cycle.setdefault(cycle, [])
            while len(group) < params.p and rng.random() < fill:
                group.insert(rng.randrange(len(group) + 1), random_candidate(rng, variant, params, cycle))
        arrivals = [candidate for cycle in sorted(per_cycle) for candidate in per_cycle[cycle]]
        yield writes, arrivals


def features(params, bins, arrays, candidate, seed):
    """Names of the rare paths that a candidate takes."""
    found = coincidence(params, arrays, *predictions(params, candidate))
    if found is None:
        return set()
    if seed is None:
        return {'over_bounds'}
    j, dj1, dj3, *solutions = found
    span = params.w2 // 16
    names = {name for name, hit in (
        ('j_low_end', j == -span), ('j_high_end', j == span), ('layer5_below', dj3 == -1),
        ('layer5_above', dj3 == 1), ('layer1_below_2', dj1 == -2), ('layer1_above_2', dj1 == 2),
        ('layer1_below_1', dj1 == -1), ('layer1_above_1', dj1 == 1)) if hit}
    for layer, (x, hit_id) in zip(STEREO, solutions):
        rho = (x - 1) // 64
        slots = bins.cell(layer, rho)
        if rho == SLICE_LOW[layer]:
            names.add('slice_first_cell')
        if rho == SLICE_LOW[layer] + SLICE_CELLS[layer] - 1:
            names.add('slice_last_cell')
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


def edge_events(rng, variant, params, count, counts):
    """Crowded and empty stereo layers, with candidates kept when they reach a path still short
    of its quota, and a few plain random ones; at most L per queue cycle, so that all start."""
    for number in range(count):
        empty = {0: (), 1: (1,), 2: (3,), 3: (5,), 4: (1, 3, 5)}.get(number % 10, ())
        writes = random_writes(rng, empty)
        bins = Bins(params, writes)
        arrays = bit_arrays(bins)
        kept = []
        for _ in range(1500):
            if len(kept) == 48:
                break
            candidate = random_candidate(rng, variant, params, FIRST_QUEUE_CYCLE + len(kept) // params.l,
                                         wide=rng.random() < 0.5)
            seed = line_test(params, arrays, candidate, ENGINE)
            names = features(params, bins, arrays, candidate, seed)
            if empty:
                names.add('empty_layer')
            wanted = [name for name in names if counts.get(name, 0) < EDGE_QUOTA]
            if wanted or rng.random() < 0.01:
                for name in names:
                    counts[name] = counts.get(name, 0) + 1
                kept.append(candidate)
        yield writes, kept


def event_lines(rng, params, number, writes, arrivals):
    lines = ['EVENT %d' % number]
    for layer in STEREO:
        for hit_id, rho, drift in writes[layer]:
            lines.append('W %d %d %d %d' % (layer, rho - SLICE_LOW[layer], hit_id, TABLES[layer][drift]))
    by_cycle = {}
    for candidate in arrivals:
        by_cycle.setdefault(candidate.queue_cycle, []).append(candidate)
    for cycle in sorted(by_cycle):
        group = by_cycle[cycle]
        if len(group) > params.p or not 0 <= cycle <= 39:
            raise ValueError('%d candidates in queue cycle %d' % (len(group), cycle))
        for lane, candidate in zip(sorted(rng.sample(range(params.p), len(group))), group):
            signs, r, k = candidate.combinations[0]
            lines.append('C %d %d %d %d %d %d %d %d %d %d' % (
                cycle, lane, candidate.middle, candidate.rho[1], candidate.d[1], candidate.inner, candidate.outer,
                signs, r, k))
    seeds, counts = line_stage(params, writes, arrivals)
    for candidate in seeds:
        seed = candidate.seed
        lines.append('S %d %d %d %d %s %d' % (
            candidate.index, candidate.started, candidate.unit, seed.bucket, ' '.join('%d' % i for i in seed.ids), seed.word))
    lines.append('N %d %d' % counts)
    return lines, len(arrivals), len(seeds), counts


def cases(variant):
    """(name, description, events) of every case of a variant."""
    return [
        ('lines_%s_nominal' % variant, '40 board events at nominal occupancy, all four engines',
         lambda rng, params, counts: routed_events(rng, variant, params, 40, 1.0)),
        ('lines_%s_dense' % variant, '15 board events at three times the nominal noise, all four engines',
         lambda rng, params, counts: routed_events(rng, variant, params, 15, 3.0)),
        ('lines_%s_crowded' % variant, '24 dense engine events with added candidates that overflow the queue '
         'and the line schedule', lambda rng, params, counts: crowded_events(rng, variant, params, 24)),
        ('lines_%s_edges' % variant, '60 events of stereo hits crowded at the slice ends or missing, '
         'with candidates chosen for the rare paths', lambda rng, params, counts: edge_events(
             rng, variant, params, 60, counts)),
    ]


def write_case(out_dir, variant, name, description, events, params, rng):
    lines = ['# generated by tests/lines/write_vectors.py from the model, do not edit: %s' % description,
             'VARIANT %s' % variant]
    totals = [0, 0, 0, 0, 0]
    for number, (writes, arrivals) in enumerate(events):
        event, candidates, seeds, counts = event_lines(rng, params, number, writes, arrivals)
        lines += event
        totals = [totals[0] + 1, totals[1] + candidates, totals[2] + seeds, totals[3] + (counts[0] > 0),
                  totals[4] + (counts[1] > 0)]
    lines.append('END')
    folder = os.path.join(out_dir, name)
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, 'vectors.txt'), 'w') as f:
        f.write('\n'.join(lines) + '\n')
    return totals


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('out_dir', help='folder that receives one lines_* folder per case')
    args = parser.parse_args()
    status = 0
    for variant_number, variant in enumerate('AB'):
        params = params_for(variant)
        counts = {}
        for number, (name, description, events) in enumerate(cases(variant)):
            rng = random.Random(SEED * 100 + 10 * variant_number + number)
            written = write_case(args.out_dir, variant, name, description, events(rng, params, counts), params, rng)
            print('%s: %d events, %d candidates, %d seeds, %d with queue overflow, %d with line overflow'
                  % ((name,) + tuple(written)))
            if name.endswith('crowded') and (written[3] == 0 or (variant == 'A' and written[4] == 0)):
                print('FAIL %s: no event overflows the queue or the line schedule' % name)
                status = 1
        print('edge paths, variant %s: %s' % (variant, ', '.join('%s %d' % (name, counts.get(name, 0))
                                                                 for name in FEATURES)))
        missing = [name for name in FEATURES if counts.get(name, 0) == 0]
        if missing:
            print('FAIL variant %s: the edge cases never reach %s' % (variant, ', '.join(missing)))
            status = 1
    return status


if __name__ == '__main__':
    sys.exit(main())
