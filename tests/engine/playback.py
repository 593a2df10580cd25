#!/usr/bin/env python3
"""Write the stand-in engine's playback memory from an engine vector file."""
import sys

EVENTS = 128
STORE = 64


def main():
    source, target = sys.argv[1], sys.argv[2]
    events = []
    for number, line in enumerate(open(source), 1):
        fields = line.split()
        if not fields or fields[0].startswith('#') or fields[0] in ('VARIANT', 'BOARD', 'ENGINE', 'CAND'):
            continue
        tag, values = fields[0], fields[1:]
        if tag == 'EVENT':
            events.append(dict(space=int(values[1]), hash=0, writes=0, seeds=[], counts=None))
        elif tag == 'W':
            cycle, layer, hit_id, cell, drift = map(int, values)
            pack = (layer << 25) | (hit_id << 17) | (cell << 11) | drift
            events[-1]['hash'] = (events[-1]['hash'] * 33 + pack) & 0xFFFFFFFF
            events[-1]['writes'] += 1
        elif tag == 'SEED':
            bucket, ids, word = int(values[1]), [int(v) for v in values[2:8]], int(values[8], 16)
            entry = (bucket << 96) | word
            for position, hit_id in enumerate(ids):
                entry |= hit_id << (48 + 8 * position)
            events[-1]['seeds'].append(entry)
        elif tag == 'COUNT':
            events[-1]['counts'] = [int(v) for v in values]
        elif tag != 'END':
            sys.exit('%s:%d: unparsed line' % (source, number))
    if len(events) > EVENTS:
        sys.exit('%s: %d events, the stand-in holds %d' % (source, len(events), EVENTS))

    with open(target, 'w') as f:
        for event in events:
            counts = 0
            for value in event['counts']:
                counts = (counts << 8) | value
            stored = event['seeds'][:STORE]
            header = (event['hash'] << 74) | (event['writes'] << 58) | (event['space'] << 56) | (len(stored) << 48) | counts
            f.write('%032x\n' % header)
            for entry in stored + [0] * (STORE - len(stored)):
                f.write('%032x\n' % entry)


if __name__ == '__main__':
    main()
