#!/usr/bin/env python3
"""Step stage vectors from the model's circle steps, step schedule and circle test."""

import argparse
import os
import random
import sys

from seeder.engine import Bins, axial_arrays, circle_pairs, circle_steps, schedule_steps
from seeder.events import deal_hits, generate_event, hit_word
from seeder.params import BOARDS, SLICE_LOW, params_for
from seeder.receiver import good_frame
from seeder.router import route
from seeder.scenarios import dense_event, drift_time_for
from seeder.tables import TABLES

SEED = 4041


def bins_of(d):
    """Bins q of the solutions of a slot with drift distance d."""
    return (2 + (d >= 16),) if d == 0 else (2 + (d >= 16), int(d <= 16))


def bit_array(bins, layer):
    """Axial bit array as an integer, bit 8*cell + 4*slot + q."""
    value = 0
    for cell, slots in enumerate(bins.slots[layer]):
        for slot, (_, d) in enumerate(slots):
            for q in bins_of(d):
                value |= 1 << (8 * cell + 4 * slot + q)
    return value


def routed(rng, variant, params, count, noise_scale):
    for _ in range(count):
        board = rng.randrange(BOARDS)
        event = generate_event(rng, board, variant, params, noise_scale=noise_scale)
        lanes, truncated = deal_hits(event, rng)
        frames = [good_frame([hit_word(hit) for hit in lane], truncated) for lane in lanes]
        writes = route(board, frames, params).writes
        for engine in range(4):
            yield writes[engine]


def dense(rng, variant, params, count):
    for _ in range(count):
        board, engine = rng.randrange(BOARDS), rng.randrange(4)
        frames = dense_event(rng, board, variant, engine).frames()
        yield route(board, frames, params).writes[engine]


def crowded(rng, count):
    """Axial layers filled at random, many hits at the window edges and at d = 0, 16 and 31,
    and a middle list of up to 16 hits, some in the same cell."""
    for _ in range(count):
        writes = [[] for _ in range(6)]
        fill = rng.choice((0.3, 0.8, 1.5, 2.5))
        for layer in (0, 4):
            for hit_id in rng.sample(range(256), min(250, int(48 * fill))):
                rho = rng.choice([-8, -7, 38, 39, rng.randrange(-8, 40), rng.randrange(-8, 40)])
                d = rng.choice([0, 1, 15, 16, 17, 31, rng.randrange(32), rng.randrange(32)])
                writes[layer].append((hit_id, rho, drift_time_for(layer, d)))
        middles = rng.randrange(0, 19)
        cells = [rng.choice([0, 31, rng.randrange(32)]) for _ in range(middles)]
        if middles > 2 and rng.random() < 0.3:
            cells[1] = cells[0]
        for hit_id, rho in zip(rng.sample(range(256), middles), cells):
            d = rng.choice([0, 16, 31, rng.randrange(32)])
            writes[2].append((hit_id, rho, drift_time_for(2, d)))
        yield writes


def event_lines(variant, params, number, writes):
    bins = Bins(params, writes)
    arrays = axial_arrays(bins)
    steps = circle_steps(params, bins, arrays)
    tests, unfinished, _ = schedule_steps(params, steps)
    arrivals, _, unfinished_model, *_ = circle_pairs(params, bins, arrays, variant == 'B')
    assert unfinished == unfinished_model

    lines = ['EVENT %d' % number, 'MIDDLE %d' % len(bins.middle)]
    lines += ['M %d %d %d' % entry for entry in bins.middle]
    for name, layer in (('I', 0), ('O', 4)):
        lines.append('%sBINS %096x' % (name, bit_array(bins, layer)))
        for cell, slots in enumerate(bins.slots[layer]):
            for slot, (hit_id, d) in enumerate(slots):
                lines.append('%s %d %d %d %d' % (name, cell, slot, hit_id, d))

    # candidates in test order, with the lane that tested each
    queue = iter(arrivals)
    found = 0
    for t, lane, k, index in tests:
        if t >= params.c_p:
            continue
        middle_id, rho, d2, s2, x2, pairs = steps[k]
        (x1, inner_id, s1), (x3, outer_id, s3) = pairs[index]
        r, k_value = x1 + x3 - 2 * x2, x3 - x1
        limit = k_value + 3 * r if variant == 'B' else k_value
        if abs(r) > params.t_r or abs(limit) > params.t_k:
            continue
        candidate = next(queue)
        signs = 4 * (s1 < 0) + 2 * (s2 < 0) + (s3 < 0)
        assert (candidate.queue_cycle, candidate.middle, candidate.inner, candidate.outer,
                candidate.combinations[0]) == (t + params.circle_delay, middle_id, inner_id, outer_id,
                                               (signs, r, k_value))
        lines.append('C %d %d %d %d %d %d %d %d %d %d' % (t, lane, middle_id, rho, d2, inner_id, outer_id,
                                                        signs, r, k_value))
        found += 1
    assert next(queue, None) is None
    lines.append('U %d' % unfinished)
    return lines, len(steps), len(tests), found, unfinished


def cases(variant, params):
    return [
        ('steps_%s_nominal' % variant, '40 board events at nominal occupancy, all four engines',
         lambda rng: routed(rng, variant, params, 40, 1.0)),
        ('steps_%s_noisy' % variant, '15 board events at four times the nominal noise, all four engines',
         lambda rng: routed(rng, variant, params, 15, 4.0)),
        ('steps_%s_dense' % variant, '40 events of many tracks in one engine',
         lambda rng: dense(rng, variant, params, 40)),
        ('steps_%s_crowded' % variant, '120 events of randomly filled axial layers and middle lists',
         lambda rng: crowded(rng, 120)),
    ]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('out_dir', help='folder that receives one steps_* file per case')
    args = parser.parse_args()
    os.makedirs(args.out_dir, exist_ok=True)
    status = 0
    for variant_number, variant in enumerate('AB'):
        params = params_for(variant)
        cut = 0
        for number, (name, description, events) in enumerate(cases(variant, params)):
            rng = random.Random(SEED * 100 + 10 * variant_number + number)
            lines = ['# generated by tests/steps/write_vectors.py from the model, do not edit: %s' % description,
                     'VARIANT %s' % variant]
            totals = [0, 0, 0, 0, 0]
            for event_number, writes in enumerate(events(rng)):
                event, *figures = event_lines(variant, params, event_number, writes)
                lines += event
                totals = [total + figure for total, figure in zip(totals, [1] + figures)]
                cut += figures[-1] > 0
            lines.append('END')
            with open(os.path.join(args.out_dir, name + '.txt'), 'w') as f:
                f.write('\n'.join(lines) + '\n')
            print('%s: %d events, %d steps, %d pairs, %d candidates, %d unfinished steps' % ((name,) + tuple(totals)))
        if cut == 0:
            print('FAIL variant %s: no event has unfinished steps' % variant)
            status = 1
    return status


if __name__ == '__main__':
    sys.exit(main())
