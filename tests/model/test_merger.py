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


def results(*stored):
    for seeds in stored:
        for index, stored_seed in enumerate(seeds):
            stored_seed.queue_index = index
    return [EngineResult(engine=engine, candidates=[], seeds=list(seeds), counts=(0,) * 6, cycles=(0, 0))
            for engine, seeds in enumerate(stored)]


def removed(stored_seed, position):
    ids = list(stored_seed.ids)
    ids[position] = None
    return tuple(ids)


# Order

def test_order_is_bucket_engine_queue_index():
    a, b = seed(0, 0), seed(0, 2)
    c, d = seed(1, 0), seed(1, 1)
    e, f = seed(3, 0), seed(3, 0)
    merged = merge(results([a, b], [c, d], [], [e, f]), 48)
    assert [s.ids for s in merged.seeds] == [s.ids for s in (a, c, e, f, d, b)]
    assert merged.left_out == 0


def test_queue_order_decides_within_bucket():
    # the engine keeps its seeds in queue order, and a later queue index in a lower bucket goes first
    first, second, third = seed(2, 4), seed(2, 1), seed(2, 4)
    merged = merge(results([], [], [first, second, third], []), 48)
    assert [s.ids for s in merged.seeds] == [second.ids, first.ids, third.ids]


def test_later_bucket_loses_to_earlier_engine_order():
    # engine 2 bucket 0 is examined before engine 0 bucket 1, so engine 0 loses the shared hit
    a = seed(0, 1, shared=(1001, 1002))
    c = seed(2, 0, shared=(1001, 1003))
    merged = merge(results([a], [], [c], []), 48)
    assert [s.ids for s in merged.seeds] == [c.ids, removed(a, 3)]


# Acceptance rule

def test_one_shared_stereo_hit_is_removed():
    a = seed(0, 0, shared=(1000,))
    c = seed(1, 0, shared=(1000,))
    d = seed(1, 1)
    merged = merge(results([a], [c, d], [], []), 48)
    assert [s.ids for s in merged.seeds] == [a.ids, removed(c, 3), d.ids]
    assert merged.seeds[1].made.ids == c.ids


def test_two_shared_stereo_hits_reject():
    a = seed(0, 0, shared=(1004, 1005))
    c = seed(3, 0, shared=(1004, 1005))
    merged = merge(results([a], [], [], [c]), 48)
    assert [s.ids for s in merged.seeds] == [a.ids]
    assert [s.ids for s in merged.rejected] == [c.ids]


def test_shared_axial_hit_rejects():
    for position in range(3):
        a = seed(1, 0)
        c = seed(2, 0)
        c.ids = c.ids[:position] + (a.ids[position],) + c.ids[position + 1:]
        merged = merge(results([], [a], [c], []), 48)
        assert [s.ids for s in merged.seeds] == [a.ids]


def test_kept_hits_of_a_reduced_seed_are_used():
    # b loses 1010 to a and keeps 1011 and 1012; c then shares 1011 and loses it; d shares
    # 1012 and 1013 with b and c and is rejected
    a = seed(0, 0, shared=(1010,))
    b = seed(0, 0, shared=(1010, 1011, 1012))
    c = seed(0, 0, shared=(1011, 1013))
    d = seed(0, 0, shared=(1012, 1013))
    merged = merge(results([a, b, c, d], [], [], []), 48)
    assert [s.ids for s in merged.seeds] == [a.ids, removed(b, 3), removed(c, 3)]
    assert [s.ids for s in merged.rejected] == [d.ids]


def test_removed_hit_stays_with_its_first_seed():
    # a removed stereo hit was already used, so a third seed sharing it loses it as well
    a = seed(0, 0, shared=(1020,))
    b = seed(1, 0, shared=(1020,))
    c = seed(2, 0, shared=(1020,))
    merged = merge(results([a], [b], [c], []), 48)
    assert [s.ids for s in merged.seeds] == [a.ids, removed(b, 3), removed(c, 3)]


# Limits: 48 examined, none after the 32nd accepted

def test_stop_after_32_accepted():
    lists = [[seed(0, 0) for _ in range(10)], [seed(1, 0) for _ in range(10)],
             [seed(2, 1) for _ in range(10)], [seed(3, 0) for _ in range(5)]]
    merged = merge(results(*lists), 48)
    expected = lists[0] + lists[1] + lists[3] + lists[2][:7]
    assert [s.ids for s in merged.seeds] == [s.ids for s in expected]
    assert merged.left_out == 3
    assert [s.ids for s in merged.cut] == [s.ids for s in lists[2][7:]]


def test_stop_after_48_examined():
    # 20 seeds share an axial hit with the first, so only 28 of the 48 examined are accepted
    first = seed(0, 0)
    clashes = []
    for _ in range(20):
        clash = seed(0, 0)
        clash.ids = (first.ids[0],) + clash.ids[1:]
        clashes.append(clash)
    rest = [seed(1, 0) for _ in range(30)]
    merged = merge(results([first] + clashes, rest, [], []), 48)
    assert len(merged.rejected) == 20
    assert [s.ids for s in merged.seeds] == [first.ids] + [s.ids for s in rest[:27]]
    assert merged.left_out == 3


def test_32nd_acceptance_ends_before_48():
    # 10 rejected and 32 accepted in the first 42, so the 43rd is not examined
    first = seed(0, 0, shared=(1100, 1101))
    clashes = [seed(0, 0, shared=(1100, 1101)) for _ in range(10)]
    rest = [seed(1, 0) for _ in range(31)]
    extra = [seed(3, 0) for _ in range(6)]
    merged = merge(results([first] + clashes, rest, [], extra), 48)
    assert len(merged.seeds) == 32
    assert len(merged.rejected) == 10
    assert merged.left_out == 6
    assert [s.ids for s in merged.cut] == [s.ids for s in extra]


def test_rejected_seed_still_counts_as_examined():
    # 48 seeds, the 17th rejected, so the 32nd acceptance comes with the 33rd examined
    first = [seed(0, 0) for _ in range(16)]
    clash = seed(1, 0, shared=first[0].ids[3:5])
    second = [clash] + [seed(1, 0) for _ in range(31)]
    merged = merge(results(first, second, [], []), 48)
    assert len(merged.seeds) == 32
    assert clash.ids not in [s.ids for s in merged.seeds]
    assert merged.left_out == 15


def test_no_seeds():
    merged = merge(results([], [], [], []), 48)
    assert (merged.seeds, merged.left_out) == ([], 0)
