"""Output frames of one event."""

from .link import output_frame
from .params import LANES_OUT


def output_frames(out):
    """Eight lanes of 27 symbols, (byte, is_k), for one EventOutput."""
    frames = []
    for lane in range(LANES_OUT):
        flags = (out.lane_flags >> (3 * lane)) & 7
        header = (flags << 5) | ((out.event_word >> (5 * lane)) & 0x1F)
        payload = bytearray(24)
        for position, seed in enumerate(out.seeds[lane::LANES_OUT]):
            payload[6 * position:6 * position + 6] = seed.to_bytes(6, 'big')
        frames.append(output_frame(header, payload))
    return frames
