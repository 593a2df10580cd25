"""Spot checks of the model against values fixed outside it."""

import sys

from .link import crc8, decode_symbol, encode_symbol, frame_start_symbol
from .params import params_for
from .tables import TABLES

# published 8b/10b codes, bit a first: (byte, is_k, rd, code10)
KNOWN_CODES = (
    (0xBC, True, -1, 0x0FA), (0xBC, True, 1, 0x305), (0xFB, True, -1, 0x368),
    (0xFB, True, 1, 0x097), (0x00, False, -1, 0x274), (0x00, False, 1, 0x18B),
    (0xB5, False, -1, 0x2AA), (0xF1, False, -1, 0x237), (0xEB, False, 1, 0x348),
    (0x67, False, -1, 0x38C), (0x67, False, 1, 0x073), (0x3C, True, -1, 0x0F9),
)


def checks():
    failures = []
    for byte, is_k, rd, code in KNOWN_CODES:
        got = encode_symbol(byte, is_k, rd)[0]
        if got != code:
            failures.append('encode 0x%02X k=%d rd=%+d gave 0x%03X, not 0x%03X' % (byte, is_k, rd, got, code))
        if decode_symbol(code) != (byte, is_k):
            failures.append('decode 0x%03X gave %s' % (code, decode_symbol(code)))
    if crc8(b'123456789') != 0xF4:
        failures.append('CRC-8 check value 0x%02X, not 0xF4' % crc8(b'123456789'))
    if [frame_start_symbol(n + 1) - frame_start_symbol(n) for n in range(5)] != [29, 29, 29, 29, 28]:
        failures.append('frame spacing is not 29, 29, 29, 29, 28')
    for variant in 'AB':
        params = params_for(variant)
        if params.w2 % 16:
            failures.append('variant %s: W2 %d is not a whole number of 16 u bins'
                            % (variant, params.w2))
    if any(len(table) != 2048 or max(table) > 31 for table in TABLES):
        failures.append('drift tables are not 2048 entries of 0 to 31')
    return failures


def main():
    failures = checks()
    for failure in failures:
        print(failure)
    print('selfcheck: %d failures' % len(failures))
    sys.exit(1 if failures else 0)


if __name__ == '__main__':
    main()
