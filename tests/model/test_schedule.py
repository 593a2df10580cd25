import pytest

from seeder import link
from seeder.receiver import lane_frame_at_bit
from seeder.params import GOOD, MISSING
from seeder.schedule import bits_to_codes, board_slots, timings, upstream_bits

FIRST = 80 * 24


def events(slots):
    return [(slot.key, slot.number, slot.reload) for slot in slots if not slot.dropped]


def test_free_running_slots_follow_the_first_sync():
    slots = board_slots([FIRST], FIRST + 5 * 24)
    assert [(slot.start, slot.index, slot.frame_bit) for slot in slots] == [
        (FIRST + 24 * i, i, 10 * link.frame_start_symbol(80 + i)) for i in range(5)]
    assert not any(slot.dropped or slot.reload for slot in slots)


@pytest.mark.parametrize('cycle', range(1, 24))
def test_sync_inside_a_slot_drops_it_and_reloads_the_events_in_flight(cycle):
    sync = FIRST + 24 * 10 + cycle
    slots = board_slots([FIRST, sync], sync + 24 * 3)
    cut = next(slot for slot in slots if slot.dropped)
    assert cut.index == 10 and cut.start == FIRST + 240
    after = [slot for slot in slots if slot.start >= sync]
    assert [(slot.start, slot.number) for slot in after] == [(sync + 24 * j, j) for j in range(3)]
    # the record is published 76 machine cycles into the slot
    reloaded = [slot.index for slot in slots if slot.reload]
    assert reloaded == ([7, 8, 9] if cycle <= 3 else [8, 9])


def test_sync_at_a_slot_start_keeps_the_timing():
    sync = FIRST + 24 * 10
    slots = board_slots([FIRST, sync], sync + 48)
    assert not any(slot.dropped for slot in slots)
    assert events(slots)[-2:] == [(90, 0, False), (91, 1, False)]
    assert [slot.index for slot in slots if slot.reload] == [7, 8, 9]


def test_sync_that_agrees_changes_nothing():
    # phase 0 and event number 0 meet again after 5 * 65536 slots
    sync = FIRST + 24 * 5 * 65536
    slots = board_slots([FIRST, sync], sync + 24)
    assert not any(slot.reload or slot.dropped for slot in slots)
    assert slots[-1].index == 5 * 65536 and slots[-1].number == 0


def test_burst_drops_every_slot_it_cuts():
    syncs = [FIRST + 24 * 13 + cycle for cycle in (1, 2, 3)]
    slots = board_slots([FIRST] + syncs, syncs[-1] + 24 * 2)
    assert [slot.start for slot in slots if slot.dropped] == [FIRST + 24 * 13] + syncs[:2]
    assert timings(slots) == [(80, FIRST), (syncs[-1] // 24, syncs[-1])]
    assert [slot.index for slot in slots if slot.reload] == [10, 11, 12]


def test_upstream_restarts_its_frames_with_the_sync():
    sync = FIRST + 24 * 3 + 5
    slots = board_slots([FIRST, sync], sync + 24 * 2)
    frames = [link.input_frame(link.input_header(False, slot.number, 1), [0x123456 + slot.start])
              for slot in slots]
    bits = upstream_bits(slots, frames, 4)
    assert len(bits_to_codes(bits)) * 10 >= len(bits)
    for slot in slots:
        frame = lane_frame_at_bit(bits, slot.frame_bit, slot.number)
        if slot.dropped:
            assert frame.status != GOOD
        else:
            assert frame.status == GOOD and frame.hits[0] == 0x123456 + slot.start
    # frame 0 of the new timing starts on the sync's own edge
    assert slots[-2].frame_bit == 12 * sync
    assert lane_frame_at_bit(bits, 12 * sync + 10, 0).status == MISSING
