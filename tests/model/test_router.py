import pytest

from seeder.params import GOOD, params_for
from seeder.receiver import LaneFrame
from seeder.router import route

PARAMS = params_for("A")


def word(cell, layer, drift=0):
    return (cell << 14) | (layer << 11) | drift


def frames_from(placed):
    """24 good frames from {(lane, slot): hit word}."""
    hits = [[None] * 8 for _ in range(24)]
    for (lane, slot), hit in placed.items():
        hits[lane][slot] = hit
    return [LaneFrame(GOOD, lane_hits) for lane_hits in hits]


def writes_of(result):
    return [[[tuple(entry) for entry in layer] for layer in engine] for engine in result.writes]


def unused_count(result):
    return result.counts[1]


def drop_count(result):
    return result.counts[0]


# Slices and relative cells

def test_board0_slices():
    placed = {
        (0, 0): word(0, 2, 11),      # id 0, engine 0 rho 0
        (1, 0): word(31, 2, 12),     # id 8, engine 0 rho 31
        (2, 0): word(32, 2, 13),     # id 16, engine 1 rho 0
        (3, 0): word(36, 0, 14),     # id 24, engine 0 rho 36 and engine 1 rho 4
        (4, 0): word(1020, 0, 15),   # id 32, engine 0 rho -4 across the wrap
        (5, 0): word(1010, 1, 16),   # id 40, engine 0 rho -14
        (6, 0): word(20, 3, 17),     # id 48, engine 0 rho 20 and engine 1 rho -12
        (7, 0): word(135, 4, 18),    # id 56, engine 3 rho 39
        (8, 0): word(143, 5, 19),    # id 64, engine 3 rho 47
    }
    writes = writes_of(route(0, frames_from(placed), PARAMS))
    assert writes[0] == [[(24, 36, 14), (32, -4, 15)], [(40, -14, 16)], [(0, 0, 11), (8, 31, 12)],
                         [(48, 20, 17)], [], []]
    assert writes[1] == [[(24, 4, 14)], [], [(16, 0, 13)], [(48, -12, 17)], [], []]
    assert writes[2] == [[]] * 6
    assert writes[3] == [[], [], [], [], [(56, 39, 18)], [(64, 47, 19)]]


def test_board7_slices_and_wrap():
    placed = {
        (0, 0): word(5, 4),       # id 0, engine 3 (origin 992) rho 37
        (1, 0): word(1023, 2),    # id 8, engine 3 rho 31
        (2, 0): word(15, 1),      # id 16, engine 3 rho 47
        (3, 0): word(888, 0),     # id 24, engine 0 (origin 896) rho -8
        (4, 0): word(1000, 3),    # id 32, engine 2 rho 40 and engine 3 rho 8
    }
    writes = writes_of(route(7, frames_from(placed), PARAMS))
    assert writes[0] == [[(24, -8, 0)], [], [], [], [], []]
    assert writes[1] == [[]] * 6
    assert writes[2] == [[], [], [], [(32, 40, 0)], [], []]
    assert writes[3] == [[], [(16, 47, 0)], [(8, 31, 0)], [(32, 8, 0)], [(0, 37, 0)], []]


def test_unused_hits_dropped_and_counted():
    placed = {
        (0, 0): word(0, 2),       # board 7: middle cell owned by board 0
        (1, 0): word(16, 1),      # board 7: stereo rho 48 in engine 3
        (2, 0): word(887, 0),     # board 7: axial rho -9 in engine 0
        (3, 0): word(1023, 2),    # used, engine 3 rho 31
    }
    result = route(7, frames_from(placed), PARAMS)
    assert unused_count(result) == 3
    assert sum(len(layer) for engine in result.writes for layer in engine) == 1


def test_stereo_hit_reaches_at_most_two_engines():
    # the stereo slice is 64 cells wide and origins are 32 apart
    placed = {(lane, 0): word(lane * 6, 3) for lane in range(22)}
    result = route(0, frames_from(placed), PARAMS)
    for lane in range(22):
        engines = [engine for engine in range(4)
                   if any(entry[0] == 8 * lane for entry in result.writes[engine][3])]
        assert 1 <= len(engines) <= 2, (lane, engines)


# Write order

def test_writes_follow_order_key():
    placed = {
        (0, 1): word(10, 0),   # id 1, order key 24
        (3, 0): word(11, 0),   # id 24, order key 3
        (23, 0): word(12, 0),  # id 184, order key 23
        (1, 1): word(13, 0),   # id 9, order key 25
    }
    writes = writes_of(route(0, frames_from(placed), PARAMS))
    assert [entry[0] for entry in writes[0][0]] == [24, 184, 1, 9]


# Router queue of eight

def burst():
    # one layer 0 hit on every lane in slot 0, all for engine 0 only
    return frames_from({(lane, 0): word(lane, 0) for lane in range(24)})


def test_queue_drops_late_lanes_of_a_burst():
    # five hits arrive per cycle and one leaves, so the queue fills in cycle 1
    result = route(0, burst(), PARAMS)
    written = [entry[0] // 8 for entry in result.writes[0][0]]
    for lane in [0, 1, 2, 3, 4, 5, 6, 7, 10, 15, 20]:
        assert lane in written
    for lane in [9, 11, 12, 13, 14, 16, 17, 18, 19, 21, 22, 23]:
        assert lane not in written


def test_queue_frees_entry_before_push():
    # the write in cycle 1 frees an entry for lane 8, pushed in the same cycle
    result = route(0, burst(), PARAMS)
    written = [entry[0] // 8 for entry in result.writes[0][0]]
    assert written == [0, 1, 2, 3, 4, 5, 6, 7, 8, 10, 15, 20]
    assert drop_count(result) == 12
    assert list(result.write_cycles[0][0]) == list(range(1, 13))


@pytest.mark.parametrize("lane, slot, cycle", [(0, 0, 1), (7, 2, 12), (23, 7, 40), (20, 3, 20)])
def test_single_hit_write_cycle(lane, slot, cycle):
    # arrival in cycle 5j + l div 5, written one cycle later
    result = route(0, frames_from({(lane, slot): word(5, 0)}), PARAMS)
    assert [entry[0] for entry in result.writes[0][0]] == [8 * lane + slot]
    assert list(result.write_cycles[0][0]) == [cycle]


def test_drop_counted_per_engine():
    # cells 24 to 39 of layer 0 go to engines 0 and 1, so both queues drop 12 of the burst
    result = route(0, frames_from({(lane, 0): word(24 + lane % 16, 0) for lane in range(24)}), PARAMS)
    assert [len(result.writes[engine][0]) for engine in range(4)] == [12, 12, 0, 0]
    assert drop_count(result) == 24
