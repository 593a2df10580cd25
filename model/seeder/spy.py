"""Spy buffer record of one event."""

from .params import LANES_IN


def pack(values, width):
    """Pack values of the given width MSB first into 36-bit words, zero-filling the last."""
    bits = len(values) * width
    stream = 0
    for value in values:
        stream = (stream << width) | value
    n_words = -(-bits // 36)
    stream <<= 36 * n_words - bits
    return [(stream >> (36 * (n_words - 1 - i))) & (2 ** 36 - 1) for i in range(n_words)]


def spy_record(out, frames):
    """36-bit words of the event's spy record."""
    hits = [word for frame in frames for word in frame.hits if word is not None]
    counts = [sum(word is not None for word in frame.hits) for frame in frames]

    words = [(0xA << 32) | ((out.event_number & 0xFFFF) << 16) | (len(hits) << 8)
             | (len(out.seeds) << 2) | (int(out.reload) << 1) | int(out.flushed)]
    words.append(out.lane_flags)
    for group in range(3):
        word = 0
        for i in range(8):
            word |= counts[8 * group + i] << (4 * i)
        words.append(word)

    # three hits in two words, three seeds in four words
    for first in range(0, len(hits), 3):
        words += pack(hits[first:first + 3], 24)
    for first in range(0, len(out.seeds), 3):
        words += pack(out.seeds[first:first + 3], 48)

    words.append((0xE << 32) | ((out.event_number & 0xFFFF) << 16) | (len(words) + 1))
    assert len(counts) == LANES_IN
    return words
