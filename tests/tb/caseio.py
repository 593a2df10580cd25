"""Readers for the testbench case files, strict about every line."""
import json
import pathlib
from dataclasses import dataclass

LANES_IN = 24
LANES_OUT = 8


class CaseError(Exception):
    pass


@dataclass
class Expected:
    event_word: int
    lane_flags: int
    seeds: list


def read_meta(case):
    path = pathlib.Path(case) / 'meta.json'
    if not path.exists():
        raise CaseError('%s is missing' % path)
    meta = json.loads(path.read_text())
    for key in ('variant', 'board', 'warmup_slots', 'n_events', 'sync_slot'):
        if key not in meta:
            raise CaseError('%s has no %s' % (path, key))
    return meta


def _content_lines(path):
    path = pathlib.Path(path)
    if not path.exists():
        raise CaseError('%s is missing' % path)
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.strip() and not line.startswith('#'):
            yield number, line.split()


def read_lanes(path):
    lanes = {}
    for number, fields in _content_lines(path):
        try:
            if fields[0] != 'L':
                raise ValueError
            lane = int(fields[1])
            codes = [int(field, 16) for field in fields[2:]]
        except (ValueError, IndexError):
            raise CaseError('%s:%d: cannot parse' % (path, number))
        if not 0 <= lane < LANES_IN or lane in lanes or any(c >> 10 for c in codes):
            raise CaseError('%s:%d: bad lane or code' % (path, number))
        lanes[lane] = codes
    if sorted(lanes) != list(range(LANES_IN)):
        raise CaseError('%s: needs exactly the lanes 0 to %d' % (path, LANES_IN - 1))
    if len({len(codes) for codes in lanes.values()}) != 1:
        raise CaseError('%s: lanes differ in length' % path)
    return lanes


def read_expected(path):
    events = {}
    for number, fields in _content_lines(path):
        try:
            if fields[0] != 'E':
                raise ValueError
            n = int(fields[1])
            word = int(fields[2], 16)
            flags = int(fields[3], 16)
            count = int(fields[4])
            seeds = [int(field, 16) for field in fields[5:]]
        except (ValueError, IndexError):
            raise CaseError('%s:%d: cannot parse' % (path, number))
        if count != len(seeds) or n in events or count > 32:
            raise CaseError('%s:%d: bad seed count or repeated event' % (path, number))
        events[n] = Expected(word, flags, seeds)
    if not events:
        raise CaseError('%s: no events' % path)
    return events


def _per_lane(value):
    if value is None:
        return {}
    if isinstance(value, dict):
        return {int(lane): entry for lane, entry in value.items()}
    return dict(enumerate(value))


def lane_delays(meta):
    """Lane delay in bits, from the case's per-lane delay entry."""
    for key in ('delay_bits', 'lane_delay_bits', 'delays'):
        if key in meta:
            return {lane: float(bits) for lane, bits in _per_lane(meta[key]).items()}
    return {}


def lane_drifts(meta):
    """(amplitude in bits, period in bits) of every drifting lane."""
    drifts = {}
    for lane, entry in _per_lane(meta.get('drift')).items():
        if not entry:
            continue
        if isinstance(entry, dict):
            amplitude = float(entry['amplitude_bits'])
            period = float(entry.get('period_bits', 288 * entry.get('period_slots', 40)))
        else:
            amplitude, period = float(entry), 288 * 40
        drifts[lane] = (amplitude, period)
    return drifts


def sync_slots(meta):
    slots = [meta['sync_slot']] + list(meta.get('tb', {}).get('extra_syncs', []))
    return sorted(slots)


def timings(meta):
    """(first slot, machine cycle of its slot 0) of every timing a sync restarted."""
    return [tuple(entry) for entry in meta.get('tb', {}).get('timing', [])]


def frame_bit(meta, n):
    """Bit at which input frame n starts, counted from time 0."""
    first, origin = 0, 0
    for entry_first, entry_origin in timings(meta):
        if n >= entry_first:
            first, origin = entry_first, entry_origin
    return 12 * origin + 10 * -(-288 * (n - first) // 10)
