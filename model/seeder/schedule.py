"""Board slots after syncs at any machine cycle, and the upstream's lane streams for them."""

from dataclasses import dataclass

from .link import Encoder, frame_start_symbol

SLOT_CYCLES = 24
BITS_PER_CYCLE = 12
OUTPUT_DELAY_SYMBOLS = 95
# The record of an event is published at core cycle 152, machine cycle 76 of
# its slot. A sync whose slot 0 starts earlier finds the event still in flight.
RECORD_CYCLE = 76


@dataclass
class Slot:
    start: int          # machine cycle of the edge that starts the slot
    origin: int         # machine cycle of slot 0 of its timing
    index: int          # slots since that slot 0
    dropped: bool = False
    reload: bool = False

    @property
    def number(self):
        return self.index & 0xFFFF

    @property
    def key(self):
        """Stream slot of the event: slots that are not dropped start at least a slot apart."""
        return self.start // SLOT_CYCLES

    @property
    def frame_bit(self):
        return BITS_PER_CYCLE * self.origin + 10 * frame_start_symbol(self.index)

    @property
    def output_bit(self):
        return self.frame_bit + 10 * OUTPUT_DELAY_SYMBOLS


def board_slots(syncs, end):
    """Every slot from the first sync until machine cycle end.

    syncs are the machine cycles whose edges sample sync_in. A sync starts
    slot 0 on its own edge. The slot it cuts short is dropped, and every
    event whose slot started less than RECORD_CYCLE cycles before gets the
    reload bit, unless the sync falls on a slot start that already had
    phase 0 and event number 0.
    """
    pending = sorted(syncs)
    slots = [Slot(pending[0], pending[0], 0)]
    pending = pending[1:]
    while True:
        current = slots[-1]
        natural = current.start + SLOT_CYCLES
        index = current.index + 1
        if pending and pending[0] <= natural:
            sync = pending.pop(0)
            if sync == natural and index % 5 == 0 and index & 0xFFFF == 0:
                following = Slot(sync, current.origin, index)
            else:
                current.dropped = sync < natural
                for slot in slots:
                    if not slot.dropped and sync - slot.start < RECORD_CYCLE:
                        slot.reload = True
                following = Slot(sync, sync, 0)
        else:
            following = Slot(natural, current.origin, index)
        if following.start >= end:
            return slots
        slots.append(following)


def timings(slots):
    """(key of slot 0, machine cycle of slot 0) of every timing that has an event."""
    entries = []
    for slot in slots:
        if not slot.dropped and (not entries or entries[-1][1] != slot.origin):
            entries.append((slot.key, slot.origin))
    return entries


def upstream_bits(slots, frames, tail_symbols):
    """One lane's bit stream from time 0, bit a of each code first.

    frames[i] holds the 27 (byte, is_k) symbols the upstream sends for
    slots[i]. The upstream restarts with every sync, so a frame still being
    sent when a new slot 0 starts is cut there, and frame 0 starts on the
    sync's own edge. Gaps are filled with K28.5 on the symbol grid of the
    current timing.
    """
    encoder = Encoder()
    bits = []

    def put(code):
        bits.extend((code >> (9 - i)) & 1 for i in range(10))

    for slot, frame in zip(slots, frames):
        if slot.index == 0:
            restart = BITS_PER_CYCLE * slot.origin
            while len(bits) < restart:
                put(encoder.idle())
            del bits[restart:]
        while len(bits) < slot.frame_bit:
            put(encoder.idle())
        for byte, is_k in frame:
            put(encoder.symbol(byte, is_k))
    for _ in range(tail_symbols):
        put(encoder.idle())
    return bits


def bits_to_codes(bits):
    """The stream cut into 10-bit codes from bit 0, the last one padded with zeros."""
    bits = bits + [0] * (-len(bits) % 10)
    return [int(''.join(map(str, bits[i:i + 10])), 2) for i in range(0, len(bits), 10)]
