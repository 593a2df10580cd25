"""One event through the board: router, engines, merger and event word."""

from dataclasses import dataclass, field

from .engine import run_engine
from .merger import merge
from .params import ENGINES, LANES_IN, TRUNCATED, params_for
from .router import route


@dataclass
class EventOutput:
    event_number: int
    event_word: int
    lane_flags: int
    seeds: list
    engines: list
    route: object
    merged: object = None
    frames: list = field(default_factory=list)
    reload: bool = False
    flushed: bool = False


def lane_flag_word(frames):
    flags = 0
    for lane, frame in enumerate(frames):
        if frame.flagged:
            flags |= 1 << lane
    return flags


def event_word(event_number, seed_count=0, seed_overflow=False, work_overflow=False,
               hit_overflow=False, truncated=False, reload=False, flushed=False, left_out=0):
    return ((event_number & 0xFFFF) | (seed_count << 16) | (int(seed_overflow) << 22)
            | (int(work_overflow) << 23) | (int(hit_overflow) << 24) | (int(truncated) << 25)
            | (int(reload) << 26) | (int(flushed) << 27) | (min(255, left_out) << 28))


def process_event(board, variant, frames, event_number, reload=False, flushed=False, params=None):
    """Predict one event's output from its 24 lane frames."""
    params = params or params_for(variant)
    assert len(frames) == LANES_IN

    # a flushed event leaves the board with no seeds and no lane flags
    if flushed:
        word = event_word(event_number, reload=reload, flushed=True)
        return EventOutput(event_number, word, 0, [], [], None, None, frames, reload, True)

    routed = route(board, frames, params)
    engines = [run_engine(variant, params, e, routed.writes[e]) for e in range(ENGINES)]
    merged = merge(engines, params.merge_max, params)

    hit_overflow = routed.counts[0] > 0 or any(
        r.count('bin_overflow') or r.count('middle_overflow') for r in engines)
    work_overflow = any(
        r.count('pair_overflow') or r.count('queue_overflow') or r.count('line_overflow')
        or r.count('store_overflow') for r in engines)
    truncated = any(frame.status == TRUNCATED for frame in frames)

    word = event_word(event_number, len(merged.seeds), merged.left_out > 0, work_overflow,
                      hit_overflow, truncated, reload, False, merged.left_out)
    return EventOutput(event_number, word, lane_flag_word(frames), [s.word for s in merged.seeds],
                       engines, routed, merged, frames, reload, False)
