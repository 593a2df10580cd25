import pytest

from seeder import link

import linecode


# CRC-8

def test_crc8_check_value():
    assert link.crc8(b"123456789") == 0xF4


@pytest.mark.parametrize("data, crc", [
    (b"", 0x00),
    (b"\x00" * 25, 0x00),
    (b"\x01", 0x07),   # 0x01 shifted out eight times leaves the polynomial
    (b"\x80", 0x89),   # 0x07 after one step, then 0x0E ... 0xE0, 0xC7, 0x89
], ids=["empty", "zeros", "one", "top-bit"])
def test_crc8_small_inputs(data, crc):
    assert link.crc8(data) == crc


# 8b/10b directed codes, bit 9 is bit a

@pytest.mark.parametrize("byte, is_k, rd, code, rd_after", [
    (0x00, False, -1, 0b100111_0100, -1),   # D0.0
    (0x00, False, +1, 0b011000_1011, +1),
    (0xB5, False, -1, 0b101010_1010, -1),   # D21.5
    (0xB5, False, +1, 0b101010_1010, +1),
    (0xBC, True, -1, 0b001111_1010, +1),    # K28.5
    (0xBC, True, +1, 0b110000_0101, -1),
    (0xFB, True, -1, 0b110110_1000, -1),    # K27.7
    (0xFB, True, +1, 0b001001_0111, +1),
])
def test_encode_directed(byte, is_k, rd, code, rd_after):
    assert link.encode_symbol(byte, is_k, rd) == (code, rd_after)


@pytest.mark.parametrize("code, symbol", [
    (0b100111_0100, (0x00, False)),
    (0b011000_1011, (0x00, False)),
    (0b101010_1010, (0xB5, False)),
    (0b001111_1010, (0xBC, True)),
    (0b110000_0101, (0xBC, True)),
    (0b110110_1000, (0xFB, True)),
    (0b001001_0111, (0xFB, True)),
])
def test_decode_directed(code, symbol):
    assert tuple(link.decode_symbol(code)) == symbol


def test_running_disparity_sequence():
    # K28.5 flips the disparity, D0.0, D21.5 and K27.7 keep it
    rd = -1
    sent = []
    for byte, is_k in [(0xBC, True), (0x00, False), (0xBC, True), (0xFB, True),
                       (0xB5, False), (0xBC, True), (0x00, False)]:
        code, rd = link.encode_symbol(byte, is_k, rd)
        sent.append(code)
    assert sent == [0b001111_1010, 0b011000_1011, 0b110000_0101, 0b110110_1000,
                    0b101010_1010, 0b001111_1010, 0b011000_1011]
    assert rd == +1


@pytest.mark.parametrize("code", [
    0b000000_0000,
    0b111111_1111,
    0b111110_0000,   # 6b sub-block with five ones
    0b100111_1011,   # D0 RD- 6b followed by the RD- 4b, disparity +4
    0b100011_1110,   # D17.7 must use the alternate 0111 after RD-
    0b001111_0001,   # K28 6b with a data 4b
])
def test_invalid_codes_rejected(code):
    assert link.decode_symbol(code) is None


def test_table_matches_reference():
    # every D and K symbol in both disparities against the reference table
    for byte, is_k in linecode.all_symbols():
        for rd in (-1, 1):
            assert link.encode_symbol(byte, is_k, rd) == linecode.encode(byte, is_k, rd), (hex(byte), is_k, rd)


def test_decode_is_exactly_the_table():
    table = linecode.valid_codes()
    for code in range(1024):
        result = link.decode_symbol(code)
        if code in table:
            assert result is not None and tuple(result) == table[code], hex(code)
        else:
            assert result is None, hex(code)


# Frame timing

@pytest.mark.parametrize("n, symbol, offset_bits", [
    (0, 0, 0), (1, 29, 2), (2, 58, 4), (3, 87, 6), (4, 116, 8), (5, 144, 0),
    (6, 173, 2), (10, 288, 0),
])
def test_frame_start(n, symbol, offset_bits):
    assert link.frame_start_symbol(n) == symbol
    assert 10 * symbol - 288 * n == offset_bits


def test_frame_spacing_pattern():
    starts = [link.frame_start_symbol(n) for n in range(11)]
    gaps = [later - earlier for earlier, later in zip(starts, starts[1:])]
    assert gaps == [29, 29, 29, 29, 28] * 2


# Input frame

@pytest.mark.parametrize("truncated, event_number, count, header", [
    (False, 0, 0, 0x00),
    (False, 5, 3, 0x53),
    (True, 5, 3, 0xD3),
    (True, 7, 8, 0xF8),
    (False, 13, 2, 0x52),   # event number mod 8
])
def test_input_header(truncated, event_number, count, header):
    assert link.input_header(truncated, event_number, count) == header


def test_input_frame_layout():
    frame = [tuple(symbol) for symbol in link.input_frame(0x23, [0x123456, 0xABCDEF])]
    assert len(frame) == 27
    assert frame[0] == (0xFB, True)
    assert frame[1] == (0x23, False)
    assert frame[2:8] == [(0x12, False), (0x34, False), (0x56, False),
                          (0xAB, False), (0xCD, False), (0xEF, False)]
    assert frame[8:26] == [(0x00, False)] * 18
    # CRC over symbols 1 to 25, computed independently
    assert frame[26] == (0x3E, False)


def test_input_frame_last_slot():
    frame = [tuple(symbol) for symbol in link.input_frame(0x08, [0] * 7 + [0xFEDCBA])]
    assert frame[23:26] == [(0xFE, False), (0xDC, False), (0xBA, False)]
    assert frame[26] == (link.crc8(bytes(byte for byte, _ in frame[1:26])), False)


def test_empty_input_frame_crc_is_zero():
    frame = [tuple(symbol) for symbol in link.input_frame(0x00, [])]
    assert frame[1:27] == [(0x00, False)] * 26


def test_output_frame_layout():
    seeds = bytes(range(1, 13))
    frame = [tuple(symbol) for symbol in link.output_frame(0xB0, seeds)]
    assert len(frame) == 27
    assert frame[0] == (0xFB, True)
    assert frame[1] == (0xB0, False)
    assert frame[2:14] == [(byte, False) for byte in range(1, 13)]
    assert frame[14:26] == [(0, False)] * 12
    assert frame[26] == (link.crc8(bytes([0xB0]) + seeds + bytes(12)), False)
