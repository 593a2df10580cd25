import pytest

from seeder import link
from seeder.params import (CODE_ERROR, COUNT_ERROR, CRC_ERROR, GOOD, MISMATCH, MISSING,
                           TRUNCATED)
from seeder.receiver import lane_frames_from_symbols

import linecode

HIT_A = 0x4B1064   # wire 300, layer 2, drift 100
HIT_B = 0xFFEFFF   # wire 1023, layer 5, drift 2047
HIT_C = 0x004001   # wire 1, layer 0, drift 1
K28_5 = (0xBC, True)
BAD_CODE = 0b000000_0000


def frame_symbols(header, words, crc=None):
    """Symbols 0 to 26 of an input frame, built from the frame table."""
    payload = [header]
    for word in words:
        payload += [(word >> 16) & 0xFF, (word >> 8) & 0xFF, word & 0xFF]
    payload += [0] * (25 - len(payload))
    if crc is None:
        crc = link.crc8(bytes(payload))
    return [(0xFB, True)] + [(byte, False) for byte in payload] + [(crc, False)]


def header(event, count, truncated=False):
    return (0x80 if truncated else 0) | ((event % 8) << 4) | count


def lane_stream(frames, late=0):
    """Code stream of one lane: frame n at its nominal start plus `late` symbols, idles elsewhere.

    A frame given as None is left out. `frames` entries are symbol lists, and a symbol
    may be a raw 10-bit code (int) to inject a code error.
    """
    total = link.frame_start_symbol(len(frames)) + 2
    symbols = [K28_5] * total
    for n, frame in enumerate(frames):
        if frame is None:
            continue
        start = link.frame_start_symbol(n) + late
        symbols[start:start + len(frame)] = frame
    codes, rd = [], -1
    for symbol in symbols:
        if isinstance(symbol, int):
            codes.append(symbol)
        else:
            code, rd = linecode.encode(symbol[0], symbol[1], rd)
            codes.append(code)
    return codes[:total]


def decode_one(frame, event=5, late=0):
    result = lane_frames_from_symbols(lane_stream([frame], late), 1, 0, [event])
    assert len(result) == 1
    return result[0].status, list(result[0].hits)


def used(*words):
    return list(words) + [None] * (8 - len(words))


# Normal frames

def test_good_frame():
    assert decode_one(frame_symbols(header(5, 2), [HIT_A, HIT_B])) == (GOOD, used(HIT_A, HIT_B))


def test_empty_frame_is_good():
    assert decode_one(frame_symbols(header(5, 0), [])) == (GOOD, used())


def test_full_frame():
    words = [HIT_A + n for n in range(8)]
    assert decode_one(frame_symbols(header(5, 8), words)) == (GOOD, words)


def test_truncated_frame_keeps_hits():
    frame = frame_symbols(header(5, 3, truncated=True), [HIT_A, HIT_B, HIT_C])
    assert decode_one(frame) == (TRUNCATED, used(HIT_A, HIT_B, HIT_C))


def test_event_number_compared_mod_8():
    assert decode_one(frame_symbols(header(13, 1), [HIT_A]), event=13)[0] == GOOD
    assert decode_one(frame_symbols(header(5, 1), [HIT_A]), event=13)[0] == GOOD


def test_frame_two_symbols_late_is_taken():
    assert decode_one(frame_symbols(header(5, 1), [HIT_A]), late=2) == (GOOD, used(HIT_A))


# Faults, one at a time

def test_crc_error_keeps_hits():
    frame = frame_symbols(header(5, 2), [HIT_A, HIT_B])
    frame[26] = (frame[26][0] ^ 0x01, False)
    assert decode_one(frame) == (CRC_ERROR, used(HIT_A, HIT_B))


def test_code_error_drops_only_that_hit():
    frame = frame_symbols(header(5, 3), [HIT_A, HIT_B, HIT_C])
    frame[6] = BAD_CODE   # middle byte of hit 1
    assert decode_one(frame) == (CODE_ERROR, used(HIT_A, None, HIT_C))


def test_k_character_in_hit_is_code_error():
    frame = frame_symbols(header(5, 2), [HIT_A, HIT_B])
    frame[2] = K28_5      # first byte of hit 0
    assert decode_one(frame) == (CODE_ERROR, used(None, HIT_B))


def test_code_error_in_crc_keeps_all_hits():
    frame = frame_symbols(header(5, 2), [HIT_A, HIT_B])
    frame[26] = BAD_CODE
    assert decode_one(frame) == (CODE_ERROR, used(HIT_A, HIT_B))


def test_code_error_in_unused_slot():
    frame = frame_symbols(header(5, 1), [HIT_A])
    frame[20] = BAD_CODE  # slot 6, beyond the hit count
    assert decode_one(frame) == (CODE_ERROR, used(HIT_A))


def test_code_error_in_header_is_event_mismatch():
    frame = frame_symbols(header(5, 1), [HIT_A])
    frame[1] = BAD_CODE
    assert decode_one(frame) == (MISMATCH, used())


def test_k_character_in_header_is_event_mismatch():
    frame = frame_symbols(header(5, 1), [HIT_A])
    frame[1] = K28_5
    assert decode_one(frame) == (MISMATCH, used())


def test_event_mismatch_drops_hits():
    assert decode_one(frame_symbols(header(4, 1), [HIT_A])) == (MISMATCH, used())


def test_count_error_drops_hits():
    assert decode_one(frame_symbols(header(5, 9), [HIT_A])) == (COUNT_ERROR, used())


def test_missing_frame():
    assert decode_one(None) == (MISSING, used())


def test_frame_three_symbols_late_is_missing():
    assert decode_one(frame_symbols(header(5, 1), [HIT_A]), late=3) == (MISSING, used())


# Priority, read from the bottom of the status table

def test_count_error_wins_over_event_mismatch():
    assert decode_one(frame_symbols(header(4, 12), [HIT_A]))[0] == COUNT_ERROR


def test_count_error_wins_over_code_error():
    frame = frame_symbols(header(5, 9), [HIT_A])
    frame[3] = BAD_CODE
    assert decode_one(frame) == (COUNT_ERROR, used())


def test_event_mismatch_wins_over_code_and_crc_error():
    frame = frame_symbols(header(4, 2), [HIT_A, HIT_B])
    frame[3] = BAD_CODE
    frame[26] = (frame[26][0] ^ 0x80, False)
    assert decode_one(frame) == (MISMATCH, used())


def test_code_error_wins_over_crc_error():
    frame = frame_symbols(header(5, 2), [HIT_A, HIT_B])
    frame[7] = BAD_CODE
    frame[26] = (frame[26][0] ^ 0x10, False)
    assert decode_one(frame) == (CODE_ERROR, used(HIT_A, None))


def test_crc_error_wins_over_truncation():
    frame = frame_symbols(header(5, 1, truncated=True), [HIT_A])
    frame[26] = (frame[26][0] ^ 0x01, False)
    assert decode_one(frame) == (CRC_ERROR, used(HIT_A))


# Several events on one lane

def test_event_sequence_and_slot_phases():
    events = [8, 9, 10, 11, 12, 13]
    frames = [frame_symbols(header(event, 1), [HIT_A + event]) for event in events]
    frames[2] = None
    frames[4] = frame_symbols(header(3, 1), [HIT_A])
    result = lane_frames_from_symbols(lane_stream(frames), len(events), 0, events)
    assert [frame.status for frame in result] == [GOOD, GOOD, MISSING, GOOD, MISMATCH, GOOD]
    assert result[5].hits[0] == HIT_A + 13


def test_first_slot_offset():
    frames = [frame_symbols(header(event, 1), [HIT_B - event]) for event in range(4)]
    result = lane_frames_from_symbols(lane_stream(frames), 2, 2, [2, 3])
    assert [(frame.status, frame.hits[0]) for frame in result] == [(GOOD, HIT_B - 2), (GOOD, HIT_B - 3)]
