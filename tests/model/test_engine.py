import pytest

from seeder import tables
from seeder.engine import (Bins, Candidate, axial_arrays, bit_arrays, circle_steps, coincidence, line_test,
                           make_seed, predictions, run_engine, schedule_line_units, schedule_steps, seed_word)
from seeder.params import params_for

from handmade import drift_time, engine_writes

A = params_for("A")
B = params_for("B")
PARAMS = {"A": A, "B": B}


def bins_of(variant, *hits):
    return Bins(PARAMS[variant], engine_writes(*hits))


def candidate_fields(result):
    return [(c.signs, c.r, c.k) for c in result.candidates]


# Drift tables

@pytest.mark.parametrize("layer, time, distance", [
    (0, 0, 0), (0, 3, 0), (0, 4, 1), (0, 11, 1), (0, 12, 2),
    (0, 233, 30), (0, 234, 31), (0, 2047, 31),
    (2, 7, 1), (2, 2047, 31),
    (5, 7, 0), (5, 8, 1), (5, 479, 30), (5, 480, 31),
])
def test_drift_table_points(layer, time, distance):
    assert tables.drift_distance(layer, time) == distance


def test_drift_helper_matches_tables():
    for layer in range(6):
        for distance in range(32):
            assert tables.drift_distance(layer, drift_time(layer, distance)) == distance


# Axial bit arrays
#
# Bin q of cell rho covers x = 64*rho + 16*q to + 15. The plus solution of d is in q = 2 + [d >= 16],
# the minus solution, for d > 0, in q = [d <= 16].

@pytest.mark.parametrize("rho, d, expected", [
    (10, 0, {42: [(672, 1)]}),
    (10, 15, {42: [(687, 1)], 41: [(657, -1)]}),
    (10, 16, {43: [(688, 1)], 41: [(656, -1)]}),
    (10, 17, {43: [(689, 1)], 40: [(655, -1)]}),
    (10, 31, {43: [(703, 1)], 40: [(641, -1)]}),
    # negative positions round down: -463 / 16 = -28.9 is bin -29
    (-8, 17, {-29: [(-463, 1)], -32: [(-497, -1)]}),
    (39, 1, {158: [(2529, 1)], 157: [(2527, -1)]}),
])
@pytest.mark.parametrize("layer", [0, 4])
def test_axial_bins_of_one_hit(layer, rho, d, expected):
    arrays = axial_arrays(bins_of("A", (layer, 7, rho, d)))
    assert arrays[layer] == {b: [(x, 7, side) for x, side in entries] for b, entries in expected.items()}
    assert arrays[4 - layer] == {}


def test_axial_bins_keep_both_slots():
    # slot 0 (id 1, d 5) and slot 1 (id 2, d 10) share bins 41 and 42, slot order kept
    arrays = axial_arrays(bins_of("A", (0, 1, 10, 5), (0, 2, 10, 10), (0, 3, 11, 20), (0, 4, 11, 18)))
    assert arrays[0] == {
        42: [(677, 1, 1), (682, 2, 1)], 41: [(667, 1, -1), (662, 2, -1)],
        47: [(756, 3, 1), (754, 4, 1)], 44: [(716, 3, -1), (718, 4, -1)]}


def test_third_hit_in_a_cell_overflows():
    bins = bins_of("A", (0, 1, 10, 5), (0, 2, 10, 10), (0, 3, 10, 15), (4, 4, 10, 0))
    assert axial_arrays(bins)[0] == {42: [(677, 1, 1), (682, 2, 1)], 41: [(667, 1, -1), (662, 2, -1)]}
    assert (bins.bin_overflow, bins.dropped) == (1, {3})


# Stereo bit arrays: one bit per bin, the solution of slot 0 if it has one there, else slot 1

@pytest.mark.parametrize("hits, expected", [
    ([(10, 5), (10, 10)], {42: (677, 1), 41: (667, 1)}),
    ([(10, 20), (10, 5)], {43: (692, 1), 40: (652, 1), 42: (677, 2), 41: (667, 2)}),
    ([(10, 0), (10, 3)], {42: (672, 1), 41: (669, 2)}),
    ([(10, 3), (10, 0)], {42: (675, 1), 41: (669, 1)}),
    ([(-16, 16), (47, 17)], {-61: (-976, 1), -63: (-1008, 1), 191: (3057, 2), 188: (3023, 2)}),
])
@pytest.mark.parametrize("layer", [1, 3, 5])
def test_stereo_bins(layer, hits, expected):
    bins = bins_of("A", *[(layer, number + 1, rho, d) for number, (rho, d) in enumerate(hits)])
    arrays = bit_arrays(bins)
    assert arrays[layer] == expected
    assert all(arrays[other] == {} for other in (1, 3, 5) if other != layer)


def test_middle_list_cap_and_order():
    bins = bins_of("A", *[(2, 1 + n, 31 - n, n) for n in range(17)])
    assert [hit_id for hit_id, _, _ in bins.middle] == list(range(1, 17))
    assert bins.middle[3] == (4, 28, 3)
    assert (bins.middle_overflow, bins.dropped) == (1, {17})


# Circle steps: the pairs of a step
#
# Middle hit in cell 10, one inner hit at x = 672 (bin 42). The outer cells of the window each
# hold d = 1 and d = 20, which covers every bin of the cell, so the outer bins o of the step's pairs
# show the bounds ceil((2*x2 - T_R - 30) / 16) <= 42 + o <= floor((2*x2 + T_R) / 16).

def window_writes(variant, d2):
    w = PARAMS[variant].w
    hits = [(2, 1, 10, d2), (0, 2, 10, 0)]
    for number, rho in enumerate(range(10 - w - 2, 10 + w + 3)):
        hits += [(4, 10 + 2 * number, rho, 1), (4, 11 + 2 * number, rho, 20)]
    return engine_writes(*hits)


@pytest.mark.parametrize("variant, d2, plus_sums, minus_sums", [
    # x2 = 672: 1286 / 16 = 80.4 up to 1372 / 16 = 85.8
    ("A", 0, (81, 85), None),
    # x2 = 677: 1296 / 16 = 81 exactly, 1382 / 16 = 86.4; x2 = 667: 1276 / 16 = 79.75, 1362 / 16 = 85.1
    ("A", 5, (81, 86), (80, 85)),
    # x2 = 688 and 656 with d2 = 16: 1318 / 16 = 82.4, 1404 / 16 = 87.75; 1254 / 16 = 78.4, 1340 / 16 = 83.75
    ("A", 16, (83, 87), (79, 83)),
    # B: 1218 / 16 = 76.1 up to 1440 / 16 = 90
    ("B", 0, (77, 90), None),
    # B, x2 = 703 and 641: 1280 / 16 = 80 up to 1502 / 16 = 93.9; 1156 / 16 = 72.25 up to 1378 / 16 = 86.1
    ("B", 31, (80, 93), (73, 86)),
])
def test_step_bin_sum_bounds(variant, d2, plus_sums, minus_sums):
    params = PARAMS[variant]
    bins = Bins(params, window_writes(variant, d2))
    steps = circle_steps(params, bins, axial_arrays(bins))
    assert [(step[3], step[4]) for step in steps] == [(1, 672 + d2), (-1, 672 - d2)]
    for step, sums in zip(steps, (plus_sums, minus_sums)):
        found = sorted({42 + outer[0] // 16 for _, outer in step[5]})
        if sums is None:
            assert found == []
        else:
            assert found == list(range(sums[0], sums[1] + 1))


# Window: cells rho_m - W to rho_m + W. Inner hits d 20 in cells 1, 3 and 4 (bins 4 and 7, 12
# and 15, 16 and 19), outer hits d 20 in cells 16, 17 and 19 (bins 64 and 67, 68 and 71, 76 and
# 79), middle hit x2 = 672. A keeps cells 4 to 16 and sums 81 to 85, B cells 2 to 18 and 77 to 90.

@pytest.mark.parametrize("variant, expected", [
    ("A", [(16, 67), (19, 64)]),
    ("B", [(12, 67), (12, 68), (12, 71), (15, 64), (15, 67), (15, 68), (15, 71), (16, 64), (16, 67),
           (16, 68), (16, 71), (19, 64), (19, 67), (19, 68), (19, 71)]),
])
def test_step_window_edges(variant, expected):
    writes = engine_writes((2, 1, 10, 0), (0, 2, 1, 20), (0, 3, 3, 20), (0, 4, 4, 20),
                           (4, 5, 16, 20), (4, 6, 17, 20), (4, 7, 19, 20))
    bins = Bins(PARAMS[variant], writes)
    steps = circle_steps(PARAMS[variant], bins, axial_arrays(bins))
    assert [(inner[0] // 16, outer[0] // 16) for inner, outer in steps[0][5]] == expected


def test_pair_order():
    # inner slots (1: d 5, 2: d 10) and outer slots (3: d 3, 4: d 8) all in cell 10, bins 41 and 42:
    # increasing inner bin, inner slot, outer bin, outer slot
    writes = engine_writes((2, 9, 10, 0), (0, 1, 10, 5), (0, 2, 10, 10), (4, 3, 10, 3), (4, 4, 10, 8))
    bins = Bins(A, writes)
    steps = circle_steps(A, bins, axial_arrays(bins))
    outers = [(3, -1), (4, -1), (3, 1), (4, 1)]
    expected = [(inner, s1, outer, s3) for s1 in (-1, 1) for inner in (1, 2) for outer, s3 in outers]
    assert [(inner[1], inner[2], outer[1], outer[2]) for inner, outer in steps[0][5]] == expected
    assert steps[1][5] == []


# Step lanes, with steps given by their pair counts

def steps_of(counts):
    return [(None, None, None, None, None, [None] * count) for count in counts]


def lane_schedule(tests):
    """(first cycle, lane, pairs) of every step that was given to a lane."""
    steps = {}
    for t, lane, k, index in tests:
        if lane is not None:
            first, _, pairs = steps.get(k, (t, lane, 0))
            steps[k] = (min(first, t), lane, pairs + 1)
    return steps


def test_lowest_free_lane():
    # step 1 is passed over in cycle 1, step 2 finds lane 0 busy until 3, step 3 gets lane 0
    # back, step 4 the lowest of the free lanes 2 and 3
    tests, unfinished, last = schedule_steps(A, steps_of([3, 0, 5, 2, 1, 4]))
    assert lane_schedule(tests) == {0: (0, 0, 3), 2: (2, 1, 5), 3: (3, 0, 2), 4: (4, 2, 1), 5: (5, 0, 4)}
    assert (unfinished, last) == (0, 9)
    # queue order: cycle, then lane
    assert [(t, lane, k) for t, lane, k, _ in tests if t in (2, 4)] == \
        [(2, 0, 0), (2, 1, 2), (4, 0, 3), (4, 1, 2), (4, 2, 4)]


def test_steps_wait_for_lanes():
    # 18 steps of 10 pairs: steps 4 to 7 wait for lanes 0 to 3 from cycle 10, and so on;
    # steps 12 to 15 (cycles 30 to 33) do not finish, steps 16 and 17 are never examined
    tests, unfinished, _ = schedule_steps(A, steps_of([10] * 18))
    starts = [0, 1, 2, 3, 10, 11, 12, 13, 20, 21, 22, 23, 30, 31, 32, 33]
    assert lane_schedule([test for test in tests if test[0] < 36]) == \
        {k: (start, k % 4, 10 if k < 12 else 36 - start) for k, start in enumerate(starts)}
    assert unfinished == 6
    assert sum(t < 36 for t, _, _, _ in tests) == 138
    # in cycle 10 the queue takes step 4 (lane 0) before step 1 (lane 1), although step 1 came first
    assert [(k, index) for t, _, k, index in tests if t == 10] == [(4, 0), (1, 9), (2, 8), (3, 7)]


def test_step_k_not_before_cycle_k():
    tests, unfinished, _ = schedule_steps(A, steps_of([0, 0, 0, 1, 1]))
    assert [(t, lane, k) for t, lane, k, _ in tests] == [(3, 0, 3), (4, 0, 4)]
    assert unfinished == 0


def test_empty_step_takes_its_examination_cycle():
    # step 4 waits for lane 0 until cycle 10, step 5 is passed over in cycle 11, so step 6 comes
    # in cycle 12, although lanes 0 and 1 are free from cycle 11
    tests, _, _ = schedule_steps(A, steps_of([10, 10, 10, 10, 1, 0, 1]))
    assert lane_schedule(tests)[4] == (10, 0, 1)
    assert lane_schedule(tests)[6] == (12, 0, 1)


@pytest.mark.parametrize("counts, unfinished, tested", [
    ([36], 0, 36),                 # the last pair in cycle 35
    ([37], 1, 36),
    ([0] * 32, 0, 0),              # 32 empty steps are all examined by cycle 31
    ([1] * 32, 0, 32),
    ([35, 0, 1], 0, 36),
    # lanes 1 to 3 finish after cycle 35 and step 4 would wait for cycle 36; steps 5 and 6 have
    # no pairs but are counted because they are never examined
    ([36, 36, 36, 36, 36, 0, 0], 6, 36 + 35 + 34 + 33),
])
def test_cut_at_c_p(counts, unfinished, tested):
    tests, count, _ = schedule_steps(A, steps_of(counts))
    assert count == unfinished
    assert sum(t < 36 for t, _, _, _ in tests) == tested
    assert sum(t >= 36 for t, _, _, _ in tests) == sum(counts) - tested


# Circle test through the engine: middle hit x2 = 672 (cell 10, d 0) unless given

@pytest.mark.parametrize("variant, inner, outer, expected", [
    # R bound: (658 or 686) + (658 or 686) - 1344 = -28, 0, 0, 28
    ("A", (10, 14), (10, 14), [(5, -28, 0), (4, 0, 28), (1, 0, -28), (0, 28, 0)]),
    # 658 + 657 and 686 + 687 give R = -29 and 29
    ("A", (10, 14), (10, 15), [(4, 1, 29), (1, -1, -29)]),
    ("B", (10, 14), (10, 15), [(5, -29, -1), (4, 1, 29), (1, -1, -29), (0, 29, 1)]),
    # K bound in A: 312 (bins 19) and 1032 (bin 64) give K = 720, 264 and 1080 give 816
    ("A", (4, 24), (16, 24), [(1, 0, 720)]),
    ("A", (4, 24), (16, 23), []),
    ("A", (16, 24), (4, 24), [(4, 0, -720)]),
    # B: |K + 3R| <= 720. 264 + 1032 (R = -48, K = 768) gives 624, 312 + 1080 (R = 48) gives 912
    ("B", (4, 24), (16, 24), [(5, -48, 768), (1, 0, 720)]),
    ("B", (16, 24), (4, 24), [(4, 0, -720), (0, 48, -768)]),
    # 315 + 1031: R = 2, K = 716, K + 3R = 722 fails; 261 + 1031: R = -52, K = 770 passes
    ("B", (4, 27), (16, 25), [(5, -52, 770)]),
    # R and K have the same parity, so K + 3R is even and 720 is followed by 722
    ("B", (4, 24), (16, 23), [(5, -47, 769)]),
])
def test_circle_bounds(variant, inner, outer, expected):
    writes = engine_writes((2, 1, 10, 0), (0, 2, *inner), (4, 3, *outer))
    assert candidate_fields(run_engine(variant, PARAMS[variant], 0, writes)) == expected


# The mirror candidate
#
# Inner, middle and outer hit in cell 10 with d = 5. The plus step (x2 = 677) goes to lane 0 in
# cycle 0, the minus step (x2 = 667) to lane 1 in cycle 1. Every one of the eight side
# combinations passes and is a candidate of its own, the mirror of (+ + +) being (- - -).

MIRROR = [
    # signs, R, K, queue cycle, started (A and B alike)
    (5, -20, 0, 3, 4), (4, -10, 10, 4, 5), (7, 0, 0, 4, 5), (1, -10, -10, 5, 6),
    (6, 10, 10, 5, 6), (0, 0, 0, 6, 7), (3, 10, -10, 6, 7), (2, 20, 0, 7, 8),
]


@pytest.mark.parametrize("variant", ["A", "B"])
def test_mirror_candidates_and_queue_order(variant):
    writes = engine_writes((2, 1, 10, 5), (0, 2, 10, 5), (4, 3, 10, 5))
    result = run_engine(variant, PARAMS[variant], 0, writes)
    assert [(c.signs, c.r, c.k, c.queue_cycle, c.started) for c in result.candidates] == MIRROR
    assert [c.index for c in result.candidates] == list(range(8))
    assert all((c.middle, c.inner, c.outer, c.rho, c.d) == (1, 2, 3, (10, 10, 10), (5, 5, 5))
               for c in result.candidates)
    assert result.seeds == []
    assert tuple(result.counts) == (0,) * 6


# Line test
#
# Stereo prediction, Q_s = x2 + ((G_s K + H_s R) >>> 8)

def made_candidate(signs, r, k, rho2, d2, index=0, queue_cycle=3):
    return Candidate(index=index, queue_cycle=queue_cycle, middle=1, inner=2, outer=3,
                     combinations=((signs, r, k),), rho=(rho2, rho2, rho2), d=(0, d2, 0))


@pytest.mark.parametrize("variant, signs, r, k, expected", [
    # x2 = 669. A: -12970 >>> 8 = -51 where truncation would give -50, 1750 >>> 8 = 6, 16470 >>> 8 = 64
    ("A", 3, 3, 115, [618, 675, 733]),
    # B: -12946 >>> 8 = -51, 1510 >>> 8 = 5, 16659 >>> 8 = 65
    ("B", 3, 3, 115, [618, 674, 734]),
    # x2 = 675. A: -16470 >>> 8 = -65, 1578 >>> 8 = 6, 19626 >>> 8 = 76
    ("A", 4, -3, 141, [610, 681, 751]),
    # B: -16494 >>> 8 = -65, 1818 >>> 8 = 7, 19437 >>> 8 = 75
    ("B", 4, -3, 141, [610, 682, 750]),
])
def test_stereo_prediction(variant, signs, r, k, expected):
    assert predictions(PARAMS[variant], made_candidate(signs, r, k, 10, 3)) == expected


# Coincidence on the stereo bit arrays, Q1 = Q2 = Q3 = 1632 (bins 102)

def arrays_of(layer1=(), layer3=(), layer5=()):
    """Bit arrays with one solution in the middle of each bin given, hit ID 100 * layer + bin."""
    return {layer: {b: (16 * b + 8, 100 * layer + b) for b in bins}
            for layer, bins in ((1, layer1), (3, layer3), (5, layer5))}


@pytest.mark.parametrize("layer1, layer3, layer5, expected", [
    # j = -5 has (dj3, dj1) = (0, 2), j = 2 has (-1, 0): |dj3| decides first
    ((109, 100), (97, 104), (107, 99), (-5, 2, 0)),
    # equal (|dj3|, |dj1|) = (0, 1) at j = -3 and 4: the lowest j
    ((104, 99), (99, 106), (105, 98), (-3, -1, 0)),
    # j = 4 has (0, 0) and wins over j = -3 with (0, 1)
    ((104, 98), (99, 106), (105, 98), (4, 0, 0)),
    # layer 5 order 0, -1, 1: -1 before 1
    ((102,), (102,), (101, 103), (0, 0, -1)),
    # layer 1 order 0, -1, 1, -2, 2
    ((101, 103), (102,), (102,), (0, -1, 0)),
    ((100, 103), (102,), (102,), (0, 1, 0)),
    ((100, 104), (102,), (102,), (0, -2, 0)),
    # nothing within one bin of layer 5 or two of layer 1
    ((102,), (102,), (100, 104), None),
    ((99, 105), (102,), (102,), None),
    # j runs from -30 to 30
    ((72,), (132,), (72,), (30, 0, 0)),
    ((132,), (72,), (132,), (-30, 0, 0)),
    ((71,), (133,), (71,), None),
    ((133,), (71,), (133,), None),
])
def test_coincidence_order(layer1, layer3, layer5, expected):
    found = coincidence(A, arrays_of(layer1, layer3, layer5), 1632, 1632, 1632)
    if expected is None:
        assert found is None
        return
    j, dj1, dj3 = expected
    assert found[:3] == expected
    b1, b2, b3 = 102 - j + dj1, 102 + j, 102 - j + dj3
    assert found[3:] == ((16 * b1 + 8, 100 + b1), (16 * b2 + 8, 300 + b2), (16 * b3 + 8, 500 + b3))


# Exact bounds. R = K = 0, so Q1 = Q2 = Q3 = x2; the only layer 3 solution is in bin b2 (j = 0).
# x2 = 1632 (cell 25, d 0) sits at the start of bin 102, where the bins reach E12 from -32 to 62
# and E23 from -16 to 46; x2 = 1647 (d 15) sits at its end and reaches the negative bounds.

@pytest.mark.parametrize("x2, x1, x2s, x3, e12, e23, passes", [
    (1632, 1664, 1632, 1640, 32, 8, True),        # M = 1000
    (1632, 1666, 1632, 1639, 34, 7, False),       # M = 1001
    (1632, 1672, 1632, 1632, 40, 0, True),
    (1632, 1673, 1632, 1632, 41, 0, False),       # M = 861, T12 alone
    (1632, 1624, 1632, 1660, -8, 28, True),       # M = 980
    (1632, 1623, 1632, 1661, -9, 29, False),      # M = 1000, T23 alone
    (1647, 1607, 1647, 1647, -40, 0, True),
    (1647, 1606, 1647, 1647, -41, 0, False),
    (1647, 1655, 1647, 1619, 8, -28, True),       # M = -980
    (1647, 1656, 1647, 1618, 9, -29, False),      # M = -1000, T23 alone
    (1647, 1615, 1647, 1639, -32, -8, True),      # M = -1000
    (1647, 1613, 1647, 1640, -34, -7, False),     # M = -1001
])
@pytest.mark.parametrize("variant", ["A", "B"])
def test_line_bounds(variant, x2, x1, x2s, x3, e12, e23, passes):
    params = PARAMS[variant]
    arrays = {1: {x1 // 16: (x1, 11)}, 3: {x2s // 16: (x2s, 13)}, 5: {x3 // 16: (x3, 15)}}
    candidate = made_candidate(0, 0, 0, 25, x2 - 1632)
    assert predictions(params, candidate) == [x2] * 3
    seed = line_test(params, arrays, candidate, 2)
    m = 21 * e12 + 41 * e23
    if not passes:
        assert seed is None
        return
    assert (seed.m, seed.e23, seed.w2, seed.score) == (m, e23, x2s - x2, abs(m) + 32 * abs(e23))
    assert seed.ids == (2, 1, 3, 11, 13, 15)


# One seed through the engine
#
# Inner, middle and outer hit at x = 672 (cell 10, d 0): one pair, R = K = 0, Q = 672 (bin 42).
# Stereo hits in cell 10: layer 1 d 9 (681, 663), layer 3 d 3 (675, 669), layer 5 d 7 (679, 665).
# j = -1 (layer 3 bin 41) finds (dj3, dj1) = (-1, -1), j = 0 finds (0, 0) and wins:
# E12 = 681 + 675 - 1344 = 12, E23 = 675 + 679 - 1344 = 10, M = 662, S = 982, w2 = 3,
# cost = 982 >> 4 = 61, bucket 7, quality 15, z0 bin 5, slope bin 0.

def track_writes():
    return engine_writes((0, 17, 10, 0), (2, 42, 10, 0), (4, 99, 10, 0),
                         (1, 120, 10, 9), (3, 130, 10, 3), (5, 140, 10, 7))


@pytest.mark.parametrize("variant", ["A", "B"])
def test_one_track(variant):
    result = run_engine(variant, PARAMS[variant], 1, track_writes())
    assert [(c.index, c.queue_cycle, c.started, c.signs, c.r, c.k) for c in result.candidates] == \
        [(0, 3, 4, 0, 0, 0)]
    assert len(result.seeds) == 1
    seed = result.seeds[0]
    assert seed.ids == (17, 42, 99, 120, 130, 140)
    assert (seed.m, seed.w2, seed.e23, seed.score, seed.cost, seed.bucket, seed.queue_index) == \
        (662, 3, 10, 982, 61, 7, 0)
    assert seed.word == (17 << 40) | (42 << 32) | (99 << 24) | (5 << 7) | (1 << 5) | 15
    assert tuple(result.counts) == (0,) * 6


# Two seeds with R of +-10 through the engine
#
# Middle hit cell 10 d 5, inner and outer hits at 672: the plus step (x2 = 677) gives R = -10 and
# the minus step (x2 = 667) R = 10, K = 0 in both. Stereo hits in cell 10: layer 1 d 4 (676, 668),
# layer 3 d 2 (674, 670), layer 5 d 6 (678, 666).
# A, Q = 677 + (-850 >>> 8) = 673 (bins 42): j = 0 gives 676, 674, 678, E12 = 4, E23 = 6, M = 330,
# S = 522, w2 = 1, cost = 20 + 32 = 52. Q = 670 (bins 41): 668, 670, 666, E12 = -2, E23 = -4,
# M = -206, S = 334, w2 = 0, cost = 20 + 20 = 40.
# B, Q = (673, 676, 671): j = 0 gives 676, 674, 666, E12 = 1, E23 = -7, M = -266, S = 490, w2 = -2,
# cost = 2 + 30 = 32. Q = (670, 667, 672): 668, 670, 678, E12 = 1, E23 = 9, M = 390, S = 678, w2 = 3,
# cost = 2 + 42 = 44.

RESIDUAL_SEEDS = {
    # signs, m, w2, e23, cost, bucket, word fields (slope bin, z0 bin, quality)
    "A": [(0, 330, 1, 6, 52, 6, (0x00, 0x03, 13)), (2, -206, 0, -4, 40, 5, (0x00, 0x3E, 10))],
    "B": [(0, -266, -2, -7, 32, 4, (0xFF, 0x3C, 8)), (2, 390, 3, 9, 44, 5, (0x00, 0x04, 11))],
}


@pytest.mark.parametrize("variant", ["A", "B"])
def test_two_seeds_with_residual(variant):
    writes = engine_writes((0, 17, 10, 0), (2, 42, 10, 5), (4, 99, 10, 0),
                           (1, 120, 10, 4), (3, 130, 10, 2), (5, 140, 10, 6))
    result = run_engine(variant, PARAMS[variant], 2, writes)
    assert [(c.signs, c.r, c.k, c.queue_cycle) for c in result.candidates] == [(0, -10, 0, 3), (2, 10, 0, 4)]
    expected = RESIDUAL_SEEDS[variant]
    assert [(seed.signs, seed.m, seed.w2, seed.e23, seed.cost, seed.bucket) for seed in result.seeds] == \
        [fields[:6] for fields in expected]
    for seed, (signs, *_, (slope, z0, quality)) in zip(result.seeds, expected):
        assert seed.ids == (17, 42, 99, 120, 130, 140)
        assert seed.word == ((17 << 40) | (42 << 32) | (99 << 24) | (signs << 21) | (slope << 13) | (z0 << 7)
                             | (2 << 5) | quality)


# Seed cost, bucket and word

@pytest.mark.parametrize("variant, r, score, cost, bucket", [
    ("A", 28, 1414, 144, 15),    # 224 >> 2 = 56, 1414 >> 4 = 88; quality min(31, 36)
    ("B", 28, 1414, 95, 11),     # 28 >> 2 = 7
    ("A", -3, 15, 6, 0),         # |R| = 3: 24 >> 2 = 6, 15 >> 4 = 0
    ("B", -3, 15, 0, 0),
    ("A", 1, 1999, 126, 15),     # 2 + 124, cost >> 3 = 15 exactly
    ("A", 0, 1904, 119, 14),
])
def test_cost_and_bucket(variant, r, score, cost, bucket):
    seed = make_seed(PARAMS[variant], made_candidate(0, r, 0, 10, 0), 3, (score, 0, 0, 11, 13, 15, -14, -28))
    assert (seed.cost, seed.bucket) == (cost, bucket)
    assert seed.word & 31 == min(31, cost >> 2)


@pytest.mark.parametrize("fields, word", [
    # inner, middle, outer, signs, w2, E23, engine, cost
    ((17, 42, 99, 3, -37, -20, 1, 7), 0x112A637EDB21),
    ((255, 0, 128, 7, 480, 28, 3, 200), (255 << 40) | (128 << 24) | (7 << 21) | (120 << 13) | (14 << 7) | (3 << 5) | 31),
    ((1, 2, 3, 0, -480, -28, 0, 0), (1 << 40) | (2 << 32) | (3 << 24) | (0x88 << 13) | (0x32 << 7)),
    ((0, 0, 0, 0, -1, -1, 2, 4), (0xFF << 13) | (0x3F << 7) | (2 << 5) | 1),
    ((0, 0, 0, 0, 3, 1, 0, 3), 0),
])
def test_seed_word(fields, word):
    assert seed_word(*fields) == word


# Line units: each cycle t from 0 to 39 the units in order take the oldest candidate not yet
# started whose queue cycle is at most t - 1

@pytest.mark.parametrize("variant, queue_cycles, started", [
    ("A", [3, 3, 3, 3, 4], [4, 4, 5, 5, 6]),
    ("A", [3, 10, 10, 10], [4, 11, 11, 12]),
    ("A", [38, 38, 38], [39, 39, None]),
    ("A", [39], [None]),
    ("A", [3] * 100, [4 + n // 2 for n in range(72)] + [None] * 28),
    ("B", [3] * 9, [4, 4, 4, 4, 5, 5, 5, 5, 6]),
    ("B", [3] * 150, [4 + n // 4 for n in range(144)] + [None] * 6),
])
def test_line_schedule(variant, queue_cycles, started):
    queue = [made_candidate(0, 0, 0, 10, 0, index, cycle) for index, cycle in enumerate(queue_cycles)]
    count, _ = schedule_line_units(PARAMS[variant], queue)
    assert [c.started for c in queue] == started
    assert count == sum(t is not None for t in started)


# A crowded engine: every counter
#
# 16 middle hits (ids 1 to 16) at x = 673 and 671 (cell 10, d 1), a 17th dropped. Inner hits
# 20 (672) and 21 (673, 671), outer hits 30 and 31 (672), a third outer hit dropped. Every step
# has six pairs with |R| <= 3, so Q lies in bins 41 and 42, and the stereo hits (d 5) have
# solutions in both, so every candidate is a seed.
# A: step 4g + m goes to lane m in cycle 6g + m. Steps 21 to 23 (cycles 31 to 33) do not finish
# and steps 24 to 31 are never examined: 11 unfinished, 126 + 5 + 4 + 3 = 138 candidates, 128
# queued. The two line units start one candidate in cycle 4 (only one has queue cycle 3) and two
# in each of cycles 5 to 39, 71 in all, and 64 of the 71 seeds are stored.
# B: step k on lane k mod 8 in cycle k; step 31 does not finish, 31 * 6 + 5 = 191 candidates,
# and four units start all 128.

def crowd_writes():
    hits = [(2, n, 10, 1) for n in range(1, 18)]
    hits += [(0, 20, 10, 0), (0, 21, 10, 1), (4, 30, 10, 0), (4, 31, 10, 0), (4, 32, 10, 5)]
    hits += [(1, 40, 10, 5), (3, 41, 10, 5), (5, 42, 10, 5)]
    return engine_writes(*hits)


@pytest.mark.parametrize("variant, counts, candidates, started", [
    ("A", (1, 1, 11, 10, 57, 7), 138, 71),
    ("B", (1, 1, 1, 63, 0, 64), 191, 128),
])
def test_crowded_engine_counts(variant, counts, candidates, started):
    result = run_engine(variant, PARAMS[variant], 0, crowd_writes())
    assert tuple(result.counts) == counts
    assert result.stats["candidates"] == candidates
    assert len(result.candidates) == 128
    assert sum(c.started is not None for c in result.candidates) == started
    assert [seed.queue_index for seed in result.seeds] == list(range(64))
    assert result.dropped == {17, 32}


def test_crowded_engine_first_candidates():
    # plus step of middle hit 1: inner 21 minus (671), then 20 (672), then 21 plus (673), each
    # with outer 30 and 31; the minus step of middle hit 1 starts on lane 1 in cycle 1
    result = run_engine("A", A, 0, crowd_writes())
    first = [(c.middle, c.inner, c.outer, c.signs, c.r, c.k, c.queue_cycle) for c in result.candidates[:4]]
    assert first == [(1, 21, 30, 4, -3, 1, 3), (1, 21, 31, 4, -3, 1, 4), (1, 21, 30, 6, 1, 1, 4),
                     (1, 20, 30, 0, -2, 0, 5)]


def test_counts_saturate():
    # 272 middle hits over the list limit, and the 8-bit count stops at 255
    result = run_engine("A", A, 0, engine_writes(*[(2, n, n % 32, 0) for n in range(16 + 272)]))
    assert result.count("middle_overflow") == 255
    assert result.stats["counts"][1] == 272
