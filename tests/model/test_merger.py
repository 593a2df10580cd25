from seeder.engine import EngineResult, Seed
from seeder.merger import merge

_next_id = [0]


def seed(engine, bucket, shared=()):
    """A seed with fresh hit IDs, except the stereo IDs given in `shared` (1000 and up)."""
    ids = list(range(_next_id[0], _next_id[0] + 6))
    _next_id[0] += 6
    ids[3:3 + len(shared)] = shared
    return Seed(bucket=bucket, cost=8 * bucket, ids=tuple(ids), word=ids[0], queue_index=0,
                m=0, w2=0, e23=0, r=0, engine=engine)


def results(*accepted_lists):
    return [EngineResult(engine=engine, candidates=[], seeds=list(accepted), accepted=list(accepted),
                         counts=(0,) * 7, cycles=(0, 0))
            for engine, accepted in enumerate(accepted_lists)]


def test_order_is_bucket_engine_acceptance():
    a, b = seed(0, 0), seed(0, 2)
    c, d = seed(1, 0), seed(1, 1)
    e, f = seed(3, 0), seed(3, 0)
    merged = merge(results([a, b], [c, d], [], [e, f]))
    assert [s.ids for s in merged.seeds] == [s.ids for s in (a, c, e, f, d, b)]
    assert merged.left_out == 0


def test_one_shared_stereo_hit_across_engines():
    # the second seed loses only the shared stereo hit
    a = seed(0, 0, shared=(1000,))
    c = seed(1, 0, shared=(1000,))
    d = seed(1, 1)
    merged = merge(results([a], [c, d], [], []))
    assert [s.ids for s in merged.seeds] == [a.ids, (*c.ids[:3], None, *c.ids[4:]), d.ids]


def test_two_shared_stereo_hits_reject():
    a = seed(0, 0, shared=(1004, 1005))
    c = seed(3, 0, shared=(1004, 1005))
    merged = merge(results([a], [], [], [c]))
    assert [s.ids for s in merged.seeds] == [a.ids]


def test_shared_axial_hit_rejects():
    a = seed(1, 0)
    c = seed(2, 0)
    c.ids = (a.ids[1],) + c.ids[1:]
    merged = merge(results([], [a], [c], []))
    assert [s.ids for s in merged.seeds] == [a.ids]


def test_later_bucket_loses_to_earlier_engine_order():
    # engine 2 bucket 0 is examined before engine 0 bucket 1, so engine 0 loses the shared hit
    a = seed(0, 1, shared=(1001, 1002))
    c = seed(2, 0, shared=(1001, 1003))
    merged = merge(results([a], [], [c], []))
    assert [s.ids for s in merged.seeds] == [c.ids, (*a.ids[:3], None, *a.ids[4:])]


def test_limit_of_32_examined():
    lists = [[seed(0, 0) for _ in range(10)], [seed(1, 0) for _ in range(10)],
             [seed(2, 1) for _ in range(10)], [seed(3, 0) for _ in range(5)]]
    merged = merge(results(*lists))
    expected = lists[0] + lists[1] + lists[3] + lists[2][:7]
    assert [s.ids for s in merged.seeds] == [s.ids for s in expected]
    assert merged.left_out == 3


def test_rejected_seed_still_counts_as_examined():
    first = [seed(0, 0) for _ in range(16)]
    clash = seed(1, 0, shared=first[0].ids[3:5])
    second = [clash] + [seed(1, 0) for _ in range(15)]
    extra = seed(2, 0)
    merged = merge(results(first, second, [extra], []))
    # 33 seeds: the clash is examined and rejected, the 33rd (engine 2) is left out
    assert len(merged.seeds) == 31
    assert clash.ids not in [s.ids for s in merged.seeds]
    assert extra.ids not in [s.ids for s in merged.seeds]
    assert merged.left_out == 1
