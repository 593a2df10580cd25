"""Merge study options of the model: every one off by default, each rule on hand-made seeds."""
import dataclasses

import pytest

from seeder.engine import EngineResult, Seed
from seeder.merger import DISTINCT, SHARED_PAIR, SHARED_STEREO, SHARED_TWICE, merge, rank_cost, rank_key
from seeder.params import params_for


def make(engine, bucket, ids, cost=None, r=0, e12=0, e23=0):
    return Seed(bucket=bucket, cost=8 * bucket if cost is None else cost, ids=tuple(ids), word=ids[0],
                queue_index=0, m=21 * e12 + 41 * e23, w2=0, e23=e23, r=r, engine=engine)


def results(*stored):
    return [EngineResult(engine=engine, candidates=[], seeds=list(seeds), counts=(0,) * 6, cycles=(0, 0))
            for engine, seeds in enumerate(stored)]


def study(variant='A', **options):
    return dataclasses.replace(params_for(variant), **options)


def ids_of(merged):
    return [seed.ids for seed in merged.seeds]


# Defaults

@pytest.mark.parametrize('variant', ['A', 'B'])
def test_defaults_are_the_specified_merger(variant):
    a = make(0, 1, (1, 2, 3, 4, 5, 6))
    b = make(1, 0, (1, 7, 8, 9, 10, 11))
    c = make(2, 2, (12, 13, 14, 4, 5, 15))
    engines = results([a], [b], [c])
    specified, default = merge(engines, 48), merge(engines, 48, params_for(variant))
    assert ids_of(default) == ids_of(specified) == [b.ids, c.ids]
    assert [s.ids for s in default.rejected] == [a.ids]


# Order

def test_rank_cost_from_r_e12_and_e23():
    seed = make(0, 0, range(6), r=-5, e12=-10, e23=3)
    params = study(rank_r=16, rank_e12=6, rank_e23=9)
    assert rank_cost(params, seed) == (16 * 5 + 6 * 10 + 9 * 3) >> 2
    assert rank_key(params, seed) == rank_cost(params, seed) >> 3
    assert rank_cost(params_for('A'), seed) == seed.cost


def test_rank_weights_reorder_the_merge():
    # a has the lower bucket but the larger |E23|, so the study cost ranks b first
    a = make(0, 0, (1, 2, 3, 4, 5, 6), r=2, e23=20)
    b = make(1, 3, (1, 7, 8, 9, 10, 11), r=6, e23=0)
    engines = results([a], [b])
    assert ids_of(merge(engines, 48)) == [a.ids]
    assert ids_of(merge(engines, 48, study(rank_r=16, rank_e12=6, rank_e23=9))) == [b.ids]


def test_exact_cost_breaks_a_bucket_tie():
    worse = make(0, 2, (1, 2, 3, 4, 5, 6), cost=23)
    better = make(1, 2, (1, 7, 8, 9, 10, 11), cost=16)
    engines = results([worse], [better])
    assert ids_of(merge(engines, 48)) == [worse.ids]
    assert ids_of(merge(engines, 48, study(merge_order=1))) == [better.ids]


def test_exact_cost_saturates_at_8_bits():
    seed = make(0, 15, range(6), cost=300)
    assert rank_key(study(merge_order=1), seed) == 255


# Acceptance

def test_shared_stereo_keeps_the_seed_whole():
    a = make(0, 0, (1, 2, 3, 4, 5, 6))
    b = make(1, 1, (7, 8, 9, 4, 5, 10))
    c = make(2, 2, (1, 11, 12, 13, 14, 15))
    engines = results([a], [b], [c])
    assert ids_of(merge(engines, 48)) == [a.ids]
    merged = merge(engines, 48, study(merge_accept=SHARED_STEREO))
    assert ids_of(merged) == [a.ids, b.ids]
    assert [s.ids for s in merged.rejected] == [c.ids]


def test_shared_pair_refuses_only_three_used_axial_hits():
    a = make(0, 0, (1, 2, 3, 4, 5, 6))
    b = make(0, 1, (1, 2, 7, 8, 9, 10))
    c = make(1, 2, (11, 12, 7, 13, 14, 15))
    d = make(1, 3, (1, 12, 3, 16, 17, 18))
    merged = merge(results([a, b], [c, d]), 48, study(merge_accept=SHARED_PAIR))
    assert ids_of(merged) == [a.ids, b.ids, c.ids]
    assert [s.ids for s in merged.rejected] == [d.ids]


def test_distinct_refuses_only_the_same_triplet():
    a = make(0, 0, (1, 2, 3, 4, 5, 6))
    b = make(0, 1, (1, 2, 7, 8, 9, 10))
    c = make(1, 2, (11, 12, 7, 13, 14, 15))
    d = make(1, 3, (1, 12, 3, 16, 17, 18))
    mirror = make(1, 4, (1, 2, 3, 19, 20, 21))
    merged = merge(results([a, b], [c, d, mirror]), 48, study(merge_accept=DISTINCT))
    assert ids_of(merged) == [a.ids, b.ids, c.ids, d.ids]
    assert [s.ids for s in merged.rejected] == [mirror.ids]


def test_shared_twice_keeps_an_axial_hit_in_two_seeds_at_most():
    a = make(0, 0, (1, 2, 3, 4, 5, 6))
    b = make(0, 1, (1, 7, 8, 9, 10, 11))
    c = make(1, 2, (1, 12, 13, 14, 15, 16))
    d = make(1, 3, (17, 7, 18, 19, 20, 21))
    engines = results([a, b], [c, d])
    assert ids_of(merge(engines, 48, study(merge_accept=SHARED_PAIR))) == [a.ids, b.ids, c.ids, d.ids]
    merged = merge(engines, 48, study(merge_accept=SHARED_TWICE))
    assert ids_of(merged) == [a.ids, b.ids, d.ids]
    assert [s.ids for s in merged.rejected] == [c.ids]


def test_unknown_acceptance_rule_is_refused():
    with pytest.raises(ValueError):
        merge(results([make(0, 0, range(6))]), 48, study(merge_accept=7))


# Engine pass and bound

def test_engine_pass_frees_examinations():
    a = make(0, 0, (1, 2, 3, 4, 5, 6))
    b = make(0, 1, (1, 7, 8, 9, 10, 11))
    c = make(1, 2, (12, 13, 14, 15, 16, 17))
    engines = results([a, b], [c])
    specified = merge(engines, 2)
    assert ids_of(specified) == [a.ids] and specified.left_out == 1
    passed = merge(engines, 2, study(merge_engine_pass=1))
    assert ids_of(passed) == [a.ids, c.ids] and passed.left_out == 0
    assert [s.ids for s in passed.rejected] == [b.ids]


def test_ahead_seeds_go_first():
    fake = make(0, 0, (1, 2, 3, 4, 5, 6))
    real = make(1, 5, (1, 7, 8, 9, 10, 11))
    merged = merge(results([fake], [real]), 48, ahead=lambda seed: seed is real)
    assert ids_of(merged) == [real.ids]
