// 8b/10b decode table of two lanes in one block RAM, read through its output register
// The block RAM is instantiated because the Yosys mapping for the ECP5 never
// uses the output register of a DP16KD, and without it the clock to output is
// about 5 ns. Each port returns the word of its address two link cycles later.
// The contents are computed from decode() and crc8_byte() of the code package
// at elaboration, and make link-rom compares them with the 8b/10b code table.
module link_decode_rom import link_code_pkg::*; (
  input  logic        clk,
  input  logic [9:0]  first_address,
  input  logic [9:0]  second_address,
  output logic [17:0] first_data,
  output logic [17:0] second_data
);

  // {invalid, code error, byte, CRC-8 step of the byte}
  function automatic logic [17:0] symbol_word(input int code);
    logic [9:0] decoded;
    decoded = decode(10'(code));
    return {decoded[9], decoded[9] || decoded[8], decoded[7:0], crc8_byte(8'h00, decoded[7:0])};
  endfunction

  // A row holds 16 words, each in the low 18 bits of a 20-bit field.
  function automatic logic [319:0] row(input int index);
    logic [319:0] bits;
    bits = '0;
    for (int word = 0; word < 16; word++) bits[20 * word +: 18] = symbol_word(16 * index + word);
    return bits;
  endfunction

  DP16KD #(
    .DATA_WIDTH_A(18), .DATA_WIDTH_B(18), .REGMODE_A("OUTREG"), .REGMODE_B("OUTREG"),
    .RESETMODE("SYNC"), .WRITEMODE_A("NORMAL"), .WRITEMODE_B("NORMAL"),
    .CSDECODE_A("0b000"), .CSDECODE_B("0b000"), .GSR("DISABLED"),
    .INITVAL_00(row(0)), .INITVAL_01(row(1)), .INITVAL_02(row(2)), .INITVAL_03(row(3)),
    .INITVAL_04(row(4)), .INITVAL_05(row(5)), .INITVAL_06(row(6)), .INITVAL_07(row(7)),
    .INITVAL_08(row(8)), .INITVAL_09(row(9)), .INITVAL_0A(row(10)), .INITVAL_0B(row(11)),
    .INITVAL_0C(row(12)), .INITVAL_0D(row(13)), .INITVAL_0E(row(14)), .INITVAL_0F(row(15)),
    .INITVAL_10(row(16)), .INITVAL_11(row(17)), .INITVAL_12(row(18)), .INITVAL_13(row(19)),
    .INITVAL_14(row(20)), .INITVAL_15(row(21)), .INITVAL_16(row(22)), .INITVAL_17(row(23)),
    .INITVAL_18(row(24)), .INITVAL_19(row(25)), .INITVAL_1A(row(26)), .INITVAL_1B(row(27)),
    .INITVAL_1C(row(28)), .INITVAL_1D(row(29)), .INITVAL_1E(row(30)), .INITVAL_1F(row(31)),
    .INITVAL_20(row(32)), .INITVAL_21(row(33)), .INITVAL_22(row(34)), .INITVAL_23(row(35)),
    .INITVAL_24(row(36)), .INITVAL_25(row(37)), .INITVAL_26(row(38)), .INITVAL_27(row(39)),
    .INITVAL_28(row(40)), .INITVAL_29(row(41)), .INITVAL_2A(row(42)), .INITVAL_2B(row(43)),
    .INITVAL_2C(row(44)), .INITVAL_2D(row(45)), .INITVAL_2E(row(46)), .INITVAL_2F(row(47)),
    .INITVAL_30(row(48)), .INITVAL_31(row(49)), .INITVAL_32(row(50)), .INITVAL_33(row(51)),
    .INITVAL_34(row(52)), .INITVAL_35(row(53)), .INITVAL_36(row(54)), .INITVAL_37(row(55)),
    .INITVAL_38(row(56)), .INITVAL_39(row(57)), .INITVAL_3A(row(58)), .INITVAL_3B(row(59)),
    .INITVAL_3C(row(60)), .INITVAL_3D(row(61)), .INITVAL_3E(row(62)), .INITVAL_3F(row(63))
  ) u_table (
    .CLKA(clk), .CEA(1'b1), .OCEA(1'b1), .WEA(1'b0), .RSTA(1'b0),
    .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
    .ADA13(first_address[9]), .ADA12(first_address[8]), .ADA11(first_address[7]), .ADA10(first_address[6]),
    .ADA9(first_address[5]), .ADA8(first_address[4]), .ADA7(first_address[3]), .ADA6(first_address[2]),
    .ADA5(first_address[1]), .ADA4(first_address[0]),
    .ADA3(1'b0), .ADA2(1'b0), .ADA1(1'b0), .ADA0(1'b0),
    .DIA17(1'b0), .DIA16(1'b0), .DIA15(1'b0), .DIA14(1'b0), .DIA13(1'b0), .DIA12(1'b0),
    .DIA11(1'b0), .DIA10(1'b0), .DIA9(1'b0), .DIA8(1'b0), .DIA7(1'b0), .DIA6(1'b0),
    .DIA5(1'b0), .DIA4(1'b0), .DIA3(1'b0), .DIA2(1'b0), .DIA1(1'b0), .DIA0(1'b0),
    .DOA17(first_data[17]), .DOA16(first_data[16]), .DOA15(first_data[15]), .DOA14(first_data[14]),
    .DOA13(first_data[13]), .DOA12(first_data[12]), .DOA11(first_data[11]), .DOA10(first_data[10]),
    .DOA9(first_data[9]), .DOA8(first_data[8]), .DOA7(first_data[7]), .DOA6(first_data[6]),
    .DOA5(first_data[5]), .DOA4(first_data[4]), .DOA3(first_data[3]), .DOA2(first_data[2]),
    .DOA1(first_data[1]), .DOA0(first_data[0]),

    .CLKB(clk), .CEB(1'b1), .OCEB(1'b1), .WEB(1'b0), .RSTB(1'b0),
    .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
    .ADB13(second_address[9]), .ADB12(second_address[8]), .ADB11(second_address[7]), .ADB10(second_address[6]),
    .ADB9(second_address[5]), .ADB8(second_address[4]), .ADB7(second_address[3]), .ADB6(second_address[2]),
    .ADB5(second_address[1]), .ADB4(second_address[0]),
    .ADB3(1'b0), .ADB2(1'b0), .ADB1(1'b0), .ADB0(1'b0),
    .DIB17(1'b0), .DIB16(1'b0), .DIB15(1'b0), .DIB14(1'b0), .DIB13(1'b0), .DIB12(1'b0),
    .DIB11(1'b0), .DIB10(1'b0), .DIB9(1'b0), .DIB8(1'b0), .DIB7(1'b0), .DIB6(1'b0),
    .DIB5(1'b0), .DIB4(1'b0), .DIB3(1'b0), .DIB2(1'b0), .DIB1(1'b0), .DIB0(1'b0),
    .DOB17(second_data[17]), .DOB16(second_data[16]), .DOB15(second_data[15]), .DOB14(second_data[14]),
    .DOB13(second_data[13]), .DOB12(second_data[12]), .DOB11(second_data[11]), .DOB10(second_data[10]),
    .DOB9(second_data[9]), .DOB8(second_data[8]), .DOB7(second_data[7]), .DOB6(second_data[6]),
    .DOB5(second_data[5]), .DOB4(second_data[4]), .DOB3(second_data[3]), .DOB2(second_data[2]),
    .DOB1(second_data[1]), .DOB0(second_data[0]));

endmodule
