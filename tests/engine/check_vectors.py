#!/usr/bin/env python3
"""Pass when every engine vector file was run and none had a mismatch, whatever its latency."""
import pathlib
import re
import sys

log, cases = sys.argv[1], pathlib.Path(sys.argv[2])
expected = {str(path) for path in sorted(cases.glob('engine_[AB]_*/engine[0-3].txt'))}
if not expected:
    sys.exit('check_vectors: no engine vector files under %s' % cases)

line_re = re.compile(r'^(\S+): (\d+) events, (\d+) mismatched, worst latency')
seen, bad = set(), []
for line in pathlib.Path(log).read_text().splitlines():
    match = line_re.match(line)
    if match:
        seen.add(match.group(1))
        if int(match.group(2)) == 0 or int(match.group(3)) != 0:
            bad.append(line)

missing = sorted(expected - seen)
for line in bad:
    print('FAIL', line)
for path in missing:
    print('FAIL no result for', path)
print('%d passed, %d failed' % (len(expected) - len(bad) - len(missing), len(bad) + len(missing)))
sys.exit(1 if bad or missing else 0)
