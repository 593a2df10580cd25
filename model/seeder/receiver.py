"""Frame checks of one aligned input lane."""

from dataclasses import dataclass, field

from .link import K27_7, crc8, decode_symbol, frame_start_symbol
from .params import (CODE_ERROR, COUNT_ERROR, CRC_ERROR, DISABLED, GOOD, HITS_PER_LANE,
                     MISMATCH, MISSING, TRUNCATED)

# a frame may start up to this many symbols after its nominal symbol
LATE_SYMBOLS = 2


@dataclass
class LaneFrame:
    """One lane's frame of one event: status code and the hit word used from each slot."""
    status: int
    hits: list = field(default_factory=lambda: [None] * HITS_PER_LANE)

    @property
    def flagged(self):
        return self.status not in (GOOD, TRUNCATED)


def empty_frame(status):
    return LaneFrame(status, [None] * HITS_PER_LANE)


def good_frame(hit_words, truncated=False):
    hits = list(hit_words) + [None] * (HITS_PER_LANE - len(hit_words))
    return LaneFrame(TRUNCATED if truncated else GOOD, hits)


def check_frame(codes, event_number):
    """Status and hits of the 26 codes after a start of frame (header to CRC)."""
    symbols = [decode_symbol(code) if code is not None else None for code in codes]
    bad = [symbol is None or symbol[1] for symbol in symbols]

    if bad[0]:
        return empty_frame(MISMATCH)
    header = symbols[0][0]
    count = header & 0xF
    if count > HITS_PER_LANE:
        return empty_frame(COUNT_ERROR)
    if (header >> 4) & 7 != event_number & 7:
        return empty_frame(MISMATCH)

    hits = [None] * HITS_PER_LANE
    for j in range(count):
        first = 1 + 3 * j
        if not any(bad[first:first + 3]):
            hits[j] = (symbols[first][0] << 16) | (symbols[first + 1][0] << 8) | symbols[first + 2][0]
    if any(bad):
        return LaneFrame(CODE_ERROR, hits)

    body = bytes(symbol[0] for symbol in symbols[:25])
    if crc8(body) != symbols[25][0]:
        return LaneFrame(CRC_ERROR, hits)
    return LaneFrame(TRUNCATED if header & 0x80 else GOOD, hits)


def lane_frames_from_symbols(lane_codes, n_events, first_slot, board_event_numbers):
    """Decode one aligned lane's code stream into a LaneFrame per event.

    lane_codes[s] is the 10-bit code of absolute symbol s, counted from slot 0
    of the stream. Event i is expected in slot first_slot + i, and its frame
    must start within LATE_SYMBOLS symbols after the slot's nominal frame start.
    """
    frames = []
    for i in range(n_events):
        nominal = frame_start_symbol(first_slot + i)
        start = None
        for s in range(nominal, min(nominal + LATE_SYMBOLS + 1, len(lane_codes))):
            if decode_symbol(lane_codes[s]) == (K27_7, True):
                start = s
                break
        if start is None:
            frames.append(empty_frame(MISSING))
            continue
        codes = list(lane_codes[start + 1:start + 27])
        codes += [None] * (26 - len(codes))
        frames.append(check_frame(codes, board_event_numbers[i]))
    return frames


def disabled_frame():
    return empty_frame(DISABLED)


def lane_frame_at_bit(bits, nominal_bit, event_number, step=10):
    """One lane's frame from its bit stream (bit a of each code first).

    The frame is the first K27.7 that starts between nominal_bit and
    LATE_SYMBOLS symbols later, on the symbol grid with step 10 or at any bit
    offset with step 1.
    """
    def code_at(bit):
        return int(''.join(map(str, bits[bit:bit + 10])), 2)

    for start in range(nominal_bit, nominal_bit + 10 * LATE_SYMBOLS + 1, step):
        if start + 270 > len(bits):
            break
        if decode_symbol(code_at(start)) == (K27_7, True):
            return check_frame([code_at(start + 10 * s) for s in range(1, 27)], event_number)
    return empty_frame(MISSING)
