import dataclasses

import pytest

from seeder import link
from seeder.board import event_word, lane_flag_word, process_event
from seeder.outframe import output_frames
from seeder.params import CODE_ERROR, CRC_ERROR, DISABLED, GOOD, MISSING, TRUNCATED
from seeder.receiver import LaneFrame

from handmade import drift_time, engine_writes


def quiet_frames():
    return [LaneFrame(GOOD, [None] * 8) for _ in range(24)]


def seed_words(out):
    return list(out.seeds)


# Event word

@pytest.mark.parametrize("arguments, word", [
    (dict(event_number=0x1234), 0x1234),
    (dict(event_number=0xFFFF, seed_count=32), 0x20FFFF),
    (dict(event_number=0, seed_overflow=True), 1 << 22),
    (dict(event_number=0, work_overflow=True), 1 << 23),
    (dict(event_number=0, hit_overflow=True), 1 << 24),
    (dict(event_number=0, truncated=True), 1 << 25),
    (dict(event_number=0, reload=True), 1 << 26),
    (dict(event_number=0, flushed=True), 1 << 27),
    (dict(event_number=0, left_out=3), 0x30000000),
    (dict(event_number=0, left_out=300), 0xFF0000000),
    (dict(event_number=0xABCD, seed_count=5, seed_overflow=True, hit_overflow=True, reload=True, left_out=7),
     0x7545_ABCD),
])
def test_event_word_packing(arguments, word):
    assert event_word(**arguments) == word


def test_lane_flags():
    frames = quiet_frames()
    frames[0] = LaneFrame(CRC_ERROR, [None] * 8)
    frames[5] = LaneFrame(TRUNCATED, [None] * 8)
    frames[9] = LaneFrame(CODE_ERROR, [None] * 8)
    frames[17] = LaneFrame(MISSING, [None] * 8)
    frames[23] = LaneFrame(DISABLED, [None] * 8)
    assert lane_flag_word(frames) == (1 << 0) | (1 << 9) | (1 << 17) | (1 << 23)


# Whole events

def test_quiet_event():
    out = process_event(0, "A", quiet_frames(), 0x1234)
    assert (out.event_word, out.lane_flags, seed_words(out)) == (0x1234, 0, [])


def test_reload_and_flushed_bits():
    assert process_event(0, "A", quiet_frames(), 7, reload=True).event_word == 7 | (1 << 26)
    frames = track_frames(0)
    frames[20] = LaneFrame(CRC_ERROR, [None] * 8)
    frames[21] = LaneFrame(TRUNCATED, [None] * 8)
    out = process_event(0, "B", frames, 7, flushed=True)
    assert out.event_word == 7 | (1 << 27)
    assert (seed_words(out), out.lane_flags) == ([], 0)


def test_truncated_lane_sets_event_bit_but_no_flag():
    frames = quiet_frames()
    frames[11] = LaneFrame(TRUNCATED, [None] * 8)
    out = process_event(0, "A", frames, 0x0101)
    assert out.event_word == 0x0101 | (1 << 25)
    assert out.lane_flags == 0


def track_frames(board):
    # the engine test track in engine 1 of the board: axial hits at x = 672 of cell 128b + 42,
    # stereo hits in the same cell with d 9, 3 and 7
    cell = (128 * board + 42) % 1024
    placed = {2: (0, 0), 5: (2, 0), 12: (4, 0), 15: (1, 9), 16: (3, 3), 17: (5, 7)}
    frames = quiet_frames()
    for lane, (layer, distance) in placed.items():
        word = (cell << 14) | (layer << 11) | drift_time(layer, distance)
        frames[lane] = LaneFrame(GOOD, [word] + [None] * 7)
    return frames


# hit IDs 8l: inner 16, middle 40, outer 96, stereo 120, 128, 136. Quality 15, z0 bin 5, engine 1,
# in both variants because R = 0
TRACK_WORD = (16 << 40) | (40 << 32) | (96 << 24) | (5 << 7) | (1 << 5) | 15


@pytest.mark.parametrize("variant", ["A", "B"])
@pytest.mark.parametrize("board", [0, 5])
def test_track_event(board, variant):
    out = process_event(board, variant, track_frames(board), 0x2222)
    assert seed_words(out) == [TRACK_WORD]
    assert out.event_word == 0x2222 | (1 << 16)
    # engine 0 holds the stereo hits too (rho 42 of its stereo slice) but has no axial hits
    assert [len(engine.seeds) for engine in out.engines] == [0, 1, 0, 0]


def frames_from_writes(writes):
    # engine 0 of board 0, hit n of the list on lane n mod 24, slot n div 24
    frames = quiet_frames()
    flat = [(layer, rho, time) for layer in range(6) for _, rho, time in writes[layer]]
    for number, (layer, rho, time) in enumerate(flat):
        frames[number % 24].hits[number // 24] = ((rho % 1024) << 14) | (layer << 11) | time
    return frames


def test_bin_overflow_sets_hit_overflow():
    writes = engine_writes((0, 0, 10, 4), (0, 0, 10, 5), (0, 0, 10, 6))
    assert process_event(0, "A", frames_from_writes(writes), 3).event_word == 3 | (1 << 24)


def test_router_drop_sets_hit_overflow():
    writes = engine_writes(*[(0, 0, cell, 1) for cell in range(24)])
    assert process_event(0, "A", frames_from_writes(writes), 4).event_word == 4 | (1 << 24)


@pytest.mark.parametrize("variant, stored", [("A", 71), ("B", 96)])
def test_engine_work_overflow(variant, stored):
    # eight middle hits at x = 673 and 671, inner hits at 672 and 673/671, two outer hits at 672
    # and stereo hits with solutions in bins 41 and 42, all in cell 10 of engine 0: 96 candidates,
    # all seeds. A starts 71 of them (line overflow), B all 96, and both store 64 (store
    # overflow). One seed is accepted and the other 47 examined clash with it, so 16 are left out.
    hits = [(2, 0, 10, 1)] * 8 + [(0, 0, 10, 0), (0, 0, 10, 1), (4, 0, 10, 0), (4, 0, 10, 0)]
    hits += [(1, 0, 10, 5), (3, 0, 10, 5), (5, 0, 10, 5)]
    out = process_event(0, variant, frames_from_writes(engine_writes(*hits)), 5)
    assert len(out.engines[0].seeds) == 64
    assert out.engines[0].stats["seeds"] == stored
    assert out.event_word == 5 | (1 << 16) | (1 << 22) | (1 << 23) | (16 << 28)
    assert len(out.seeds) == 1


# Output frames

def test_output_frames():
    out = process_event(0, "A", quiet_frames(), 0)
    seeds = [0x0A0B0C0D0E00 + k for k in range(10)]
    out = dataclasses.replace(out, event_word=0x0876543210,
                              lane_flags=(1 << 0) | (1 << 2) | (1 << 10) | (1 << 23), seeds=seeds)
    frames = [[tuple(symbol) for symbol in lane] for lane in output_frames(out)]
    assert len(frames) == 8 and all(len(lane) == 27 for lane in frames)

    # 5-bit groups of the event word from the top: 1 1 27 5 8 12 16 16
    headers = [0xB0, 0x10, 0x0C, 0x48, 0x05, 0x1B, 0x01, 0x81]
    assert [lane[1] for lane in frames] == [(header, False) for header in headers]
    assert all(lane[0] == (0xFB, True) for lane in frames)

    seed1 = [0x0A, 0x0B, 0x0C, 0x0D, 0x0E, 0x01]
    seed9 = [0x0A, 0x0B, 0x0C, 0x0D, 0x0E, 0x09]
    assert [byte for byte, _ in frames[1][2:26]] == seed1 + seed9 + [0] * 12
    assert [byte for byte, _ in frames[7][2:26]] == seed1[:5] + [0x07] + [0] * 18
    for lane in frames:
        assert lane[26] == (link.crc8(bytes(byte for byte, _ in lane[1:26])), False)
        assert not any(is_k for _, is_k in lane[1:])
