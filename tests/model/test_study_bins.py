"""Study options of the engine with coarser bit arrays (stereo_bin, line_dj3, line_dj1, axial_bin)."""
import dataclasses
import random

import pytest

from seeder.engine import (Bins, axial_arrays, bit_arrays, circle_steps, coincidence, offset_order, position,
                           run_engine, study_axial_arrays, study_bit_arrays, study_circle_steps,
                           study_coincidence, study_width)
from seeder.params import SLICE_CELLS, SLICE_LOW, params_for

from handmade import engine_writes

A = params_for("A")
B = params_for("B")
PARAMS = {"A": A, "B": B}
STEREO_32 = dict(stereo_bin=32, line_dj3=2, line_dj1=3)
AXIAL_32 = dict(axial_bin=32)


def study(variant, **options):
    return dataclasses.replace(PARAMS[variant], **options)


def random_bins(variant, seed, hits_per_layer=25):
    rng = random.Random(seed)
    hits = []
    for layer in range(6):
        for number in range(hits_per_layer):
            rho = SLICE_LOW[layer] + rng.randrange(SLICE_CELLS[layer]) if layer != 2 else rng.randrange(32)
            hits.append((layer, 8 * layer + number, rho, rng.randrange(32)))
    return Bins(PARAMS[variant], engine_writes(*hits))


# At 16 u the study functions give exactly what the engine rules give

@pytest.mark.parametrize("seed", range(6))
@pytest.mark.parametrize("variant", ["A", "B"])
def test_study_functions_at_16_u(variant, seed):
    bins = random_bins(variant, seed)
    params = PARAMS[variant]
    assert study_bit_arrays(bins, 16) == bit_arrays(bins)
    assert study_axial_arrays(bins, 16) == axial_arrays(bins)
    assert study_circle_steps(params, bins) == circle_steps(params, bins, axial_arrays(bins))
    arrays = bit_arrays(bins)
    rng = random.Random(seed)
    for _ in range(200):
        q1, q2, q3 = (rng.randrange(-1000, 3000) for _ in range(3))
        assert study_coincidence(params, arrays, q1, q2, q3) == coincidence(params, arrays, q1, q2, q3)


@pytest.mark.parametrize("width", [8, 24, 64])
def test_only_bins_on_one_side_of_the_wire(width):
    with pytest.raises(ValueError):
        study_width(width)
    with pytest.raises(ValueError):
        run_engine("A", study("A", axial_bin=width), 0, engine_writes((2, 1, 10, 0)))
    with pytest.raises(ValueError):
        study_coincidence(study("A", stereo_bin=width), {1: {}, 3: {}, 5: {}}, 672, 672, 672)


def test_offset_order():
    assert offset_order(0) == (0,)
    assert offset_order(2) == (0, -1, 1, -2, 2)
    assert offset_order(3) == (0, -1, 1, -2, 2, -3, 3)


# Bins of 32 u: minus side 0 to 31 u from the cell edge (bin 2*rho), plus side 32 to 63 (2*rho + 1)

@pytest.mark.parametrize("rho, d, expected", [
    (10, 0, {21: [(672, 1)]}),
    (10, 1, {21: [(673, 1)], 20: [(671, -1)]}),
    (10, 31, {21: [(703, 1)], 20: [(641, -1)]}),
    (-8, 17, {-15: [(-463, 1)], -16: [(-497, -1)]}),
])
@pytest.mark.parametrize("layer", [0, 4])
def test_axial_bins_of_32_u(layer, rho, d, expected):
    arrays = study_axial_arrays(Bins(A, engine_writes((layer, 7, rho, d))), 32)
    assert arrays[layer] == {b: [(x, 7, side) for x, side in entries] for b, entries in expected.items()}


@pytest.mark.parametrize("hits, expected", [
    # slot 0 keeps both bins of its cell
    ([(10, 5), (10, 20)], {21: (677, 1), 20: (667, 1)}),
    # d = 0 has one solution, so slot 1 gives the minus bin
    ([(10, 0), (10, 3)], {21: (672, 1), 20: (669, 2)}),
    ([(-16, 16), (47, 17)], {-31: (-976, 1), -32: (-1008, 1), 95: (3057, 2), 94: (3023, 2)}),
])
def test_stereo_bins_of_32_u(hits, expected):
    bins = Bins(A, engine_writes(*[(3, number + 1, rho, d) for number, (rho, d) in enumerate(hits)]))
    assert study_bit_arrays(bins, 32)[3] == expected


# Offsets that cover T23 and T12: a bound E on x_a + x_b - (Q_a + Q_b) lets the bins of the two
# solutions lie at most this many bins from those of the predictions, and no fewer reach it.

def widest_offset(width, bound):
    # only Q_a + Q_b within the bin matters, because the bins of the predictions are taken as 0
    widest = 0
    for predicted in range(2 * width - 1):
        for xa in range(2 * width):
            for xb in range(predicted - bound - xa, predicted + bound - xa + 1):
                widest = max(widest, abs(xa // width + xb // width))
    return widest


@pytest.mark.parametrize("width, bound, expected", [
    (16, 28, 3), (16, 40, 4),     # the engine rules search 1 and 2 (design review case 20)
    (32, 28, 2), (32, 40, 3),     # the 32 u study option searches 2 and 3
])
def test_covering_offsets(width, bound, expected):
    assert widest_offset(width, bound) == expected
    if width == 32:
        assert (STEREO_32['line_dj3'], STEREO_32['line_dj1']) == (widest_offset(32, A.t23), widest_offset(32, A.t12))


# Coincidence at 32 u: one solution in the middle of each bin given, hit ID 100 * layer + bin

def arrays_32(layer1=(), layer3=(), layer5=()):
    return {layer: {b: (32 * b + 16, 100 * layer + b) for b in bins}
            for layer, bins in ((1, layer1), (3, layer3), (5, layer5))}


@pytest.mark.parametrize("layer1, layer3, layer5, expected", [
    ((51,), (51,), (51,), (0, 0, 0)),
    # |dj3| decides before |dj1|, then the lowest j
    ((52, 50), (48, 52), (54, 49), (-3, -2, 0)),
    ((49, 53), (53, 49), (49, 53), (-2, 0, 0)),
    # layer 5 reaches 2 bins, layer 1 reaches 3, in the order 0, -1, 1, -2, 2, -3, 3
    ((51,), (51,), (49, 53), (0, 0, -2)),
    ((48, 54), (51,), (51,), (0, -3, 0)),
    ((51,), (51,), (48, 54), None),
    ((47, 55), (51,), (51,), None),
    # j runs from -15 to 15
    ((36,), (66,), (36,), (15, 0, 0)),
    ((35,), (67,), (35,), None),
])
def test_coincidence_of_32_u(layer1, layer3, layer5, expected):
    params = study("A", **STEREO_32)
    found = study_coincidence(params, arrays_32(layer1, layer3, layer5), 1632, 1632, 1632)
    if expected is None:
        assert found is None
        return
    assert found[:3] == expected
    j, dj1, dj3 = expected
    b1, b2, b3 = 51 - j + dj1, 51 + j, 51 - j + dj3
    assert found[3:] == ((32 * b1 + 16, 100 + b1), (32 * b2 + 16, 300 + b2), (32 * b3 + 16, 500 + b3))


# Circle steps on 32 u axial bins
#
# Every bin pair that can hold solutions with |x1 + x3 - 2*x2| <= T_R is a pair of the step. The
# band also lets through the bin pairs with 32*(i + o) = 2*x2 + T_R whose lowest sum, 32*(i + o) +
# 1 or + 2 with a minus-side bin, is just out of reach; the same holds for 16 u bins of quarter 0.

def full_window(variant, d2):
    w = PARAMS[variant].w
    hits = [(2, 1, 10, d2)]
    for number, rho in enumerate(range(10 - w - 1, 10 + w + 2)):
        hits += [(0, 10 + 2 * number, rho, 1), (0, 11 + 2 * number, rho, 20),
                 (4, 100 + 2 * number, rho, 1), (4, 101 + 2 * number, rho, 20)]
    return engine_writes(*hits)


def reachable(width, w):
    """x of every solution by bin, for cells 10 - W to 10 + W."""
    by_bin = {}
    for rho in range(10 - w, 10 + w + 1):
        for d in range(32):
            for side in (1, -1)[:1 + (d > 0)]:
                x = position(rho, d, side)
                by_bin.setdefault(x // width, set()).add(x)
    return by_bin


@pytest.mark.parametrize("variant", ["A", "B"])
@pytest.mark.parametrize("width", [16, 32])
def test_step_band_is_complete(variant, width):
    params = study(variant, axial_bin=width)
    by_bin = reachable(width, params.w)
    loose = 0
    for d2 in range(32):
        bins = Bins(params, full_window(variant, d2))
        steps = circle_steps(params, bins, axial_arrays(bins))
        for step in steps:
            x2 = step[4]
            band = {(inner[0] // width, outer[0] // width) for inner, outer in step[5]}
            holding = {(i, o) for i in by_bin for o in by_bin
                       if min(by_bin[i]) + min(by_bin[o]) <= 2 * x2 + params.t_r
                       and max(by_bin[i]) + max(by_bin[o]) >= 2 * x2 - params.t_r}
            if step[3] < 0 and step[2] == 0:
                assert band == set()
                continue
            assert holding <= band
            for i, o in band - holding:
                assert width * (i + o) == 2 * x2 + params.t_r
                assert min(by_bin[i]) + min(by_bin[o]) > width * (i + o)
                loose += 1
    assert loose > 0


@pytest.mark.parametrize("variant", ["A", "B"])
def test_one_track_with_coarse_bins(variant):
    # the hits of test_engine.test_one_track: every option finds the same seed
    writes = engine_writes((0, 17, 10, 0), (2, 42, 10, 0), (4, 99, 10, 0),
                           (1, 120, 10, 9), (3, 130, 10, 3), (5, 140, 10, 7))
    for options in (STEREO_32, AXIAL_32, dict(STEREO_32, **AXIAL_32)):
        result = run_engine(variant, study(variant, **options), 1, writes)
        assert len(result.seeds) == 1
        seed = result.seeds[0]
        assert seed.ids == (17, 42, 99, 120, 130, 140)
        assert (seed.m, seed.w2, seed.e23, seed.score) == (662, 3, 10, 982)


@pytest.mark.parametrize("variant", ["A", "B"])
def test_coarse_bins_change_the_engine(variant):
    # the options must reach the engine: on random bins the pairs or the seeds differ from the rules
    writes_seed = 3
    rng = random.Random(writes_seed)
    hits = [(layer, 8 * layer + n, (rng.randrange(32) if layer == 2 else
                                     SLICE_LOW[layer] + rng.randrange(SLICE_CELLS[layer])), rng.randrange(32))
            for layer in range(6) for n in range(30)]
    writes = engine_writes(*hits)
    base = run_engine(variant, PARAMS[variant], 0, writes)
    axial = run_engine(variant, study(variant, **AXIAL_32), 0, writes)
    stereo = run_engine(variant, study(variant, **STEREO_32), 0, writes)
    assert axial.stats['pairs'] > base.stats['pairs']
    assert stereo.stats['pairs'] == base.stats['pairs']
    assert [s.ids for s in stereo.seeds] != [s.ids for s in base.seeds]
