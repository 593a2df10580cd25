"""Standard 8b/10b table, written out independently of the model."""

# 5b/6b and 3b/4b sub-blocks for running disparity negative
CODE6 = [
    "100111", "011101", "101101", "110001", "110101", "101001", "011001", "111000",
    "111001", "100101", "010101", "110100", "001101", "101100", "011100", "010111",
    "011011", "100011", "010011", "110010", "001011", "101010", "011010", "111010",
    "110011", "100110", "010110", "110110", "001110", "101110", "011110", "101011",
]
CODE4_DATA = ["1011", "1001", "0101", "1100", "1101", "1010", "0110", "1110"]
CODE4_K = ["1011", "0110", "1010", "1100", "1101", "0101", "1001", "0111"]
K_BYTES = [0x1C | (y << 5) for y in range(8)] + [0xF7, 0xFB, 0xFD, 0xFE]


def _invert(bits):
    return "".join("1" if bit == "0" else "0" for bit in bits)


def _disparity(bits):
    return bits.count("1") - bits.count("0")


def encode(byte, is_k, rd):
    x, y = byte & 31, byte >> 5
    six = "001111" if (is_k and x == 28) else CODE6[x]
    if rd > 0 and (_disparity(six) != 0 or six == "111000"):
        six = _invert(six)
    if _disparity(six) != 0:
        rd = -rd

    # D.x.A7 avoids a run of five after these 6b codes
    if is_k:
        four = CODE4_K[y]
    elif y == 7 and ((rd < 0 and x in (17, 18, 20)) or (rd > 0 and x in (11, 13, 14))):
        four = "0111"
    else:
        four = CODE4_DATA[y]
    if rd > 0 and (is_k or _disparity(four) != 0 or four == "1100"):
        four = _invert(four)
    if _disparity(four) != 0:
        rd = -rd
    return int(six + four, 2), rd


def all_symbols():
    for byte in range(256):
        yield byte, False
    for byte in K_BYTES:
        yield byte, True


def valid_codes():
    table = {}
    for byte, is_k in all_symbols():
        for rd in (-1, 1):
            table[encode(byte, is_k, rd)[0]] = (byte, is_k)
    return table
