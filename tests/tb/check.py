#!/usr/bin/env python3
"""Compare the output frames captured by tb_top with the model, bit for bit."""
import argparse
import pathlib
import sys
from types import SimpleNamespace

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import caseio  # noqa: E402
from seeder import link  # noqa: E402
from seeder.board import process_event  # noqa: E402
from seeder.outframe import output_frames  # noqa: E402
from seeder.params import MISSING  # noqa: E402
from seeder.receiver import check_frame, empty_frame, lane_frame_at_bit, lane_frames_from_symbols  # noqa: E402
from seeder.schedule import OUTPUT_DELAY_SYMBOLS, SLOT_CYCLES, board_slots  # noqa: E402

LANES_IN = caseio.LANES_IN
LANES_OUT = caseio.LANES_OUT
FRAME_SYMBOLS = 27
RETURN_EVENTS = 100
LATE_BITS = 10 * 2
RELOAD = 1 << 26
FLUSHED = 1 << 27
MIN_EVENTS_AFTER_SYNC = 5


class Mismatch(Exception):
    pass


def read_observed(path):
    """Frames by slot and lane, strict about every line and the closing count."""
    path = pathlib.Path(path)
    if not path.exists():
        raise caseio.CaseError('%s is missing' % path)
    frames, written, closed = {}, 0, None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if not fields or line.startswith('#'):
            continue
        try:
            if closed is not None:
                raise ValueError
            if fields[0] == 'F' and len(fields) == 4 + FRAME_SYMBOLS:
                n, lane, start = (int(field) for field in fields[1:4])
                codes = [int(field, 16) for field in fields[4:]]
                if not 0 <= lane < LANES_OUT or any(code >> 10 for code in codes):
                    raise ValueError
                frames.setdefault(n, {}).setdefault(lane, []).append((start, codes))
                written += 1
            elif fields[0] == 'A' and len(fields) == 3:
                int(fields[1]), int(fields[2])
            elif fields[0] == 'END' and len(fields) == 2:
                closed = int(fields[1])
            else:
                raise ValueError
        except ValueError:
            raise caseio.CaseError('%s:%d: cannot parse' % (path, number))
    if closed is None:
        raise caseio.CaseError('%s: no END line, the simulation did not finish' % path)
    if closed != written:
        raise caseio.CaseError('%s: END says %d frames, file has %d' % (path, closed, written))
    return frames


def decode_frame(codes):
    """Bytes of symbols 1 to 25 of one output frame after the structure checks."""
    if link.decode_symbol(codes[0]) != (link.K27_7, True):
        raise Mismatch('symbol 0 is not K27.7')
    symbols = [link.decode_symbol(code) for code in codes]
    for index, symbol in enumerate(symbols[1:], 1):
        if symbol is None or symbol[1]:
            raise Mismatch('symbol %d (%03x) is not a data code' % (index, codes[index]))
    body = bytes(symbol[0] for symbol in symbols[1:26])
    if link.crc8(body) != symbols[26][0]:
        raise Mismatch('CRC %02x, expected %02x' % (symbols[26][0], link.crc8(body)))

    # running disparity must follow the code from the frame start on
    rd = None
    for index, (code, (byte, is_k)) in enumerate(zip(codes, symbols)):
        options = [start for start in (-1, 1) if rd in (None, start)
                   and link.encode_symbol(byte, is_k, start)[0] == code]
        if not options:
            raise Mismatch('symbol %d (%03x) breaks the running disparity' % (index, code))
        rd = link.encode_symbol(byte, is_k, options[0])[1]
    return body


def decode_event(lane_frames):
    """Event word, lane flags and seeds from the eight lanes of one event."""
    bodies = [decode_frame(lane_frames[lane]) for lane in range(LANES_OUT)]
    word = flags = 0
    for lane, body in enumerate(bodies):
        flags |= (body[0] >> 5) << (3 * lane)
        word |= (body[0] & 0x1F) << (5 * lane)
    count = (word >> 16) & 0x3F
    if count > 32:
        raise Mismatch('seed count %d' % count)
    seeds = [int.from_bytes(bodies[k % 8][1 + 6 * (k // 8):7 + 6 * (k // 8)], 'big') for k in range(count)]
    return word, flags, seeds, bodies


def expected_bodies(word, flags, seeds):
    out = SimpleNamespace(event_word=word, lane_flags=flags, seeds=seeds)
    return [bytes(byte for byte, _ in frame[1:26]) for frame in output_frames(out)]


def lane_bits(codes):
    bits = []
    for code in codes:
        bits.extend((code >> (9 - i)) & 1 for i in range(10))
    return bits


def frame_at_any_offset(bits, slot, event_number):
    """The lane's frame for a slot when the lane has moved off the symbol grid."""
    nominal = 10 * link.frame_start_symbol(slot)
    for start in range(nominal, nominal + LATE_BITS + 1):
        if start + 270 > len(bits):
            break
        code = int(''.join(map(str, bits[start:start + 10])), 2)
        if link.decode_symbol(code) == (link.K27_7, True):
            codes = [int(''.join(map(str, bits[start + 10 * s:start + 10 * s + 10])), 2)
                     for s in range(1, FRAME_SYMBOLS)]
            return check_frame(codes, event_number)
    return empty_frame(MISSING)


def fault_lanes(entry):
    lane = entry.get('lane', 'none')
    if isinstance(lane, int):
        return {lane}
    return {'none': set(), 'all': set(range(LANES_IN)), 'left': set(range(12)),
            'right': set(range(12, 24))}[lane]


def fault_windows(meta):
    """Per fault: the slots it may touch, the lanes it may flag and the word bits it may set."""
    windows = []
    sync = meta['sync_slot']
    for fault in meta.get('faults', []):
        kind = fault['kind']
        first, last = sync + min(fault['events']), sync + max(fault['events'])
        lanes = fault_lanes(fault)
        if kind in ('crc_error', 'code_error', 'truncated'):
            continue
        if kind == 'dead':
            windows.append(dict(kind=kind, first=first, last=last + RETURN_EVENTS,
                                good_from=last + 1, lanes=lanes, bits=0))
        elif kind == 'shift':
            windows.append(dict(kind=kind, first=first, last=first + RETURN_EVENTS - 1,
                                good_from=first, lanes=lanes, bits=0))
        elif kind == 'sync':
            windows.append(dict(kind=kind, first=first - 5, last=first + 1, good_from=None,
                                lanes=set(), bits=RELOAD))
        elif kind == 'reset' and fault['domain'] == 'machine':
            windows.append(dict(kind='machine reset', first=first - 5, last=last + 1, good_from=None,
                                lanes=set(), bits=RELOAD))
        elif kind == 'reset' and fault['domain'] == 'core':
            windows.append(dict(kind='core reset', first=first - 5, last=last + 5, good_from=None,
                                lanes=set(range(LANES_IN)), bits=FLUSHED))
        elif kind == 'reset' and fault['domain'] == 'tx':
            windows.append(dict(kind='transmit reset', first=first - 5, last=last + 5, good_from=None,
                                lanes=set(), bits=FLUSHED))
        elif kind == 'reset' and fault['domain'] in ('rx_left', 'rx_right'):
            windows.append(dict(kind='receive reset', first=first, last=last + RETURN_EVENTS,
                                good_from=last + 1, lanes=lanes, bits=0))
        else:
            raise caseio.CaseError('unknown fault %s' % fault)
    return windows


def cut_events(meta, events):
    """Events whose output frame is on the wire while a transmit reset is asserted."""
    cut = set()
    for reset in meta.get('tb', {}).get('resets', []):
        if reset['domain'] != 'tx':
            continue
        on_bit = (reset['assert_slot'] * 600_000 + reset.get('assert_offset_ps', 0)) * 12 / 25_000
        off_bit = (reset['release_slot'] * 600_000 + reset.get('release_offset_ps', 0)) * 12 / 25_000
        for n in events:
            start = caseio.frame_bit(meta, n) + 10 * OUTPUT_DELAY_SYMBOLS
            if start <= off_bit and start + 270 > on_bit:
                cut.add(n)
    return cut


def cut_slot_positions(meta, expected):
    """Output frame bits that the slots cut short by a listed sync would have had."""
    syncs = meta.get('tb', {}).get('sync_cycles', [])
    if not syncs:
        return set()
    slots = board_slots([meta['sync_slot'] * SLOT_CYCLES] + syncs, SLOT_CYCLES * (max(expected) + 2))
    return {slot.output_bit for slot in slots if slot.dropped}


def position_problems(meta, expected, observed, skipped):
    """Frames that do not start exactly at the output position of their slot."""
    cut_positions = cut_slot_positions(meta, expected)
    problems = []
    for n in sorted(observed):
        if n in skipped or not min(expected) <= n <= max(expected):
            continue
        nominal = caseio.frame_bit(meta, n) + 10 * OUTPUT_DELAY_SYMBOLS
        starts = {}
        for lane, frames in observed[n].items():
            for start, _ in frames:
                if start != nominal:
                    starts.setdefault(start, []).append(lane)
        for start, frame_lanes in sorted(starts.items()):
            if start in cut_positions:
                what = 'the frame of a slot that a sync cut short'
            else:
                what = 'at no slot\'s output position'
            problems.append('slot %d: frame on output lanes %s at bit %d, not %d, %s'
                            % (n, sorted(frame_lanes), start, nominal, what))
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('case')
    parser.add_argument('observed')
    args = parser.parse_args()
    case = pathlib.Path(args.case)

    try:
        meta = caseio.read_meta(case)
        lanes = caseio.read_lanes(case / 'lanes.txt')
        expected = caseio.read_expected(case / 'expected.txt')
        observed = read_observed(args.observed)
        windows = fault_windows(meta)
    except (caseio.CaseError, KeyError, ValueError) as error:
        print('check: %s' % error)
        return 1

    skipped = set()
    for first, last in meta.get('tb', {}).get('exempt_slots', []):
        skipped.update(range(first, last + 1))
    cut = cut_events(meta, expected)

    problems = []
    last_flagged = {}
    compared = recomputed = 0
    checked = set()
    bits_cache = {}

    def bits_of_lane(lane):
        if lane not in bits_cache:
            bits_cache[lane] = lane_bits(lanes[lane])
        return bits_cache[lane]

    for n in sorted(expected):
        want = expected[n]
        if n in skipped:
            continue
        got = observed.get(n, {})
        missing = [lane for lane in range(LANES_OUT) if lane not in got]
        repeated = [lane for lane in got if len(got[lane]) > 1]
        if n in cut and (missing or repeated):
            continue
        if missing or repeated:
            problems.append('event %d: output lanes %s missing, %s repeated' % (n, missing, repeated))
            continue
        try:
            word, flags, seeds, bodies = decode_event({lane: got[lane][0][1] for lane in got})
        except Mismatch as error:
            if n not in cut:
                problems.append('event %d: %s' % (n, error))
            continue

        active = [w for w in windows if w['first'] <= n <= w['last']]
        if not active:
            compared += 1
            checked.add(n)
            if (word, flags) != (want.event_word, want.lane_flags):
                problems.append('event %d: word %010x flags %06x, expected %010x %06x'
                                % (n, word, flags, want.event_word, want.lane_flags))
            elif seeds != want.seeds:
                k = next(k for k in range(len(seeds)) if seeds[k] != want.seeds[k])
                problems.append('event %d: seed %d is %012x, expected %012x' % (n, k, seeds[k], want.seeds[k]))
            elif bodies != expected_bodies(word, flags, seeds):
                problems.append('event %d: unused seed positions are not zero' % n)
            continue

        # inside a fault window: flags of the faulted lanes are taken from the output
        allowed_lanes = set().union(*(w['lanes'] for w in active))
        allowed_bits = 0
        for w in active:
            allowed_bits |= w['bits']
        wrong = [lane for lane in range(LANES_IN)
                 if lane not in allowed_lanes and (flags ^ want.lane_flags) >> lane & 1]
        if wrong:
            problems.append('event %d: flags %06x, expected %06x on lanes %s outside the fault'
                            % (n, flags, want.lane_flags, wrong))
        for lane in range(LANES_IN):
            if flags >> lane & 1:
                last_flagged[lane] = n
        if (word ^ want.event_word) & (RELOAD | FLUSHED) & ~allowed_bits:
            problems.append('event %d: reload or flushed set outside the fault' % n)

        event_number = want.event_word & 0xFFFF
        if caseio.timings(meta):
            nominal = caseio.frame_bit(meta, n)
            frames = [lane_frame_at_bit(bits_of_lane(lane), nominal, event_number) for lane in range(LANES_IN)]
        else:
            frames = [lane_frames_from_symbols(lanes[lane], 1, n, [event_number])[0]
                      for lane in range(LANES_IN)]
        for lane in range(LANES_IN):
            flagged = bool(flags >> lane & 1)
            if flagged and not frames[lane].flagged:
                frames[lane] = empty_frame(MISSING)
            elif not flagged and frames[lane].flagged and caseio.timings(meta):
                frames[lane] = lane_frame_at_bit(bits_of_lane(lane), nominal, event_number, step=1)
            elif not flagged and frames[lane].flagged:
                frames[lane] = frame_at_any_offset(lane_bits(lanes[lane]), n, event_number)
        out = process_event(meta['board'], meta['variant'], frames, event_number,
                            reload=bool(word & RELOAD), flushed=bool(word & FLUSHED))
        recomputed += 1
        checked.add(n)
        if (word, flags) != (out.event_word, out.lane_flags):
            problems.append('event %d: word %010x flags %06x, model with the observed flags gives %010x %06x'
                            % (n, word, flags, out.event_word, out.lane_flags))
        elif seeds != out.seeds:
            k = next(k for k in range(len(seeds)) if seeds[k] != out.seeds[k])
            problems.append('event %d: seed %d is %012x, model with the observed flags gives %012x'
                            % (n, k, seeds[k], out.seeds[k]))
        elif bodies != expected_bodies(word, flags, seeds):
            problems.append('event %d: unused seed positions are not zero' % n)

    # every frame at its own slot's position, none for a cut slot
    problems += position_problems(meta, expected, observed, skipped)

    # a slot that a sync cuts short is dropped and sends no frame
    for n in sorted(observed):
        if min(expected) < n < max(expected) and n not in expected:
            problems.append('slot %d: frames sent, but a sync cut the slot short' % n)

    # every sync, or burst of syncs, is followed by checked events
    syncs = sorted(meta.get('tb', {}).get('sync_cycles', []))
    for cycle in syncs:
        later = [other for other in syncs if other >= cycle + 24]
        end = later[0] // 24 if later else max(expected) + 1
        after = [n for n in checked if cycle // 24 <= n < end]
        if len(after) < MIN_EVENTS_AFTER_SYNC:
            problems.append('sync at machine cycle %d: %d events checked after it, at least %d required'
                            % (cycle, len(after), MIN_EVENTS_AFTER_SYNC))

    # lanes that realign must be back within the limit and stay back
    last_event = max(expected)
    for w in windows:
        if w['good_from'] is None:
            continue
        deadline = w['good_from'] + RETURN_EVENTS - 1
        for lane in sorted(w['lanes']):
            back = last_flagged.get(lane, w['first'] - 1) + 1
            if back > deadline:
                problems.append('%s: lane %d back at event %d, limit %d' % (w['kind'], lane, back, deadline))
            elif back > last_event:
                problems.append('%s: lane %d still flagged at the last event %d, undecided'
                                % (w['kind'], lane, last_event))

    for problem in problems[:40]:
        print('check: %s' % problem)
    if len(problems) > 40:
        print('check: %d more problems' % (len(problems) - 40))
    print('check: %d events compared with expected.txt, %d recomputed with observed flags, '
          '%d skipped, %d cut by a transmit reset, %d problems'
          % (compared, recomputed, len(skipped & set(expected)), len(cut), len(problems)))
    return 1 if problems else 0


if __name__ == '__main__':
    sys.exit(main())
