import pytest

from seeder import tables
from seeder.engine import Seed, circle_test, predictions, rank, run_engine, seed_word
from seeder.params import params_for

from handmade import drift_time, engine_writes

A = params_for("A")
B = params_for("B")
PARAMS = {"A": A, "B": B}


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


# Circle test: R and K of every sign combination
#
# R = 64(a+b) + s1 d1 + s3 d3 - 2 s2 d2, K = 64(b-a) + s3 d3 - s1 d1, index 4[s1<0] + 2[s2<0] + [s3<0].
# The passing combinations are ordered by |R|, then index, and the first two are kept.
# The comment after each case lists R for indices 0 to 7.

@pytest.mark.parametrize("variant", ["A", "B"])
@pytest.mark.parametrize("a, b, d1, d2, d3, expected", [
    (0, 1, 1, 31, 3, ((1, 0, 60), (5, -2, 62))),       # 6 0 130 124 4 -2 128 122
    (0, -1, 3, 31, 1, ((3, 0, -68), (2, 2, -66))),     # -122 -124 2 0 -128 -130 -4 -6
    (0, 1, 3, 31, 1, ((4, 0, 68), (5, -2, 66))),       # 6 4 130 128 0 -2 124 122
    (0, -1, 1, 31, 3, ((6, 0, -60), (2, 2, -62))),     # -122 -128 2 -4 -124 -130 0 -6
    (0, 0, 5, 3, 1, ((0, 0, -4), (7, 0, 4))),          # 0 -2 12 10 -10 -12 2 0, tie of 0 and 7
    (-1, 1, 5, 3, 8, ((3, 3, 115), (4, -3, 141))),     # 7 -9 19 3 -3 -19 9 -7, tie of |3|
])
def test_circle_both_variants(variant, a, b, d1, d2, d3, expected):
    assert combinations(circle_test(variant == "B", PARAMS[variant], a, b, d1, d2, d3)) == expected


@pytest.mark.parametrize("a, b, d1, d2, d3, expected", [
    (0, -1, 1, 19, 1, ((2, -24, -64), (3, -26, -66))),  # -100 -102 -24 -26 -102 -104 -26 -28
    (0, 1, 1, 19, 1, ((5, 24, 64), (1, 26, 62))),       # 28 26 104 102 26 24 102 100
    (6, -6, 30, 5, 20, ((6, 0, -718), (4, -20, -718))),  # 40 0 60 20 -20 -60 0 -40, index 1 has K = -818
    (-5, 5, 0, 7, 31, ((0, 17, 671), (3, -17, 609))),   # 17 -45 45 -17 and the same for s1 < 0
    (-1, 0, 1, 16, 4, ((2, -27, 67),)),                 # -91 -99 -27 -35 -93 -101 -29 -37
    (0, 2, 0, 0, 0, None),                              # R = 128 everywhere
])
def test_circle_variant_a(a, b, d1, d2, d3, expected):
    assert combinations(circle_test(False, A, a, b, d1, d2, d3)) == expected


@pytest.mark.parametrize("a, b, d1, d2, d3, expected", [
    (0, -1, 1, 1, 1, ((2, -60, -64), (3, -62, -66))),   # -64 -66 -60 -62 -66 -68 -62 -64
    (0, 1, 1, 1, 1, ((5, 60, 64), (1, 62, 62))),        # 64 62 68 66 62 60 66 64
    (6, -6, 1, 9, 1, ((7, 16, -768), (3, 18, -770))),   # -16 -18 20 18 -18 -20 18 16, K + 3R = -720 at 7
    (-6, 6, 1, 9, 1, ((0, -16, 768), (1, -18, 766))),   # K + 3R = 720 at 0, 816 at 7
    (6, -6, 30, 5, 20, ((6, 0, -718), (0, 40, -778))),  # index 1 fails with K + 3R = -818
    (-5, 5, 0, 7, 31, ((3, -17, 609), (7, -17, 609))),  # index 0 has K + 3R = 722, index 3 has 558
    (-4, 5, 1, 7, 1, ((5, 48, 576),)),                  # only index 5, K + 3R = 720
    (0, 2, 0, 0, 0, None),                              # R = 128 > 96
])
def test_circle_variant_b(a, b, d1, d2, d3, expected):
    assert combinations(circle_test(True, B, a, b, d1, d2, d3)) == expected


def combinations(result):
    return None if result is None else tuple(tuple(combination) for combination in result)


# Seed word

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


# One track with its stereo hits, engine 1
#
# a = -1, b = +1, d = (5, 3, 8) keeps index 3 (+ - -, R = 3, K = 115) and index 4 (- + +, R = -3,
# K = 141). Combination 0 has p2 = 669 and in variant A Q1 = 669 + (-12970 >>> 8) = 618,
# Q2 = 669 + (1750 >>> 8) = 675, Q3 = 669 + (16470 >>> 8) = 733. Combination 1 has p2 = 675 and
# Q = (610, 681, 751). Stereo hits: layer 3 cell 9 d 30 (x2 = 638 or 578), layer 1 cell 10 d 23
# (695 or 649), layer 5 cell 11 d 14 (750 or 722).
# Combination 0 with x2 = 638 gives E12 = 40, E23 = -20, M = 20, S = 20 + 640 = 660, and
# E12 = -6 with M = -946, S = 1586. Combination 1 and x2 = 578 find no layer 5 solution.
# cost = (8 * 3 >> 2) + (660 >> 4) = 47, bucket 5, quality 11.

def track_writes():
    return engine_writes(
        (0, 17, 9, 5), (2, 42, 10, 3), (4, 99, 11, 8),
        (1, 120, 10, 23), (3, 130, 9, 30), (5, 140, 11, 14))


def test_track_variant_a():
    result = run_engine("A", A, 1, track_writes())
    assert len(result.candidates) == 1
    candidate = result.candidates[0]
    assert (candidate.inner, candidate.middle, candidate.outer) == (17, 42, 99)
    assert combinations(candidate.combinations) == ((3, 3, 115), (4, -3, 141))
    assert candidate.queue_cycle == 3
    assert candidate.started == 4
    assert candidate.cycles == 1

    assert len(result.seeds) == 1
    seed = result.seeds[0]
    assert tuple(seed.ids) == (17, 42, 99, 120, 130, 140)
    assert (seed.signs, seed.r, seed.k) == (3, 3, 115)
    assert (seed.w2, seed.e23, seed.m, seed.score) == (-37, -20, 20, 660)
    assert (seed.cost, seed.bucket) == (47, 5)
    assert seed.word == 0x112A637EDB2B
    assert [accepted.word for accepted in result.accepted] == [0x112A637EDB2B]
    assert tuple(result.counts) == (0,) * 7


def test_track_variant_b():
    # B has H = (93, 5, 148): Q = (618, 674, 734) and (610, 682, 750). The plus side of layer 1
    # gives E12 = 41 and is out, so the match is E12 = -5, E23 = -20, M = -925, S = 1565.
    # cost = (3 >> 2) + (1565 >> 4) = 97, bucket 12, quality 24, w2 = 638 - 674 = -36.
    result = run_engine("B", B, 1, track_writes())
    assert [combinations(c.combinations) for c in result.candidates] == [((3, 3, 115), (4, -3, 141))]
    assert len(result.seeds) == 1
    seed = result.seeds[0]
    assert tuple(seed.ids) == (17, 42, 99, 120, 130, 140)
    assert (seed.w2, seed.e23, seed.m, seed.score) == (-36, -20, -925, 1565)
    assert (seed.cost, seed.bucket) == (97, 12)
    assert seed.word == 0x112A637EFB38


# Cost weight per variant
#
# The track above with layer 1 moved to d = 22 (694 or 650). In A, combination 0 and x2 = 638
# give E12 = 39, E23 = -20, M = -1, S = 641, cost = (8 * 3 >> 2) + (641 >> 4) = 46.
# In B they give E12 = 40, E23 = -20, M = 20, S = 660, cost = (3 >> 2) + (660 >> 4) = 41.

@pytest.mark.parametrize("variant, m, w2, score, cost, word", [
    ("A", -1, -37, 641, 46,
     (17 << 40) | (42 << 32) | (99 << 24) | (3 << 21) | (0xF6 << 13) | (0x36 << 7) | (2 << 5) | 11),
    ("B", 20, -36, 660, 41,
     (17 << 40) | (42 << 32) | (99 << 24) | (3 << 21) | (0xF7 << 13) | (0x36 << 7) | (2 << 5) | 10),
])
def test_cost_weight_per_variant(variant, m, w2, score, cost, word):
    writes = engine_writes(
        (0, 17, 9, 5), (2, 42, 10, 3), (4, 99, 11, 8),
        (1, 120, 10, 22), (3, 130, 9, 30), (5, 140, 11, 14))
    result = run_engine(variant, PARAMS[variant], 2, writes)
    assert [(seed.m, seed.w2, seed.e23, seed.score, seed.cost, seed.bucket) for seed in result.seeds] == \
        [(m, w2, -20, score, cost, 5)]
    assert result.seeds[0].word == word


# Stereo prediction, Q_s = p2 + ((G_s K + H_s R) >>> 8)

@pytest.mark.parametrize("variant, inner_distances, combination, expected", [
    # p2 = 669, R = 3, K = 115. A: -12970 >>> 8 = -51 where truncation would give -50
    ("A", None, 0, [618, 675, 733]),
    # B: (-13225 + 279) >>> 8 = -51, (1495 + 15) >>> 8 = 5, (16215 + 444) >>> 8 = 65
    ("B", None, 0, [618, 674, 734]),
    # p2 = 675, R = -3, K = 141. A: -16470 >>> 8 = -65, 1578 >>> 8 = 6, 19626 >>> 8 = 76
    ("A", None, 1, [610, 681, 751]),
    # B: -16494 >>> 8 = -65, 1818 >>> 8 = 7, 19437 >>> 8 = 75
    ("B", None, 1, [610, 682, 750]),
    # p2 = 672, R = 5, K = -5. A: 1000 >>> 8 = 3, 360 >>> 8 = 1, -280 >>> 8 = -2
    ("A", (5, 0), 0, [675, 673, 670]),
    # B: 1040 >>> 8 = 4, -40 >>> 8 = -1, 35 >>> 8 = 0
    ("B", (5, 0), 0, [676, 671, 672]),
])
def test_stereo_prediction(variant, inner_distances, combination, expected):
    if inner_distances is None:
        candidate = run_engine(variant, PARAMS[variant], 1, track_writes()).candidates[0]
    else:
        candidate = run_engine(variant, PARAMS[variant], 0, rank_writes(1, inner_distances)).candidates[0]
    assert list(predictions(PARAMS[variant], candidate, combination)) == expected


# Pair enumeration, circle lanes and cycles
#
# Every drift distance is 31, so each pair with |a + b| <= 2 (A) or 3 (B) passes the circle
# test. The middle hit (id 1) is in cell 10. Inner hits: ids 2 and 3 in cell 10, 4 in cell 7,
# 5 in cell 6. Outer hits: ids 6, 7 and 8 in cells 9, 10 and 11.

def lanes_writes():
    return engine_writes(
        (2, 1, 10, 31),
        (0, 2, 10, 31), (0, 3, 10, 31), (0, 4, 7, 31), (0, 5, 6, 31),
        (4, 6, 9, 31), (4, 7, 10, 31), (4, 8, 11, 31))


@pytest.mark.parametrize("variant, pairs, queue_cycles", [
    # A: lane (a + 6) mod 4. Lane 2 has a = 0 with six pairs, lane 3 has a = -3 with b = 1 only,
    # a = -4 (lane 2) has none.
    ("A", [(2, 6), (4, 8), (2, 7), (2, 8), (3, 6), (3, 7), (3, 8)], [3, 3, 4, 5, 6, 7, 8]),
    # B: lane (a + 8) mod 8. Lane 0 has the six a = 0 pairs, lane 4 has a = -4 with b = 1,
    # lane 5 has a = -3 with b = 0 and 1.
    ("B", [(2, 6), (5, 8), (4, 7), (2, 7), (4, 8), (2, 8), (3, 6), (3, 7), (3, 8)],
     [3, 3, 3, 4, 4, 5, 6, 7, 8]),
])
def test_pair_order_and_lanes(variant, pairs, queue_cycles):
    result = run_engine(variant, PARAMS[variant], 0, lanes_writes())
    assert [(c.inner, c.outer) for c in result.candidates] == pairs
    assert [c.queue_cycle for c in result.candidates] == queue_cycles
    assert [c.index for c in result.candidates] == list(range(len(pairs)))
    assert result.stats["pairs_tested"] == len(pairs)
    assert result.stats["pair_cycles"] == 6
    assert result.count("pair_overflow") == 0


def overflow_writes(lead_without_pairs):
    # inner d = 31 and the rest 0, so |R| = |64(a + b) +/- 31| > 28 and no pair passes in A
    hits = []
    if lead_without_pairs:
        hits.append((2, 90, 25, 0))
    hits += [(2, 1 + n, 10, 0) for n in range(7 if not lead_without_pairs else 6)]
    hits += [(0, 20, 10, 31), (0, 21, 10, 31), (4, 30, 9, 0), (4, 31, 10, 0), (4, 32, 11, 0)]
    return engine_writes(*hits)


def test_pair_budget_of_36_cycles():
    # seven middle hits of six cycles each, the seventh falls in cycles 36 to 41
    result = run_engine("A", A, 0, overflow_writes(False))
    assert result.candidates == []
    assert result.stats["pairs_tested"] == 36
    assert result.count("pair_overflow") == 6


def test_middle_without_pairs_takes_one_cycle():
    # 1 + 6 * 6 = 37 cycles, so one pair falls in cycle 36
    result = run_engine("A", A, 0, overflow_writes(True))
    assert result.stats["pairs_tested"] == 35
    assert result.count("pair_overflow") == 1


def test_prefilter_edge():
    # a = -3: b = 1 gives |a + b| = 2 (A passes), b = 0 gives 3 (B only), b = -1 gives 4 (never).
    # The circle test would reject the extra pairs anyway, so the formed pairs are compared.
    writes = engine_writes((2, 1, 10, 31), (0, 4, 7, 31),
                           (4, 6, 9, 31), (4, 7, 10, 31), (4, 8, 11, 31))
    formed = {variant: {(inner, outer) for _, inner, outer in run_engine(variant, PARAMS[variant], 0, writes).pairs}
              for variant in "AB"}
    assert formed["A"] == {(4, 8)}
    assert formed["B"] == {(4, 7), (4, 8)}


def test_window_edge():
    # inner cells at a = -6 and -7, outer cells at b = 6 to 9, whatever the circle test says
    writes = engine_writes((2, 1, 10, 31), (0, 2, 4, 31), (0, 3, 3, 31),
                           (4, 6, 16, 31), (4, 7, 17, 31), (4, 8, 18, 31), (4, 9, 19, 31))
    formed = {variant: {(inner, outer) for _, inner, outer in run_engine(variant, PARAMS[variant], 0, writes).pairs}
              for variant in "AB"}
    assert formed["A"] == {(2, 6)}
    assert formed["B"] == {(2, 6), (2, 7), (2, 8), (3, 6), (3, 7), (3, 8)}


# Bins and the middle list

def test_third_hit_in_a_cell_overflows():
    writes = engine_writes((2, 1, 10, 31), (0, 20, 10, 31), (0, 21, 10, 31), (0, 22, 10, 31),
                           (4, 30, 10, 31))
    result = run_engine("A", A, 0, writes)
    assert [(c.inner, c.outer) for c in result.candidates] == [(20, 30), (21, 30)]
    assert result.count("bin_overflow") == 1


def test_middle_list_keeps_write_order():
    writes = engine_writes((2, 1, 20, 31), (2, 2, 5, 31),
                           (0, 10, 20, 31), (4, 11, 20, 31), (0, 12, 5, 31), (4, 13, 5, 31))
    result = run_engine("A", A, 0, writes)
    assert [(c.middle, c.inner, c.outer, c.queue_cycle) for c in result.candidates] == \
        [(1, 10, 11, 3), (2, 12, 13, 4)]


def test_middle_list_cap():
    writes = engine_writes(*[(2, 1 + n, n, 0) for n in range(17)], (0, 40, 16, 31), (4, 41, 16, 31))
    result = run_engine("A", A, 0, writes)
    # the seventeenth middle hit (id 17, cell 16) is dropped, so its pair never forms
    assert result.count("middle_overflow") == 1
    assert all(c.middle != 17 for c in result.candidates)


# Line units
#
# Middle hit 1 in cell 10 with two inner hits and the given outer cells, all d = 31, so every
# pair passes, and middle hit 90 in cell 25 with one pair. Candidates enter the queue from
# cycle 3, one per cycle, the one of middle hit 90 last. The windows of middle hit 1 hold the
# layer 3 slots given, so n_c is their number, while the window of middle hit 90 starts at
# cell 17 and is empty (n_c = 1).

def busy_writes(stereo_cells, outer_cells=(9, 10, 11)):
    hits = [(2, 1, 10, 31), (2, 90, 25, 31), (0, 2, 10, 31), (0, 3, 10, 31), (0, 91, 25, 31), (4, 92, 25, 31)]
    hits += [(4, 4 + cell, cell, 31) for cell in outer_cells]
    for cell in stereo_cells:
        hits += [(3, 100 + 2 * cell, cell, 16), (3, 101 + 2 * cell, cell, 16)]
    return engine_writes(*hits)


@pytest.mark.parametrize("variant, cells, outer_cells, started, overflow", [
    # n_c = 20, two units start at 4 and 5. At 24 the third would end at 43, so it is dropped,
    # and the same unit drops the next three and starts the short last one.
    ("A", range(5, 15), (9, 10, 11), [4, 5, None, None, None, None, 24], 4),
    # n_c = 18: the third starts at 22 and ends exactly at 39, the fourth would end at 40
    ("A", range(5, 14), (9, 10, 11), [4, 5, 22, None, None, None, 23], 3),
    # eleven candidates, n_c = 26: four units start at 4 to 7, six cannot finish
    ("B", range(4, 17), (8, 9, 10, 11, 12), [4, 5, 6, 7] + [None] * 6 + [30], 6),
])
def test_line_unit_schedule(variant, cells, outer_cells, started, overflow):
    result = run_engine(variant, PARAMS[variant], 0, busy_writes(cells, outer_cells))
    assert [c.middle for c in result.candidates] == [1] * (len(started) - 1) + [90]
    assert [c.queue_cycle for c in result.candidates] == list(range(3, 3 + len(started)))
    assert [c.started for c in result.candidates] == started
    assert [c.cycles for c in result.candidates] == [2 * len(cells)] * (len(started) - 1) + [1]
    assert result.count("line_overflow") == overflow


# Line match: keep-four rule and best-match tie
#
# All axial d = 0 in cells 10, so R = K = 0 for indices 0 and 1 alike, and Q1 = Q2 = Q3 = 672.
# Layer 3 hit id 50, cell 10 d 1: x2 = 673, then 671.
# Layer 1: id 60 cell 10 d 5 (677, 667), id 61 cell 10 d 10 (682, 662), id 62 cell 11 d 30 (766, 706).
# Layer 5: id 70 cell 10 d 19 (691, 653).
# For x2 = 673 the layer 1 solutions are E12 = 6, -4, 11, -9 and a fifth, 35, that is cut, and
# the layer 5 ones E23 = 20 and -18. The best S = |M| + 32|E23| is E12 = 11 with E23 = -18,
# M = -507, S = 1083. The cut solution would give M = -3, S = 579.
# For x2 = 671 the best is E12 = -11 with E23 = 18, M = 507, the same S, which loses the tie.
# Each of the four (side, combination) listings cuts one layer 1 solution.

def keep_writes():
    return engine_writes((2, 1, 10, 0), (0, 2, 10, 0), (4, 3, 10, 0), (3, 50, 10, 1),
                         (1, 60, 10, 5), (1, 61, 10, 10), (1, 62, 11, 30), (5, 70, 10, 19))


@pytest.mark.parametrize("variant, engine", [("A", 0), ("B", 2)])
def test_keep_four_and_match_tie(variant, engine):
    result = run_engine(variant, PARAMS[variant], engine, keep_writes())
    assert len(result.seeds) == 1
    seed = result.seeds[0]
    assert tuple(seed.ids) == (2, 1, 3, 61, 50, 70)
    assert (seed.w2, seed.e23, seed.m, seed.score) == (1, -18, -507, 1083)
    # cost = 1083 >> 4 = 67, bucket 8, quality 16, z0 bin -9
    assert (seed.cost, seed.bucket) == (67, 8)
    assert seed.word == (2 << 40) | (1 << 32) | (3 << 24) | (0x37 << 7) | (engine << 5) | 16
    assert result.count("linesol_overflow") == 4


# Ranker, through the engine
#
# Same axial layout with R = K = 0 and stereo hits id 40 (layer 1, cell 10 d 3: 675, 669),
# id 41 (layer 3, cell 10 d 1: 673, 671), id 42 (layer 5, cell 10 d 2: 674, 670).
# With x2 = 673: E12 = 4 or -2, E23 = 3 or -1, best M = 21 * 4 - 41 = 43, S = 75.
# With x2 = 671 the best is M = -43, S = 75, which loses the tie. So w2 = 1, E23 = -1, cost 4.

def rank_writes(middles, inner_distances=(0, 0)):
    hits = [(2, 1 + n, 10, 0) for n in range(middles)]
    hits += [(0, 20, 10, inner_distances[0]), (0, 21, 10, inner_distances[1]),
             (4, 30, 10, 0), (4, 31, 10, 0), (1, 40, 10, 3), (3, 41, 10, 1), (5, 42, 10, 2)]
    return engine_writes(*hits)


@pytest.mark.parametrize("variant", ["A", "B"])
def test_ranker_conflicts_and_limit(variant):
    # five middle hits with four pairs each give 20 seeds that all share the stereo hits.
    # Seed 7 (middle 2, inner 21, outer 31) shares only the three stereo hits with seed 0.
    result = run_engine(variant, PARAMS[variant], 3, rank_writes(5))
    assert len(result.seeds) == 20
    assert all((seed.score, seed.cost, seed.bucket) == (75, 4, 0) for seed in result.seeds)
    assert [tuple(seed.ids) for seed in result.accepted] == [(20, 1, 30, 40, 41, 42)]
    assert result.accepted[0].word == (20 << 40) | (1 << 32) | (30 << 24) | (0x3F << 7) | (3 << 5) | 1
    assert result.count("rank_overflow") == 4


def test_ranker_takes_lower_bucket_first():
    # Inner id 20 has d = 5: R = 5, K = -5, Q = (675, 673, 670), exact match with S = 0,
    # cost = 8 * 5 >> 2 = 10, bucket 1. Inner id 21 (queue index 2) has cost 4, bucket 0.
    # The other seeds share the middle hit with it and are rejected.
    result = run_engine("A", A, 0, rank_writes(1, inner_distances=(5, 0)))
    costs = {(seed.ids[0], seed.ids[2]): (seed.cost, seed.bucket) for seed in result.seeds}
    assert costs[(20, 30)] == (10, 1)
    assert costs[(21, 30)] == (4, 0)
    assert [(seed.ids[0], seed.ids[2]) for seed in result.accepted] == [(21, 30)]


# Ranker rule on its own

def made_seed(ids, bucket, queue_index):
    return Seed(bucket=bucket, cost=8 * bucket, ids=tuple(ids), word=queue_index, queue_index=queue_index,
                m=0, w2=0, e23=0, r=0, engine=0)


def test_ranker_one_stereo_conflict():
    seeds = [
        made_seed((1, 2, 3, 10, 11, 12), 0, 0),
        made_seed((4, 5, 6, 10, 21, 22), 0, 1),    # one stereo hit used: accepted without it
        made_seed((7, 8, 9, 11, 12, 23), 0, 2),    # two used: rejected
        made_seed((1, 30, 31, 40, 41, 42), 0, 3),  # axial hit used: rejected
        made_seed((50, 51, 52, 21, 60, 61), 0, 4),  # 21 was kept by seed 1: accepted without it
    ]
    accepted, rejected, cut = rank(A, seeds)
    assert [tuple(seed.ids) for seed in accepted] == [
        (1, 2, 3, 10, 11, 12), (4, 5, 6, None, 21, 22), (50, 51, 52, None, 60, 61)]
    assert sorted(seed.queue_index for seed in rejected) == [2, 3]
    assert cut == []


def test_ranker_order_and_limit():
    seeds = [made_seed((3 * n, 3 * n + 1, 3 * n + 2, 100 + n, 150 + n, 200 + n), 1 if n < 3 else 0, n)
             for n in range(18)]
    accepted, rejected, cut = rank(A, seeds)
    # bucket 0 first (queue indices 3 to 17), then bucket 1, and 16 examined
    assert [seed.queue_index for seed in accepted] == list(range(3, 18)) + [0]
    assert sorted(seed.queue_index for seed in cut) == [1, 2]


# Candidate queue
#
# Nine middle hits in cell 10, inner hits in cells 10 and 11 (two each, lanes of a = 0 and 1),
# two outer hits in cell 10, all d = 31. Every middle hit has four pairs in each of two lanes,
# so 36 cycles give 72 candidates, two per cycle.

@pytest.mark.parametrize("variant, queued, last_cycle", [("A", 64, 34), ("B", 64, 34)])
def test_candidate_queue_limit(variant, queued, last_cycle):
    hits = [(2, 1 + n, 10, 31) for n in range(9)]
    hits += [(0, 20, 10, 31), (0, 21, 10, 31), (0, 22, 11, 31), (0, 23, 11, 31), (4, 30, 10, 31), (4, 31, 10, 31)]
    result = run_engine(variant, PARAMS[variant], 0, engine_writes(*hits))
    assert result.count("pair_overflow") == 0
    assert result.stats["pairs_tested"] == 72
    assert len(result.candidates) == queued
    assert result.candidates[-1].queue_cycle == last_cycle
    assert result.count("queue_overflow") == 72 - queued


# Counter saturation
#
# 36 candidates with R = K = 0 (nine middle hits, two inner and two outer hits in cell 10) and
# one layer 3 hit (cell 10 d 1). Layer 1 has eight solutions for either x2: cell 9 plus side
# (d 30, two slots), cell 10 both sides (d 5 and 10), cell 11 minus side (d 30, two slots).
# Each of the four listings per candidate cuts four, 576 in all, and the 8-bit count stops at 255.

@pytest.mark.parametrize("variant", ["A", "B"])
def test_line_solution_count_saturates(variant):
    hits = [(2, 1 + n, 10, 0) for n in range(9)]
    hits += [(0, 20, 10, 0), (0, 21, 10, 0), (4, 30, 10, 0), (4, 31, 10, 0), (3, 40, 10, 1)]
    hits += [(1, 50, 9, 30), (1, 51, 9, 30), (1, 52, 10, 5), (1, 53, 10, 10), (1, 54, 11, 30), (1, 55, 11, 30)]
    result = run_engine(variant, PARAMS[variant], 0, engine_writes(*hits))
    assert len(result.candidates) == 36
    assert all(c.solutions_cut == 16 for c in result.candidates)
    assert result.count("linesol_overflow") == 255


# Bucket and quality limits
#
# Inner d = 28 gives R = 28, K = -28 (indices 0 and 1 alike) and Q = (693, 679, 665) in A.
# Layer 3 cell 10 d 7 (679, 665), layer 1 cell 11 d 1 (737, 735), layer 5 cell 10 d 21 (693, 651).
# Only x2 = 665 has layer 1 solutions (E12 = 30, 28). The matches are E12 = 30 or 28 with
# E23 = -28, M = -518 (S = 1414) and M = -560 (S = 1456).
# cost = (8 * 28 >> 2) + (1414 >> 4) = 144, so bucket min(15, 18) and quality min(31, 36).

def test_bucket_and_quality_limits():
    writes = engine_writes((2, 1, 10, 0), (0, 2, 10, 28), (4, 3, 10, 0),
                           (3, 40, 10, 7), (1, 50, 11, 1), (5, 60, 10, 21))
    result = run_engine("A", A, 3, writes)
    assert [(seed.w2, seed.e23, seed.m, seed.score, seed.cost, seed.bucket) for seed in result.seeds] == \
        [(-14, -28, -518, 1414, 144, 15)]
    assert result.seeds[0].word == (2 << 40) | (1 << 32) | (3 << 24) | (0xFC << 13) | (0x32 << 7) | (3 << 5) | 31
