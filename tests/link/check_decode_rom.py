#!/usr/bin/env python3
"""Compare the decode ROMs of the receive bank, as Yosys reads them, with the 8b/10b table.

Reads the flattened RTLIL of link_rx_bank (argument 1) and the code table
(argument 2). Every word in the INITVAL parameters of the six DP16KD must be
{invalid, code error, byte, CRC-8 of the byte} of its code, with the byte
that the lanes' decoder gives for invalid codes as well, and the two unused
bits of its 20-bit field clear. A code error is an invalid code or a K
character.
"""
import re
import sys

SIX = ["100111", "011101", "101101", "110001", "110101", "101001", "011001", "111000",
       "111001", "100101", "010101", "110100", "001101", "101100", "011100", "010111",
       "011011", "100011", "010011", "110010", "001011", "101010", "011010", "111010",
       "110011", "100110", "010110", "110110", "001110", "101110", "011110", "101011"]
FOUR = ["1011", "1001", "0101", "1100", "1101", "1010", "0110", "1110"]
FOUR_K28 = ["1011", "0110", "1010", "1100", "1101", "0101", "1001", "0111"]


def invert(bits):
    return "".join("1" if b == "0" else "0" for b in bits)


def unbalanced(bits):
    return bits.count("1") != bits.count("0")


def block_values():
    six, four = {}, {}
    for x, block in enumerate(SIX):
        six[block] = x
        if unbalanced(block) or x == 7:
            six[invert(block)] = x
    six["001111"] = six["110000"] = 28
    for y, block in enumerate(FOUR):
        four[block] = y
        if unbalanced(block) or y == 3:
            four[invert(block)] = y
    four["0111"] = four["1000"] = 7
    return six, four


def crc8(byte):
    for _ in range(8):
        byte = ((byte << 1) ^ 0x07) & 0xFF if byte & 0x80 else (byte << 1) & 0xFF
    return byte


def lookup(code, six_value, four_value):
    """{k, byte} as the lanes' decoder gives it, also for invalid codes"""
    bits = f"{code:010b}"
    six, four = bits[:6], bits[6:]
    x = six_value.get(six, 0)
    k28 = six in ("001111", "110000")
    if k28:
        k28_four = invert(four) if six == "001111" else four
        y = FOUR_K28.index(k28_four) if k28_four in FOUR_K28 else 7
    else:
        y = four_value.get(four, 0)
    k = k28 or (four in ("0111", "1000") and x in (23, 27, 29, 30))
    return int(k), y << 5 | x


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: check_decode_rom.py bank.il code_table.txt")
    valid = {}
    for line in open(sys.argv[2]):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if len(fields) != 6:
            sys.exit(f"unparsed table line: {line.strip()}")
        k, byte = int(fields[0]), int(fields[1], 16)
        for code in (int(fields[2], 16), int(fields[4], 16)):
            valid[code] = (k, byte)
    if len(valid) != 464:
        sys.exit(f"code table has {len(valid)} codes, expected 464")

    six_value, four_value = block_values()
    expected = []
    for code in range(1024):
        k, byte = lookup(code, six_value, four_value)
        if code in valid and valid[code] != (k, byte):
            sys.exit(f"reference decoder disagrees with the table at {code:03x}")
        invalid = code not in valid
        expected.append(invalid << 17 | (invalid or k) << 16 | byte << 8 | crc8(byte))

    text = open(sys.argv[1]).read()
    cells = re.findall(r"cell \\DP16KD (\S+)\n(.*?)\n  end", text, re.S)
    if len(cells) != 6:
        sys.exit(f"found {len(cells)} DP16KD decode ROMs, expected 6")
    errors = 0
    for name, body in cells:
        parameters = dict(re.findall(r"parameter \\(\S+) (.*)", body))
        connections = dict(re.findall(r"connect \\(\S+) (.*)", body))
        problems = setup_problems(parameters, connections)
        if problems:
            sys.exit(f"{name}: {problems[0]}")
        for row in range(64):
            key = f"INITVAL_{row:02X}"
            value = parameters.get(key, "")
            if not re.fullmatch(r"320'[01]{320}", value):
                sys.exit(f"{name}: unparsed {key}: {value[:40]}")
            bits = int(value.split("'")[1], 2)
            for field in range(16):
                code = 16 * row + field
                word = bits >> (20 * field) & 0xFFFFF
                if word != expected[code]:
                    errors += 1
                    if errors <= 10:
                        print(f"{name} code {code:03x}: {word:05x}, expected {expected[code]:05x}")
    print(f"decode ROMs: {len(cells)} DP16KD of 1024 words, {errors} wrong")
    sys.exit(1 if errors else 0)


def setup_problems(parameters, connections):
    """Both ports read 18-bit words through the output register, never write,
    and take address bit n on ADx(n+4), as the INITVAL layout assumes."""
    problems = []
    for port in "AB":
        for key, value in ((f"DATA_WIDTH_{port}", "18"), (f"REGMODE_{port}", '"OUTREG"'),
                           (f"CSDECODE_{port}", '"0b000"')):
            if parameters.get(key) != value:
                problems.append(f"{key} is {parameters.get(key)}, expected {value}")
        for pin, value in ((f"WE{port}", "1'0"), (f"RST{port}", "1'0"), (f"CE{port}", "1'1"),
                           (f"OCE{port}", "1'1"), (f"AD{port}0", "1'0"), (f"AD{port}1", "1'0"),
                           (f"AD{port}2", "1'0"), (f"AD{port}3", "1'0"), (f"CS{port}0", "1'0"),
                           (f"CS{port}1", "1'0"), (f"CS{port}2", "1'0")):
            if connections.get(pin) != value:
                problems.append(f"{pin} is connected to {connections.get(pin)}, expected {value}")
        for prefix, first, count in ((f"AD{port}", 4, 10), (f"DO{port}", 0, 18)):
            bases = set()
            for n in range(count):
                match = re.fullmatch(r"(\S+) \[(\d+)\]", connections.get(f"{prefix}{first + n}", ""))
                if not match or int(match.group(2)) != n:
                    problems.append(f"{prefix}{first + n} is not bit {n} of a bus")
                else:
                    bases.add(match.group(1))
            if len(bases) > 1:
                problems.append(f"{prefix} pins connect to {len(bases)} buses")
    return problems


if __name__ == "__main__":
    main()
