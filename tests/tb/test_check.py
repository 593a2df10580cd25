"""check.py against observed files written from the model: good ones pass, each fault fails."""
import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / 'model'))
sys.path.insert(0, str(ROOT / 'tests' / 'tb'))

import caseio  # noqa: E402
from seeder import link  # noqa: E402
from seeder.outframe import output_frames  # noqa: E402
from types import SimpleNamespace  # noqa: E402

CHECK = ROOT / 'tests' / 'tb' / 'check.py'
NOMINAL = ROOT / 'tests' / 'cases' / 'top_A_nominal'
DEAD = ROOT / 'tests' / 'cases' / 'top_A_dead_lane'
CORE_RESET = ROOT / 'tests' / 'cases' / 'top_A_reset_core'


def observed_lines(case, events, drop=None, moved=None):
    """F lines for every event at its output position, each lane with its own running disparity.

    moved maps an event to the bit at which its frames start instead.
    """
    meta = caseio.read_meta(case)
    moved = moved or {}
    encoders = [link.Encoder() for _ in range(8)]
    lines = ['# written by test_check.py']
    for n in sorted(events):
        word, flags, seeds = events[n]
        frames = output_frames(SimpleNamespace(event_word=word, lane_flags=flags, seeds=seeds))
        for lane, frame in enumerate(frames):
            codes = [encoders[lane].symbol(byte, is_k) for byte, is_k in frame]
            encoders[lane].idle()
            if (n, lane) == drop:
                continue
            start = moved.get(n, caseio.frame_bit(meta, n) + 950)
            lines.append('F %d %d %d %s' % (n, lane, start, ' '.join('%03x' % c for c in codes)))
    return lines


def run_check(case, lines, tmp_path, close=True):
    frames = sum(1 for line in lines if line.startswith('F '))
    path = tmp_path / 'observed.txt'
    path.write_text('\n'.join(lines + (['END %d' % frames] if close else [])) + '\n')
    result = subprocess.run([sys.executable, str(CHECK), str(case), str(path)],
                            capture_output=True, text=True, env={'PYTHONPATH': str(ROOT / 'model')})
    return result.returncode, result.stdout


def expected_events(case):
    return {n: (e.event_word, e.lane_flags, list(e.seeds))
            for n, e in caseio.read_expected(case / 'expected.txt').items()}


def test_exact_copy_passes(tmp_path):
    code, output = run_check(NOMINAL, observed_lines(NOMINAL, expected_events(NOMINAL)), tmp_path)
    assert code == 0, output


@pytest.mark.parametrize('fault', ['seed_bit', 'seed_count', 'event_number', 'lane_flag', 'flushed'])
def test_changed_content_fails(tmp_path, fault):
    events = expected_events(NOMINAL)
    n = sorted(n for n in events if events[n][2])[3]
    word, flags, seeds = events[n]
    if fault == 'seed_bit':
        seeds[-1] ^= 1 << 20
    elif fault == 'seed_count':
        seeds = seeds[:-1]
        word -= 1 << 16
    elif fault == 'event_number':
        word ^= 1
    elif fault == 'lane_flag':
        flags ^= 1 << 13
    else:
        word |= 1 << 27
    events[n] = (word, flags, seeds)
    code, output = run_check(NOMINAL, observed_lines(NOMINAL, events), tmp_path)
    assert code == 1 and 'event %d' % n in output, output


def test_missing_lane_frame_fails(tmp_path):
    events = expected_events(NOMINAL)
    code, output = run_check(NOMINAL, observed_lines(NOMINAL, events, drop=(sorted(events)[5], 6)), tmp_path)
    assert code == 1 and 'missing' in output, output


def test_missing_event_fails(tmp_path):
    events = expected_events(NOMINAL)
    del events[sorted(events)[-1]]
    code, output = run_check(NOMINAL, observed_lines(NOMINAL, events), tmp_path)
    assert code == 1, output


def test_bad_crc_and_code_fail(tmp_path):
    lines = observed_lines(NOMINAL, expected_events(NOMINAL))
    fields = lines[10].split()
    fields[-1] = '%03x' % link.encode_symbol((link.decode_symbol(int(fields[-1], 16))[0] + 1) & 0xFF, False, -1)[0]
    code, output = run_check(NOMINAL, lines[:10] + [' '.join(fields)] + lines[11:], tmp_path)
    assert code == 1 and ('CRC' in output or 'disparity' in output), output

    fields = lines[20].split()
    fields[8] = '3f0'
    code, output = run_check(NOMINAL, lines[:20] + [' '.join(fields)] + lines[21:], tmp_path)
    assert code == 1 and 'not a data code' in output, output


def test_truncated_file_fails(tmp_path):
    code, output = run_check(NOMINAL, observed_lines(NOMINAL, expected_events(NOMINAL)), tmp_path, close=False)
    assert code == 1 and 'END' in output, output
    code, output = run_check(NOMINAL, observed_lines(NOMINAL, expected_events(NOMINAL)) + ['F 1 2'], tmp_path)
    assert code == 1 and 'cannot parse' in output, output


def test_dead_lane_window(tmp_path):
    events = expected_events(DEAD)
    dead_lane = 9
    flagged = [n for n in sorted(events) if events[n][1] >> dead_lane & 1]
    assert flagged, 'the dead lane case flags no event'

    # the lane takes ten more events to come back: accepted, seeds come from the model
    from seeder.board import process_event
    from seeder.params import MISSING
    from seeder.receiver import empty_frame, lane_frames_from_symbols
    meta = caseio.read_meta(DEAD)
    lanes = caseio.read_lanes(DEAD / 'lanes.txt')
    late = {}
    for n in range(flagged[-1] + 1, flagged[-1] + 11):
        number = events[n][0] & 0xFFFF
        frames = [lane_frames_from_symbols(lanes[lane], 1, n, [number])[0] for lane in range(24)]
        frames[dead_lane] = empty_frame(MISSING)
        out = process_event(meta['board'], meta['variant'], frames, number)
        late[n] = (out.event_word, out.lane_flags, out.seeds)
    code, output = run_check(DEAD, observed_lines(DEAD, {**events, **late}), tmp_path)
    assert code == 0, output

    # another lane flagged meanwhile is caught
    n = flagged[-1] + 3
    word, flags, seeds = late[n]
    changed = {**events, **late, n: (word, flags | 1 << 2, seeds)}
    code, output = run_check(DEAD, observed_lines(DEAD, changed), tmp_path)
    assert code == 1 and 'lanes [2]' in output, output

    # a lane flag kept without the model's seeds for it is caught
    n = flagged[-1] + 4
    changed = {**events, **late, n: (events[n][0], late[n][1], events[n][2])}
    code, output = run_check(DEAD, observed_lines(DEAD, changed), tmp_path)
    assert code == 1 or late[n][2] == events[n][2], output


def test_dead_lane_too_late_fails(tmp_path):
    events = expected_events(DEAD)
    last = max(events)
    flagged = [n for n in sorted(events) if events[n][1] >> 9 & 1]
    changed = {n: (word, flags | 1 << 9, seeds) for n, (word, flags, seeds) in events.items()
               if n > flagged[-1]}
    code, output = run_check(DEAD, observed_lines(DEAD, {**events, **changed}), tmp_path)
    assert code == 1 and ('undecided' in output or 'back at event' in output or 'event %d' % last in output), output


def test_flushed_events_in_reset_window(tmp_path):
    events = expected_events(CORE_RESET)
    meta = caseio.read_meta(CORE_RESET)
    reset = meta['sync_slot'] + meta['faults'][0]['events'][0]
    flushed = dict(events)
    for n in (reset, reset + 1):
        flushed[n] = ((events[n][0] & 0xFFFF) | 1 << 27, 0, [])
    code, output = run_check(CORE_RESET, observed_lines(CORE_RESET, flushed), tmp_path)
    assert code == 0, output

    # a flushed event far from the reset is caught
    n = max(events) - 1
    flushed[n] = ((events[n][0] & 0xFFFF) | 1 << 27, 0, [])
    code, output = run_check(CORE_RESET, observed_lines(CORE_RESET, flushed), tmp_path)
    assert code == 1 and 'event %d' % n in output, output


def test_prep_rejects_bad_cases(tmp_path):
    prep = ROOT / 'tests' / 'tb' / 'prep.py'
    case = tmp_path / 'case'
    case.mkdir()
    for name in ('meta.json', 'lanes.txt', 'expected.txt'):
        (case / name).write_text((NOMINAL / name).read_text())

    def run():
        return subprocess.run([sys.executable, str(prep), str(case), str(tmp_path / 'out')],
                              capture_output=True, text=True, env={'PYTHONPATH': str(ROOT / 'model')})

    assert run().returncode == 0
    lines = (NOMINAL / 'lanes.txt').read_text().splitlines()
    (case / 'lanes.txt').write_text('\n'.join(lines[:-1]) + '\n')
    assert run().returncode != 0
    (case / 'lanes.txt').write_text('\n'.join(lines[:-1] + [lines[-1] + ' 4x7']) + '\n')
    assert run().returncode != 0
    (case / 'lanes.txt').write_text((NOMINAL / 'lanes.txt').read_text())
    (case / 'expected.txt').unlink()
    assert run().returncode != 0


def test_shifted_lane_is_decoded_at_its_new_offset(tmp_path):
    case = ROOT / 'tests' / 'cases' / 'top_A_misaligned_lane'
    code, output = run_check(case, observed_lines(case, expected_events(case)), tmp_path)
    assert code == 0 and ' 0 problems' in output, output


SYNC_WALK = ROOT / 'tests' / 'cases' / 'top_A_sync_walk'
SYNC_BURST = ROOT / 'tests' / 'cases' / 'top_B_sync_burst'


@pytest.mark.parametrize('case', [SYNC_WALK, SYNC_BURST, ROOT / 'tests' / 'cases' / 'top_B_sync_realign'])
def test_sync_case_exact_copy_passes(tmp_path, case):
    code, output = run_check(case, observed_lines(case, expected_events(case)), tmp_path)
    assert code == 0 and ' 0 problems' in output, output


def test_sync_new_slot_zero_missing_fails(tmp_path):
    events = expected_events(SYNC_WALK)
    first = caseio.read_meta(SYNC_WALK)['tb']['timing'][5][0]
    del events[first]
    code, output = run_check(SYNC_WALK, observed_lines(SYNC_WALK, events), tmp_path)
    assert code == 1 and 'event %d' % first in output, output


def test_sync_cut_slot_frame_fails(tmp_path):
    events = expected_events(SYNC_BURST)
    cut = next(n for n in range(min(events), max(events)) if n not in events)
    events[cut] = events[cut + 1]
    code, output = run_check(SYNC_BURST, observed_lines(SYNC_BURST, events), tmp_path)
    assert code == 1 and 'slot %d' % cut in output, output


def test_sync_reload_bit_fails(tmp_path):
    events = expected_events(SYNC_WALK)
    n = next(n for n in sorted(events) if events[n][0] >> 26 & 1)
    word, flags, seeds = events[n]
    events[n] = (word ^ 1 << 26, flags, seeds)
    code, output = run_check(SYNC_WALK, observed_lines(SYNC_WALK, events), tmp_path)
    assert code == 1 and 'event %d' % n in output, output


def test_sync_without_checked_events_fails(tmp_path):
    case = tmp_path / 'case'
    case.mkdir()
    for name in ('meta.json', 'lanes.txt'):
        (case / name).write_text((SYNC_BURST / name).read_text())
    meta = caseio.read_meta(SYNC_BURST)
    first, second = meta['tb']['timing'][1][0], meta['tb']['timing'][2][0]
    lines = [line for line in (SYNC_BURST / 'expected.txt').read_text().splitlines()
             if not line.startswith('E ') or not first <= int(line.split()[1]) < second - 2]
    (case / 'expected.txt').write_text('\n'.join(lines) + '\n')
    code, output = run_check(case, observed_lines(case, expected_events(case)), tmp_path)
    assert code == 1 and 'events checked after it' in output, output


RESET_TX_BURST = ROOT / 'tests' / 'cases' / 'top_A_reset_tx_burst'


def reset_burst_events():
    """Expected events of the transmit reset burst case without the two whose frames the reset cuts."""
    events = expected_events(RESET_TX_BURST)
    first = caseio.read_meta(RESET_TX_BURST)['sync_slot']
    for n in (first + 27, first + 28):
        del events[n]
    return events, first


def test_reset_burst_without_cut_events_passes(tmp_path):
    events, _ = reset_burst_events()
    code, output = run_check(RESET_TX_BURST, observed_lines(RESET_TX_BURST, events), tmp_path)
    assert code == 0 and ' 0 problems' in output, output


def test_reset_burst_event_without_frame_fails(tmp_path):
    events, first = reset_burst_events()
    del events[first + 29]
    code, output = run_check(RESET_TX_BURST, observed_lines(RESET_TX_BURST, events), tmp_path)
    assert code == 1 and 'event %d: output lanes [0, 1, 2, 3, 4, 5, 6, 7] missing' % (first + 29) in output, output


def test_frame_off_its_position_fails(tmp_path):
    # a flushed frame of event 0 placed 437 ns after the first sync of the burst, and so
    # labelled with the nearest slot, 28 of the first timing
    events, first = reset_burst_events()
    meta = caseio.read_meta(RESET_TX_BURST)
    start = round((meta['tb']['sync_cycles'][0] * 25_000 + 437_000) * 12 / 25_000)
    events[first + 28] = (1 << 27, 0, [])
    code, output = run_check(RESET_TX_BURST, observed_lines(RESET_TX_BURST, events, moved={first + 28: start}),
                             tmp_path)
    assert code == 1 and 'slot %d: frame on output lanes [0, 1, 2, 3, 4, 5, 6, 7] at bit %d' % (first + 28, start) \
        in output and "no slot's output position" in output, output


def test_frame_of_cut_slot_fails(tmp_path):
    # the frame of the sixth slot of the burst at the position it would have had, labelled with the
    # nearest slot of the case as the testbench does
    from seeder.schedule import board_slots
    events, first = reset_burst_events()
    meta = caseio.read_meta(RESET_TX_BURST)
    syncs = meta['tb']['sync_cycles']
    slots = board_slots([first * 24] + syncs, syncs[-1] + 24)
    cut = next(slot for slot in slots if slot.dropped and slot.start == syncs[5])
    nearest = min(events, key=lambda n: abs(caseio.frame_bit(meta, n) + 950 - cut.output_bit))
    events[nearest] = (0, 0, [])
    code, output = run_check(RESET_TX_BURST, observed_lines(RESET_TX_BURST, events,
                                                            moved={nearest: cut.output_bit}), tmp_path)
    assert code == 1 and 'slot %d: frame on output lanes [0, 1, 2, 3, 4, 5, 6, 7] at bit %d' % (
        nearest, cut.output_bit) in output and 'a sync cut short' in output, output
