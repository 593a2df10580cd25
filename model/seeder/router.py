"""Hit router: slices, per-queue timing and the write order into the engines."""

from collections import deque
from dataclasses import dataclass, field

from .params import (CELLS, CELLS_PER_BOARD, CELLS_PER_ENGINE, ENGINES, HITS_PER_LANE, LANES_IN,
                     LAYERS, SLICE_CELLS, SLICE_LOW)

LANES_PER_CYCLE = 5


def hit_fields(word):
    return (word >> 14) & 0x3FF, (word >> 11) & 7, word & 0x7FF


def engine_origin(board, engine):
    return CELLS_PER_BOARD * board + CELLS_PER_ENGINE * engine


def relative_cell(cell, origin):
    return ((cell - origin + 512) % CELLS) - 512


def arrival_cycle(lane, slot):
    return LANES_PER_CYCLE * slot + lane // LANES_PER_CYCLE


@dataclass
class RouteResult:
    # writes[engine][layer]: (hit_id, rho, drift_time) in write order
    writes: list
    # write_cycles[engine][layer]: window cycle of each write above
    write_cycles: list
    # (router_drop, unused)
    counts: tuple
    # (engine, layer, hit_id) of every hit dropped by a queue
    dropped: list = field(default_factory=list)
    drops_per_engine: list = field(default_factory=lambda: [0] * ENGINES)


def route(board, frames, params):
    """Route one event's hits into the four engines' bins and middle lists."""
    origins = [engine_origin(board, e) for e in range(ENGINES)]
    queues = [[deque() for _ in range(LAYERS)] for _ in range(ENGINES)]
    writes = [[[] for _ in range(LAYERS)] for _ in range(ENGINES)]
    cycles = [[[] for _ in range(LAYERS)] for _ in range(ENGINES)]
    dropped = []
    unused = 0

    for cycle in range(params.route_window):
        # one write per queue, oldest first
        for e in range(ENGINES):
            for layer in range(LAYERS):
                if queues[e][layer]:
                    writes[e][layer].append(queues[e][layer].popleft())
                    cycles[e][layer].append(cycle)

        # arrivals of this cycle in increasing lane order
        slot, group = divmod(cycle, LANES_PER_CYCLE)
        if slot >= HITS_PER_LANE:
            continue
        for lane in range(LANES_PER_CYCLE * group, min(LANES_IN, LANES_PER_CYCLE * (group + 1))):
            word = frames[lane].hits[slot]
            if word is None:
                continue
            cell, layer, drift = hit_fields(word)
            hit_id = HITS_PER_LANE * lane + slot
            used = False
            if layer < LAYERS:
                for e in range(ENGINES):
                    rho = relative_cell(cell, origins[e])
                    if not SLICE_LOW[layer] <= rho < SLICE_LOW[layer] + SLICE_CELLS[layer]:
                        continue
                    used = True
                    if len(queues[e][layer]) < params.route_queue:
                        queues[e][layer].append((hit_id, rho, drift))
                    else:
                        dropped.append((e, layer, hit_id))
            if not used:
                unused += 1

    # hits still queued when the window closes are late
    for e in range(ENGINES):
        for layer in range(LAYERS):
            for hit_id, _, _ in queues[e][layer]:
                dropped.append((e, layer, hit_id))

    per_engine = [0] * ENGINES
    for e, _, _ in dropped:
        per_engine[e] += 1
    return RouteResult(writes, cycles, (len(dropped), unused), dropped, per_engine)
