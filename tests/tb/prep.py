#!/usr/bin/env python3
"""Turn a case folder into the flat stimulus files that tb_top reads."""
import argparse
import json
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import caseio  # noqa: E402

SLOT_PS = 600_000
# entries of each list that tb_top holds (its MAX_FAULTS)
TB_LIST_ENTRIES = 64
TB_LISTS = ('sync', 'sync_cycle', 'timing', 'reset', 'step', 'spi', 'accept', 'accept_cycle', 'spy', 'exempt')
MCLK_PS = 25_000
DOMAIN_BITS = {'machine': 0, 'core': 1, 'rx_left': 2, 'rx_right': 3, 'tx': 4,
               'sram': 5, 'control': 6}


def bit_time(k):
    return (k * 25000 + 6) // 12


def bits_to_ps(bits):
    return round(bits * 25000 / 12)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('case')
    parser.add_argument('out')
    parser.add_argument('--no-event-check', action='store_true',
                        help='check frame positions only (loopback)')
    args = parser.parse_args()

    case = pathlib.Path(args.case)
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    meta = caseio.read_meta(case)
    lanes = caseio.read_lanes(case / 'lanes.txt')
    symbols = len(lanes[0])

    # lane codes, lane-major, for $readmemh
    with open(out / 'lanes.mem', 'w') as handle:
        for lane in range(caseio.LANES_IN):
            handle.write('\n'.join('%03x' % code for code in lanes[lane]))
            handle.write('\n')

    if (case / 'expected.txt').exists():
        expected = caseio.read_expected(case / 'expected.txt')
        events = {n: record.event_word & 0xFFFF for n, record in expected.items()}
    elif args.no_event_check:
        first = meta['warmup_slots']
        events = {n: 0 for n in range(first, first + meta['n_events'])}
    else:
        sys.exit('%s: expected.txt is missing' % case)

    tb = meta.get('tb', {})
    lines = ['symbols %d' % symbols, 'board %d' % meta['board']]
    lines.append('reset_ps %d' % int(tb.get('reset_us', 2.0) * 1_000_000))
    lines.append('osc_half_ps %d' % tb.get('osc_half_ps', 20001))
    lines.append('event_check %d' % (0 if args.no_event_check else 1))

    for lane, bits in caseio.lane_delays(meta).items():
        lines.append('delay %d %d' % (lane, bits_to_ps(bits)))
    for lane, (amplitude, period) in caseio.lane_drifts(meta).items():
        lines.append('drift %d %d %d' % (lane, bits_to_ps(amplitude), max(1, round(period))))
    for step in tb.get('delay_steps', []):
        lines.append('step %d %d %d' % (step['lane'], step['bit'], bits_to_ps(step['delay_bits'])))

    syncs = caseio.sync_slots(meta)
    for slot in syncs:
        lines.append('sync %d' % slot)
    for cycle in tb.get('sync_cycles', []):
        lines.append('sync_cycle %d' % cycle)
    for first, origin in caseio.timings(meta):
        lines.append('timing %d %d' % (first, origin))

    for reset in tb.get('resets', []):
        bit = DOMAIN_BITS[reset['domain']]
        on_ps = round(reset['assert_slot'] * SLOT_PS + reset.get('assert_offset_ps', 0))
        off_ps = round(reset['release_slot'] * SLOT_PS + reset.get('release_offset_ps', 0))
        lines.append('reset %d %d %d' % (bit, on_ps, off_ps))

    for access in tb.get('spi', []):
        lines.append('spi %d %d %04x %08x %d %d %d' % (
            access['slot'], 1 if access.get('write') else 0, access['address'], access.get('data', 0),
            access.get('min', 0), access.get('max', 0), 1 if access.get('relative') else 0))
    accepts = [(24 * slot, 'accept %d' % slot) for slot in tb.get('accepts', [])]
    accepts += [(cycle, 'accept_cycle %d' % cycle) for cycle in tb.get('accept_cycles', [])]
    lines += [line for _, line in sorted(accepts)]
    if 'sram_writes' in tb:
        lines.append('sram_writes %d' % tb['sram_writes'])
    for record in tb.get('spy_records', []):
        lines.append('spy %d %d %s' % (record['record'], len(record['words']), ' '.join(record['words'])))

    for first, last in tb.get('exempt_slots', []):
        lines.append('exempt %d %d' % (first, last))

    for n in sorted(events):
        lines.append('event %d %d' % (n, events[n]))

    # stop once the last event's frame and a few idles are out
    last = max(events)
    last_bit = caseio.frame_bit(meta, last)
    stop_ps = bit_time(last_bit + 10 * (95 + 40))
    if 10 * symbols < last_bit + 280:
        sys.exit('%s: lanes.txt ends before the frame of event %d' % (case, last))
    lines.append('stop_ps %d' % stop_ps)

    # tb_top reads each list into arrays of this size and does not check the count
    counts = {}
    for line in lines:
        key = line.split()[0]
        if key in TB_LISTS:
            key = {'sync_cycle': 'sync', 'accept_cycle': 'accept'}.get(key, key)
            counts[key] = counts.get(key, 0) + 1
    for key, count in sorted(counts.items()):
        if count > TB_LIST_ENTRIES:
            sys.exit('%s: %d %s entries, the testbench holds %d' % (case, count, key, TB_LIST_ENTRIES))

    (out / 'stim.txt').write_text('\n'.join(lines) + '\n')


if __name__ == '__main__':
    main()
