#!/usr/bin/env python3
"""Seed store and merger vectors: engine seed lists in queue order, merged output from the model.

Each case gives every engine's seeds as its line units deliver them, whether the engine has
reported by the merge start, and the pair limit. The expected store results are the first 64
seeds, their buckets and the overflow; the expected merge is the model's merge over the engines
that reported, with the examined limit cut to the pairs that fit.
"""

import argparse
import os
import random
from types import SimpleNamespace

from seeder import scenarios
from seeder.board import process_event
from seeder.engine import Seed, seed_word
from seeder.merger import merge
from seeder.params import ENGINES, HITS_MAX, SEEDS_MAX, params_for

SEED = 4049
STORE = 64
MERGE = 48
PAIRS = MERGE // 2


def engine_seeds(result):
    """Every seed of an engine in queue order, also those past the store."""
    return [candidate.seed for candidate in result.candidates if candidate.seed is not None]


def made_seed(engine, cost, ids, rng):
    """A seed whose word and bucket follow the cost as the line units make them."""
    w2, e23 = rng.randrange(-512, 512), rng.randrange(-64, 64)
    word = seed_word(ids[0], ids[1], ids[2], rng.randrange(8), w2, e23, engine, cost)
    return Seed(bucket=min(15, cost >> 3), cost=cost, ids=tuple(ids), word=word, queue_index=0,
                m=0, w2=w2, e23=e23, r=0, engine=engine)


def model_case(rng, variant, index):
    board = rng.randrange(8)
    if index % 3 == 2:
        event = scenarios.dense_event(rng, board, variant, rng.randrange(ENGINES))
    elif index % 3 == 1:
        event = scenarios.stereo_fake_event(rng, board, variant)
    else:
        event = scenarios.nominal(rng, board, variant)
    out = process_event(board, variant, event.frames(), index)
    return [engine_seeds(result) for result in out.engines]


def pool_case(rng, counts, pool, cost_span, stereo_share=0.0):
    """Seeds drawn from a pool of hit IDs; stereo IDs are now and then copied from earlier seeds."""
    lists = []
    earlier = []
    for engine, count in enumerate(counts):
        seeds = []
        for _ in range(count):
            ids = rng.sample(pool, 6)
            if earlier and rng.random() < stereo_share:
                donor = rng.choice(earlier)
                slot = rng.randrange(3, 6)
                ids[slot] = donor.ids[slot]
                if len(set(ids)) < 6:
                    ids = rng.sample(pool, 6)
            seed = made_seed(engine, rng.randrange(cost_span), ids, rng)
            seeds.append(seed)
            earlier.append(seed)
        lists.append(seeds)
    return lists


def distinct_case(rng, counts, cost_span, rejected=0):
    """Seeds of which the first 32 + rejected in merge order share no hit, except that the
    first `rejected` odd ones repeat the seed ahead; later seeds take random IDs."""
    drawn = [[rng.randrange(cost_span) for _ in range(count)] for count in counts]
    order = sorted(((min(15, cost >> 3), engine, index) for engine, costs in enumerate(drawn)
                    for index, cost in enumerate(costs)))
    fresh = iter(rng.sample(range(HITS_MAX), HITS_MAX))
    repeats = set(range(1, 2 * rejected, 2))
    ids = {}
    for rank, (_, engine, index) in enumerate(order):
        if rank in repeats:
            ids[(engine, index)] = list(ids[order[rank - 1][1:]])
        elif rank < SEEDS_MAX + rejected:
            ids[(engine, index)] = [next(fresh) for _ in range(6)]
        else:
            ids[(engine, index)] = rng.sample(range(HITS_MAX), 6)
    return [[made_seed(engine, cost, ids[(engine, index)], rng) for index, cost in enumerate(costs)]
            for engine, costs in enumerate(drawn)]


def stereo_case(rng):
    """Clashes in the first pairs: one shared stereo hit, two shared stereo hits, a shared axial hit."""
    base = [made_seed(0, 0, [10, 11, 12, 13, 14, 15], rng),
            made_seed(0, 0, [20, 21, 22, 13, 24, 25], rng),   # one stereo hit used: removed
            made_seed(0, 0, [30, 31, 32, 13, 14, 35], rng),   # two stereo hits used: rejected
            made_seed(0, 1, [40, 11, 42, 43, 44, 45], rng),   # axial hit used: rejected
            made_seed(0, 1, [50, 51, 52, 53, 54, 24], rng)]   # stereo 24 was kept by the second seed
    other = [made_seed(1, 0, [60, 61, 62, 63, 64, 15], rng),
             made_seed(1, 0, [70, 71, 72, 13, 74, 75], rng),
             made_seed(1, 8, [80, 81, 82, 83, 54, 85], rng)]
    third = [made_seed(2, 0, [90, 91, 92, 93, 94, 95], rng)]
    return [base, other, third, []]


def ladder_case(rng, buckets_per_engine):
    """One seed per bucket and engine: every pair crosses a bucket or an engine."""
    lists = []
    used = iter(rng.sample(range(HITS_MAX), HITS_MAX))
    for engine in range(ENGINES):
        seeds = []
        for bucket in rng.sample(range(16), buckets_per_engine[engine]):
            ids = [next(used, rng.randrange(HITS_MAX)) for _ in range(6)]
            seeds.append(made_seed(engine, 8 * bucket + rng.randrange(8), ids, rng))
        lists.append(seeds)
    return lists


def expected(lists, ready, pair_limit):
    engines = [SimpleNamespace(engine=e, seeds=(lists[e][:STORE] if ready[e] else []))
               for e in range(ENGINES)]
    result = merge(engines, min(MERGE, 2 * min(pair_limit, PAIRS)))
    return result


def case_lines(index, variant, lists, ready, pair_limit):
    result = expected(lists, ready, pair_limit)
    lines = ['case %d %s %d' % (index, variant, pair_limit)]
    for e in range(ENGINES):
        seeds = lists[e]
        lines.append('engine %d %d %d %d' % (e, int(ready[e]), len(seeds), min(255, max(0, len(seeds) - STORE))))
        for seed in seeds:
            lines.append('seed %d %s %012x' % (seed.bucket, ' '.join(str(i) for i in seed.ids), seed.word))
    lines.append('expect %d %d' % (len(result.seeds), result.left_out))
    for k, seed in enumerate(result.seeds):
        lines.append('out %d %012x' % (k, seed.word))
    lines.append('end')
    return lines, result


def cases(rng, variant, model_count):
    made = []
    for index in range(model_count):
        made.append((model_case(rng, variant, index), [True] * ENGINES, PAIRS))
    # the store limit and its overflow, with the merge limit behind it
    made.append((distinct_case(rng, [70, 64, 1, 0], 40), [True] * ENGINES, PAIRS))
    made.append((distinct_case(rng, [80, 80, 80, 80], 128), [True] * ENGINES, PAIRS))
    made.append((distinct_case(rng, [330, 0, 0, 5], 16), [True] * ENGINES, PAIRS))
    # 32 accepted before 48 examined, with both parities of the last acceptance
    made.append((distinct_case(rng, [12, 12, 12, 12], 128), [True] * ENGINES, PAIRS))
    made.append((distinct_case(rng, [9, 9, 9, 9], 24), [True] * ENGINES, PAIRS))
    made.append((distinct_case(rng, [10, 10, 10, 10], 24, rejected=1), [True] * ENGINES, PAIRS))
    made.append((distinct_case(rng, [14, 0, 14, 14], 60, rejected=3), [True] * ENGINES, PAIRS))
    made.append((pool_case(rng, [20, 20, 20, 20], list(range(HITS_MAX)), 128, 0.3), [True] * ENGINES, PAIRS))
    # stereo removal and the rejections
    made.append((stereo_case(rng), [True] * ENGINES, PAIRS))
    for _ in range(6):
        made.append((pool_case(rng, [rng.randrange(30) for _ in range(ENGINES)],
                               rng.sample(range(HITS_MAX), 60), 128, 0.5), [True] * ENGINES, PAIRS))
    # empty buckets, one-seed buckets, engines that did not report, short pair limits
    made.append((ladder_case(rng, [16, 16, 16, 16]), [True] * ENGINES, PAIRS))
    made.append((ladder_case(rng, [1, 0, 3, 16]), [True] * ENGINES, PAIRS))
    made.append((ladder_case(rng, [5, 9, 2, 7]), [True, False, True, True], PAIRS))
    made.append((distinct_case(rng, [0, 0, 0, 0], 8), [True] * ENGINES, PAIRS))
    made.append((distinct_case(rng, [30, 30, 30, 30], 128), [False] * ENGINES, PAIRS))
    for limit in (1, 2, 3, 7, 16, 23):
        made.append((distinct_case(rng, [rng.randrange(40) for _ in range(ENGINES)], 128),
                     [rng.random() < 0.8 for _ in range(ENGINES)], limit))
    made.append((pool_case(rng, [64, 64, 64, 64], list(range(HITS_MAX)), 4, 0.2), [True] * ENGINES, 1))
    for _ in range(20):
        counts = [rng.choice((0, 1, 2, 5, 17, 40, 64, 66)) for _ in range(ENGINES)]
        pool = rng.sample(range(HITS_MAX), rng.randrange(24, HITS_MAX))
        made.append((pool_case(rng, counts, pool, rng.choice((8, 16, 40, 128)), 0.3),
                     [rng.random() < 0.9 for _ in range(ENGINES)], rng.choice((PAIRS, PAIRS, rng.randrange(1, 25)))))
    return made


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--out', required=True)
    parser.add_argument('--model-events', type=int, default=12)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    for variant in 'AB':
        rng = random.Random(SEED + ord(variant))
        lines = ['# generated by tests/store/make_vectors.py: seed store and merger, variant %s' % variant]
        tally = {'cases': 0, 'left_out': 0, 'full': 0, 'removed': 0, 'store_overflow': 0, 'short_limit': 0}
        for index, (lists, ready, limit) in enumerate(cases(rng, variant, args.model_events)):
            text, result = case_lines(index, variant, lists, ready, limit)
            lines += text
            tally['cases'] += 1
            tally['left_out'] += result.left_out > 0
            tally['full'] += len(result.seeds) == SEEDS_MAX
            tally['removed'] += any(None in seed.ids for seed in result.seeds)
            tally['store_overflow'] += any(len(seeds) > STORE for seeds in lists)
            tally['short_limit'] += limit < PAIRS
        with open(os.path.join(args.out, 'vectors_%s.txt' % variant), 'w') as handle:
            handle.write('\n'.join(lines) + '\n')
        print('variant %s: %s' % (variant, ', '.join('%s %d' % item for item in tally.items())))


if __name__ == '__main__':
    main()
