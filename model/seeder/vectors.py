"""Engine test vectors: router writes in; candidates, stored seeds and counts out."""

import argparse
import os
import random

from .board import process_event
from .engine import COUNT_NAMES
from .events import Event, Hit, noise_hits
from .params import CELLS, CELLS_PER_BOARD, CELLS_PER_ENGINE, ENGINES, LAYERS, SLICE_LOW, params_for
from . import scenarios

SEED = 2026

FORMAT = [
    '# EVENT index space; W window_cycle layer hit_id cell drift (core cycle 24 + window_cycle)',
    '# CAND queue_index queue_cycle started middle_id middle_rho middle_d inner_id outer_id signs R K',
    '# SEED queue_index bucket inner middle outer stereo1 stereo3 stereo5 word',
    '# COUNT bin middle pair queue line store',
]


def engine_cases():
    """(name, variant, board, description, event builder) of every engine case."""
    cases = []
    for variant in 'AB':
        cases += [
            ('nominal', variant, 5, '50 events at nominal occupancy',
             lambda rng, v=variant: [scenarios.nominal(rng, 5, v) for _ in range(50)]),
            ('edges', variant, 0, '30 events with tracks at engine and sector edges of board 0',
             lambda rng, v=variant: [scenarios.edge_event(rng, 0, v) for _ in range(30)]),
            ('dense', variant, 2, 'crowded engines until every engine counter has been non-zero',
             lambda rng, v=variant: dense_events(rng, 2, v)),
            ('stereo_fake', variant, 4, '20 events with a track and a fake axial triplet on its stereo hits',
             lambda rng, v=variant: [scenarios.stereo_fake_event(rng, 4, v) for _ in range(20)]),
        ]
    for variant in 'AB':
        cases.append(('limits', variant, 3, 'two events per engine that fill the candidate queue and '
                      'the seed store', lambda rng, v=variant: limit_events(rng, 3, v)))
    for variant in 'AB':
        cases.append(('last_write', variant, 0, 'for each engine of board 0 and each layer, a track whose hit '
                      'in that layer is written in window cycle 47, the last cycle of a router write',
                      lambda rng: [scenarios.last_write_event(0, engine, layer)
                                   for engine in range(ENGINES) for layer in range(LAYERS)]))
    return cases


def crowd_event(rng, board, variant, engine):
    """Sixteen middle hits, two inner and two outer hits in one cell, and one stereo hit per
    layer whose two solutions lie in the bins around the cell centre, so that every step has
    several pairs that pass and nearly every candidate becomes a seed; light noise elsewhere."""
    cell = (CELLS_PER_BOARD * board + CELLS_PER_ENGINE * engine + rng.randint(8, 23)) % CELLS
    hits = [Hit(cell, 2, drift_time(2, rng.randint(1, 3))) for _ in range(16)]
    for layer in (0, 4):
        hits += [Hit(cell, layer, drift_time(layer, rng.randint(0, 2))) for _ in range(2)]
    for layer in (1, 3, 5):
        hits.append(Hit(cell, layer, drift_time(layer, rng.randint(4, 8))))
    for layer in range(LAYERS):
        hits += noise_hits(rng, board, layer, 6.0)
    return scenarios.dealt(Event(board, hits, []), rng)


def drift_time(layer, d):
    return scenarios.drift_time_for(layer, d)


def limit_events(rng, board, variant, events_per_engine=2, attempts=200):
    """Crowd events, drawn until the engine's queue takes 128 candidates and its store 64 seeds
    with some dropped."""
    events = []
    for engine in range(ENGINES):
        for _ in range(events_per_engine):
            for _ in range(attempts):
                event = crowd_event(rng, board, variant, engine)
                result = process_event(board, variant, event.frames(), len(events)).engines[engine]
                if result.count('queue_overflow') and result.count('store_overflow'):
                    events.append(event)
                    break
            else:
                raise RuntimeError('engine %d never filled its queue and store' % engine)
    return events


def dense_events(rng, board, variant, minimum=12, maximum=60):
    """Dense, twin and crowd events, at least minimum and until every engine counter has been
    non-zero."""
    events = []
    seen = [0] * len(COUNT_NAMES)
    while len(events) < minimum or not all(seen):
        if len(events) == maximum:
            missing = [name for name, hits in zip(COUNT_NAMES, seen) if not hits]
            raise RuntimeError('dense case never reached %s' % ', '.join(missing))
        engine = len(events) % ENGINES
        kind = len(events) % 4
        if kind == 2:
            event = scenarios.twins_event(rng, board, variant, engine)
        elif kind == 3:
            event = crowd_event(rng, board, variant, engine)
        else:
            event = scenarios.dense_event(rng, board, variant, engine)
        out = process_event(board, variant, event.frames(), len(events))
        for result in out.engines:
            seen = [a + (b > 0) for a, b in zip(seen, result.counts)]
        events.append(event)
    return events


def engine_lines(out, engine, index):
    result = out.engines[engine]
    route = out.route
    lines = ['EVENT %d %d' % (index, index % 4)]

    writes = []
    for layer in range(LAYERS):
        cycles = route.write_cycles[engine][layer]
        for (hit_id, rho, drift), cycle in zip(route.writes[engine][layer], cycles):
            writes.append((cycle, layer, hit_id, rho - SLICE_LOW[layer], drift))
    lines += ['W %d %d %d %d %d' % write for write in sorted(writes)]

    for c in result.candidates:
        fields = (c.index, c.queue_cycle, -1 if c.started is None else c.started, c.middle, c.rho[1], c.d[1],
                  c.inner, c.outer, c.signs, c.r, c.k)
        lines.append('CAND ' + ' '.join(map(str, fields)))
    for s in result.seeds:
        lines.append('SEED %d %d %s %012x' % (s.queue_index, s.bucket, ' '.join(map(str, s.ids)), s.word))
    lines.append('COUNT ' + ' '.join(map(str, result.counts)))
    lines.append('END')
    return lines


def write_case(out_dir, name, variant, board, description, events):
    folder = os.path.join(out_dir, 'engine_%s_%s' % (variant, name))
    os.makedirs(folder, exist_ok=True)
    params = params_for(variant)
    outputs = [process_event(board, variant, event.frames(), index, params=params)
               for index, event in enumerate(events)]
    for engine in range(ENGINES):
        lines = ['# generated by model/seeder/vectors.py: %s' % description] + FORMAT
        lines += ['VARIANT %s' % variant, 'BOARD %d' % board, 'ENGINE %d' % engine]
        for index, out in enumerate(outputs):
            lines += engine_lines(out, engine, index)
        with open(os.path.join(folder, 'engine%d.txt' % engine), 'w') as f:
            f.write('\n'.join(lines) + '\n')
    return folder


def main():
    parser = argparse.ArgumentParser(description='write the engine vector cases')
    parser.add_argument('--out', default='tests/cases')
    args = parser.parse_args()
    for number, (name, variant, board, description, build) in enumerate(engine_cases()):
        rng = random.Random(SEED * 100 + number)
        folder = write_case(args.out, name, variant, board, description, build(rng))
        print(folder)


if __name__ == '__main__':
    main()
