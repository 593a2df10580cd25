"""8b/10b coding, CRC-8 and the input and output link frames."""

K28_5 = 0xBC
K27_7 = 0xFB
FRAME_SYMBOLS = 27

# 5b/6b codes (abcdei, bit a first) for running disparity -1
_CODE6 = (
    0b100111, 0b011101, 0b101101, 0b110001, 0b110101, 0b101001, 0b011001, 0b111000,
    0b111001, 0b100101, 0b010101, 0b110100, 0b001101, 0b101100, 0b011100, 0b010111,
    0b011011, 0b100011, 0b010011, 0b110010, 0b001011, 0b101010, 0b011010, 0b111010,
    0b110011, 0b100110, 0b010110, 0b110110, 0b001110, 0b101110, 0b011110, 0b101011,
)
_K28_CODE6 = 0b001111

# 3b/4b codes (fghj) for running disparity -1; index 8 is the alternate D.x.A7
_DATA_CODE4 = (0b1011, 0b1001, 0b0101, 0b1100, 0b1101, 0b1010, 0b0110, 0b1110, 0b0111)
_K_CODE4 = (0b1011, 0b0110, 0b1010, 0b1100, 0b1101, 0b0101, 0b1001, 0b0111)

K_CODES = frozenset([0x1C | (y << 5) for y in range(8)] + [0xF7, 0xFB, 0xFD, 0xFE])


def _ones(value):
    return bin(value).count('1')


def _sub_block(code, width, rd):
    """Return the sub-block for running disparity rd and the disparity after it."""
    balanced = 2 * _ones(code) == width
    # the neutral codes 111000 and 1100 still alternate with disparity
    alternate = code == (0b111000 if width == 6 else 0b1100)
    if rd > 0 and (not balanced or alternate):
        code ^= (1 << width) - 1
    ones = _ones(code)
    if 2 * ones > width:
        rd = 1
    elif 2 * ones < width:
        rd = -1
    return code, rd


def encode_symbol(byte, is_k, rd):
    """Encode one byte; returns (code10, running disparity after it).

    Bit 9 of code10 is bit a, the first bit on the wire. rd is -1 or +1.
    """
    x = byte & 0x1F
    y = byte >> 5
    if is_k:
        if byte not in K_CODES:
            raise ValueError('not a valid K character: 0x%02X' % byte)
        code6 = _K28_CODE6 if x == 28 else _CODE6[x]
    else:
        code6 = _CODE6[x]
    code6_out, rd = _sub_block(code6, 6, rd)
    if is_k:
        code4 = _K_CODE4[y]
        # K codes complement their 4b block at positive disparity, balanced or not
        code4_out = code4 ^ 0xF if rd > 0 else code4
        ones = _ones(code4_out)
        rd = 1 if ones > 2 else (-1 if ones < 2 else rd)
        return (code6_out << 4) | code4_out, rd
    if y == 7 and ((rd < 0 and x in (17, 18, 20)) or (rd > 0 and x in (11, 13, 14))):
        code4 = _DATA_CODE4[8]
    else:
        code4 = _DATA_CODE4[y]
    code4_out, rd = _sub_block(code4, 4, rd)
    return (code6_out << 4) | code4_out, rd


def _build_decode_table():
    table = {}
    for rd in (-1, 1):
        for byte in range(256):
            code, _ = encode_symbol(byte, False, rd)
            table[code] = (byte, False)
        for byte in sorted(K_CODES):
            code, _ = encode_symbol(byte, True, rd)
            table[code] = (byte, True)
    return table


_DECODE = _build_decode_table()


def decode_symbol(code10):
    """(byte, is_k) for a valid 10-bit code of either disparity, else None."""
    return _DECODE.get(code10)


def crc8(data):
    """CRC-8, polynomial 0x07, initial value 0, no reflection or final xor."""
    crc = 0
    for byte in data:
        crc ^= byte
        for _ in range(8):
            crc = ((crc << 1) ^ 0x07) & 0xFF if crc & 0x80 else (crc << 1) & 0xFF
    return crc


def frame_start_symbol(n):
    """First symbol of frame n counted from slot 0, ceil(28.8 n)."""
    return (144 * n + 4) // 5


def _frame(header, payload):
    body = bytes([header]) + bytes(payload)
    assert len(body) == 25
    return [(K27_7, True)] + [(b, False) for b in body] + [(crc8(body), False)]


def input_header(truncated, event_number, count):
    return (0x80 if truncated else 0) | ((event_number & 7) << 4) | (count & 0xF)


def input_frame(header, hit_words):
    """27 symbols of an input frame: K27.7, header, eight hit slots, CRC."""
    if len(hit_words) > 8:
        raise ValueError('at most 8 hits per frame')
    payload = bytearray(24)
    for j, word in enumerate(hit_words):
        payload[3 * j:3 * j + 3] = word.to_bytes(3, 'big')
    return _frame(header, payload)


def output_frame(header, seed_bytes):
    """27 symbols of an output frame: K27.7, header, four seed positions, CRC."""
    payload = bytes(seed_bytes).ljust(24, b'\0')
    if len(payload) != 24:
        raise ValueError('at most 24 seed bytes per frame')
    return _frame(header, payload)


class Encoder:
    """Running-disparity state of one transmitting lane."""

    def __init__(self):
        self.rd = -1

    def symbol(self, byte, is_k):
        code, self.rd = encode_symbol(byte, is_k, self.rd)
        return code

    def idle(self):
        return self.symbol(K28_5, True)
