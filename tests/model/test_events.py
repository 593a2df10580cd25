import random
from collections import Counter

import pytest

from seeder.board import process_event
from seeder.events import Event, Hit, deal_to_lanes, generate_event, hit_word
from seeder.params import GOOD, TRUNCATED, params_for
from seeder.receiver import LaneFrame


@pytest.mark.parametrize("wire, layer, drift, word", [
    (300, 2, 100, 0x4B1064),
    (1023, 5, 2047, 0xFFEFFF),
    (0, 0, 0, 0x000000),
    (1, 0, 1, 0x004001),
])
def test_hit_word(wire, layer, drift, word):
    assert hit_word(Hit(wire=wire, layer=layer, drift=drift, track=None)) == word


def made_event(count):
    hits = [Hit(wire=n % 1024, layer=n % 6, drift=n, track=None) for n in range(count)]
    return Event(board=0, hits=hits, tracks=[])


@pytest.mark.parametrize("count, sizes, truncated", [
    (30, [2] * 6 + [1] * 18, False),
    (192, [8] * 24, False),
    (200, [8] * 24, True),
    (0, [0] * 24, False),
])
def test_round_robin_deal(count, sizes, truncated):
    event = made_event(count)
    lanes, flag = deal_to_lanes(event, random.Random(3))
    assert len(lanes) == 24
    assert [len(lane) for lane in lanes] == sizes
    assert bool(flag) == truncated
    dealt = Counter(word for lane in lanes for word in lane)
    everything = Counter(hit_word(hit) for hit in event.hits)
    assert sum(dealt.values()) == min(count, 192)
    assert not dealt - everything


def test_truncation_drops_overlap_hits_first():
    # board 0: 192 hits in owned cells and 8 in the axial overlap band (cell 130)
    owned = [Hit(wire=n % 128, layer=2 * (n % 3), drift=n, track=None) for n in range(192)]
    overlap = [Hit(wire=130, layer=0, drift=1000 + n, track=None) for n in range(8)]
    event = Event(board=0, hits=owned[:100] + overlap + owned[100:], tracks=[])
    lanes, flag = deal_to_lanes(event, random.Random(11))
    assert flag
    assert Counter(word for lane in lanes for word in lane) == Counter(hit_word(hit) for hit in owned)


def test_truncation_keeps_owned_hits_in_shuffled_order():
    # 190 owned and 20 overlap hits: 18 overlap hits go, 2 stay
    owned = [Hit(wire=n % 128, layer=4, drift=n, track=None) for n in range(190)]
    overlap = [Hit(wire=1020, layer=0, drift=1000 + n, track=None) for n in range(20)]
    lanes, flag = deal_to_lanes(Event(board=0, hits=overlap + owned, tracks=[]), random.Random(12))
    words = [word for lane in lanes for word in lane]
    assert flag and len(words) == 192
    assert sum(1 for word in words if (word >> 14) == 1020) == 2
    assert Counter(word for word in words if (word >> 14) != 1020) == Counter(hit_word(hit) for hit in owned)


def test_deal_shuffles():
    event = made_event(48)
    lanes, _ = deal_to_lanes(event, random.Random(5))
    assert [lane[0] for lane in lanes] != [hit_word(hit) for hit in event.hits[:24]]


# Generator statistics

def delivered(board, layer):
    band = 8 if layer in (0, 2, 4) else 16
    return {(128 * board - band + n) % 1024 for n in range(128 + 2 * band)}


@pytest.mark.parametrize("variant", ["A", "B"])
def test_generator_occupancy(variant):
    rng = random.Random(1000 + ord(variant))
    runs = 300
    per_layer = [0] * 6
    tracks = 0
    for number in range(runs):
        board = number % 8
        event = generate_event(rng, board, variant)
        tracks += len(event.tracks)
        for hit in event.hits:
            assert hit.wire in delivered(board, hit.layer)
            assert 0 <= hit.drift <= 2047
            per_layer[hit.layer] += 1
    # a Poisson mean of 27.5 over 300 events has a standard error of 0.3
    for layer in range(6):
        assert abs(per_layer[layer] / runs - 27.5) < 1.2, (layer, per_layer[layer] / runs)
    # six tracks per event, standard error 0.14
    assert abs(tracks / runs - 6.0) < 0.6


def test_variant_b_tests_more_pairs():
    tested = {}
    for variant in "AB":
        rng = random.Random(77)
        params = params_for(variant)
        tested[variant] = 0
        for number in range(40):
            event = generate_event(rng, number % 8, variant, params)
            lanes, truncated = deal_to_lanes(event, rng)
            status = TRUNCATED if truncated else GOOD
            frames = [LaneFrame(status, list(lane) + [None] * (8 - len(lane))) for lane in lanes]
            out = process_event(event.board, variant, frames, number, params=params)
            tested[variant] += sum(engine.stats["pairs_tested"] for engine in out.engines)
    # cell pairs per middle hit are 107 against 59, a ratio of 1.81
    assert tested["A"] > 0
    assert tested["B"] > 1.4 * tested["A"], tested


@pytest.mark.parametrize("variant", ["A", "B"])
def test_output_seeds_share_no_hit(variant):
    rng = random.Random(4321)
    params = params_for(variant)
    seeds_seen = 0
    for number in range(30):
        event = generate_event(rng, number % 8, variant, params)
        lanes, truncated = deal_to_lanes(event, rng)
        status = TRUNCATED if truncated else GOOD
        frames = [LaneFrame(status, list(lane) + [None] * (8 - len(lane))) for lane in lanes]
        out = process_event(event.board, variant, frames, number, params=params)
        ids = [hit for seed in out.merged.seeds for hit in seed.ids if hit is not None]
        assert len(ids) == len(set(ids))
        assert [seed.word for seed in out.merged.seeds] == list(out.seeds)
        assert (out.event_word >> 16) & 0x3F == len(out.seeds) <= 32
        assert out.event_word >> 36 == 0
        seeds_seen += len(out.seeds)
    assert seeds_seen > 30
