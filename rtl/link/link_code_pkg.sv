// 8b/10b code, CRC-8 and Gray helpers for the link lanes
`timescale 1ns/1ps
package link_code_pkg;

  // Codes are written abcdei fghj with a in bit 9, the bit sent first.

  function automatic logic [5:0] six_minus(input logic [4:0] x);
    case (x)
      5'd0:  return 6'b100111;  5'd1:  return 6'b011101;  5'd2:  return 6'b101101;
      5'd3:  return 6'b110001;  5'd4:  return 6'b110101;  5'd5:  return 6'b101001;
      5'd6:  return 6'b011001;  5'd7:  return 6'b111000;  5'd8:  return 6'b111001;
      5'd9:  return 6'b100101;  5'd10: return 6'b010101;  5'd11: return 6'b110100;
      5'd12: return 6'b001101;  5'd13: return 6'b101100;  5'd14: return 6'b011100;
      5'd15: return 6'b010111;  5'd16: return 6'b011011;  5'd17: return 6'b100011;
      5'd18: return 6'b010011;  5'd19: return 6'b110010;  5'd20: return 6'b001011;
      5'd21: return 6'b101010;  5'd22: return 6'b011010;  5'd23: return 6'b111010;
      5'd24: return 6'b110011;  5'd25: return 6'b100110;  5'd26: return 6'b010110;
      5'd27: return 6'b110110;  5'd28: return 6'b001110;  5'd29: return 6'b101110;
      5'd30: return 6'b011110;  default: return 6'b101011;
    endcase
  endfunction

  function automatic logic [3:0] four_minus(input logic [2:0] y);
    case (y)
      3'd0: return 4'b1011;  3'd1: return 4'b1001;  3'd2: return 4'b0101;  3'd3: return 4'b1100;
      3'd4: return 4'b1101;  3'd5: return 4'b1010;  3'd6: return 4'b0110;  default: return 4'b1110;
    endcase
  endfunction

  // K28.y blocks for negative disparity after the 6b block
  function automatic logic [3:0] four_k28_minus(input logic [2:0] y);
    case (y)
      3'd0: return 4'b1011;  3'd1: return 4'b0110;  3'd2: return 4'b1010;  3'd3: return 4'b1100;
      3'd4: return 4'b1101;  3'd5: return 4'b0101;  3'd6: return 4'b1001;  default: return 4'b0111;
    endcase
  endfunction

  // 6b blocks with four ones, which toggle the running disparity
  function automatic logic six_unbalanced(input logic [4:0] x);
    case (x)
      5'd0, 5'd1, 5'd2, 5'd4, 5'd8, 5'd15, 5'd16, 5'd23,
      5'd24, 5'd27, 5'd29, 5'd30, 5'd31: return 1'b1;
      default:                           return 1'b0;
    endcase
  endfunction

  // The encoder is split at the running disparity, so that the part that
  // depends only on the byte can sit in a register stage of its own. The
  // split form is {6b block for negative disparity, 6b inverted for positive,
  // 6b toggles, 4b block after a negative 6b, 4b block after a positive 6b,
  // 4b toggles}.
  function automatic logic [16:0] encode_split(input logic k, input logic [7:0] d);
    logic [4:0] x;
    logic [2:0] y;
    logic       k28, six_toggle, four_toggle;
    logic [5:0] six;
    logic [3:0] four_minus_rd, four_plus_rd;
    x   = d[4:0];
    y   = d[7:5];
    k28 = k && x == 5'd28;

    six        = k28 ? 6'b001111 : six_minus(x);
    six_toggle = k28 || six_unbalanced(x);

    if (k28)                                                      four_minus_rd = four_k28_minus(y);
    else if (y == 3'd7 && (k || x == 5'd17 || x == 5'd18 || x == 5'd20)) four_minus_rd = 4'b0111;
    else                                                          four_minus_rd = four_minus(y);
    if (k28)                                                      four_plus_rd = four_k28_minus(y);
    else if (y == 3'd7 && (k || x == 5'd11 || x == 5'd13 || x == 5'd14)) four_plus_rd = 4'b0111;
    else                                                          four_plus_rd = four_minus(y);
    four_toggle = y == 3'd0 || y == 3'd4 || y == 3'd7;
    if (four_toggle || y == 3'd3 || k28) four_plus_rd = ~four_plus_rd;
    return {six, six_toggle || x == 5'd7, six_toggle, four_minus_rd, four_plus_rd, four_toggle};
  endfunction

  // returns {running disparity after, code}, disparity 0 negative, 1 positive
  function automatic logic [10:0] encode_finish(input logic [16:0] split, input logic rd);
    logic [5:0] six;
    logic       rd_mid;
    six    = (rd && split[10]) ? ~split[16:11] : split[16:11];
    rd_mid = rd ^ split[9];
    return {rd_mid ^ split[0], six, rd_mid ? split[4:1] : split[8:5]};
  endfunction

  function automatic logic [10:0] encode(input logic k, input logic [7:0] d, input logic rd);
    return encode_finish(encode_split(k, d), rd);
  endfunction

  // Decoding is split in the same way: a table lookup gives {k, byte}, and
  // the code is valid when the encoder produces it for that byte and either
  // running disparity.
  // 6b and 4b blocks of either disparity back to their values; any other
  // block gives a value whose re-encoding fails the check
  function automatic logic [4:0] six_value(input logic [5:0] six);
    case (six)
      6'b011000, 6'b100111: return 5'd0;
      6'b011101, 6'b100010: return 5'd1;
      6'b010010, 6'b101101: return 5'd2;
      6'b110001: return 5'd3;
      6'b001010, 6'b110101: return 5'd4;
      6'b101001: return 5'd5;
      6'b011001: return 5'd6;
      6'b000111, 6'b111000: return 5'd7;
      6'b000110, 6'b111001: return 5'd8;
      6'b100101: return 5'd9;
      6'b010101: return 5'd10;
      6'b110100: return 5'd11;
      6'b001101: return 5'd12;
      6'b101100: return 5'd13;
      6'b011100: return 5'd14;
      6'b010111, 6'b101000: return 5'd15;
      6'b011011, 6'b100100: return 5'd16;
      6'b100011: return 5'd17;
      6'b010011: return 5'd18;
      6'b110010: return 5'd19;
      6'b001011: return 5'd20;
      6'b101010: return 5'd21;
      6'b011010: return 5'd22;
      6'b000101, 6'b111010: return 5'd23;
      6'b001100, 6'b110011: return 5'd24;
      6'b100110: return 5'd25;
      6'b010110: return 5'd26;
      6'b001001, 6'b110110: return 5'd27;
      6'b001110, 6'b001111, 6'b110000: return 5'd28;
      6'b010001, 6'b101110: return 5'd29;
      6'b011110, 6'b100001: return 5'd30;
      6'b010100, 6'b101011: return 5'd31;
      default: return 5'd0;
    endcase
  endfunction

  function automatic logic [2:0] four_value(input logic [3:0] four);
    case (four)
      4'b0100, 4'b1011: return 3'd0;
      4'b1001: return 3'd1;
      4'b0101: return 3'd2;
      4'b0011, 4'b1100: return 3'd3;
      4'b0010, 4'b1101: return 3'd4;
      4'b1010: return 3'd5;
      4'b0110: return 3'd6;
      4'b0001, 4'b0111, 4'b1000, 4'b1110: return 3'd7;
      default: return 3'd0;
    endcase
  endfunction

  // K28.y, with the 4b block turned to its negative-disparity form
  function automatic logic [2:0] four_k28_value(input logic [3:0] four);
    case (four)
      4'b1011: return 3'd0;
      4'b0110: return 3'd1;
      4'b1010: return 3'd2;
      4'b1100: return 3'd3;
      4'b1101: return 3'd4;
      4'b0101: return 3'd5;
      4'b1001: return 3'd6;
      default: return 3'd7;
    endcase
  endfunction

  function automatic logic [8:0] decode_lookup(input logic [9:0] code);
    logic [5:0] six;
    logic [3:0] four;
    logic [4:0] x;
    logic       k28, alternate_seven;
    six  = code[9:4];
    four = code[3:0];
    x    = six_value(six);
    k28  = six == 6'b001111 || six == 6'b110000;
    alternate_seven = four == 4'b0111 || four == 4'b1000;
    return {k28 || (alternate_seven && (x == 5'd23 || x == 5'd27 || x == 5'd29 || x == 5'd30)),
            k28 ? four_k28_value((six == 6'b001111) ? ~four : four) : four_value(four),
            x};
  endfunction

  function automatic logic decode_invalid(input logic [9:0] code, input logic [16:0] split);
    logic [10:0] minus, plus;
    minus = encode_finish(split, 1'b0);
    plus  = encode_finish(split, 1'b1);
    return minus[9:0] != code && plus[9:0] != code;
  endfunction

  // returns {invalid, k, byte}
  function automatic logic [9:0] decode(input logic [9:0] code);
    logic [8:0] looked_up;
    looked_up = decode_lookup(code);
    return {decode_invalid(code, encode_split(looked_up[8], looked_up[7:0])), looked_up};
  endfunction

  // Two-stage decode for the lanes, equal to decode() on every code. The first
  // stage is one table on the 6b block, the second checks the 4b block against
  // the set allowed by the 6b block's class and forms the byte.
  // generated by tests/link/gen_code_classes.py from the 8b/10b code table, do not edit
  // {x, six class, k28, k28 inverted, K.7 candidate} of every 6b block
  function automatic logic [11:0] six_decode(input logic [5:0] six);
    case (six)
      6'b000000: return {5'd0, 4'd0, 3'b000};
      6'b000001: return {5'd0, 4'd0, 3'b000};
      6'b000010: return {5'd0, 4'd0, 3'b000};
      6'b000011: return {5'd0, 4'd0, 3'b000};
      6'b000100: return {5'd0, 4'd0, 3'b000};
      6'b000101: return {5'd23, 4'd8, 3'b001};
      6'b000110: return {5'd8, 4'd6, 3'b000};
      6'b000111: return {5'd7, 4'd1, 3'b000};
      6'b001000: return {5'd0, 4'd0, 3'b000};
      6'b001001: return {5'd27, 4'd8, 3'b001};
      6'b001010: return {5'd4, 4'd6, 3'b000};
      6'b001011: return {5'd20, 4'd5, 3'b000};
      6'b001100: return {5'd24, 4'd6, 3'b000};
      6'b001101: return {5'd12, 4'd7, 3'b000};
      6'b001110: return {5'd28, 4'd7, 3'b000};
      6'b001111: return {5'd28, 4'd2, 3'b110};
      6'b010000: return {5'd0, 4'd0, 3'b000};
      6'b010001: return {5'd29, 4'd8, 3'b001};
      6'b010010: return {5'd2, 4'd6, 3'b000};
      6'b010011: return {5'd18, 4'd5, 3'b000};
      6'b010100: return {5'd31, 4'd6, 3'b000};
      6'b010101: return {5'd10, 4'd7, 3'b000};
      6'b010110: return {5'd26, 4'd7, 3'b000};
      6'b010111: return {5'd15, 4'd1, 3'b000};
      6'b011000: return {5'd0, 4'd6, 3'b000};
      6'b011001: return {5'd6, 4'd7, 3'b000};
      6'b011010: return {5'd22, 4'd7, 3'b000};
      6'b011011: return {5'd16, 4'd1, 3'b000};
      6'b011100: return {5'd14, 4'd9, 3'b000};
      6'b011101: return {5'd1, 4'd1, 3'b000};
      6'b011110: return {5'd30, 4'd3, 3'b001};
      6'b011111: return {5'd0, 4'd0, 3'b000};
      6'b100000: return {5'd0, 4'd0, 3'b000};
      6'b100001: return {5'd30, 4'd8, 3'b001};
      6'b100010: return {5'd1, 4'd6, 3'b000};
      6'b100011: return {5'd17, 4'd5, 3'b000};
      6'b100100: return {5'd16, 4'd6, 3'b000};
      6'b100101: return {5'd9, 4'd7, 3'b000};
      6'b100110: return {5'd25, 4'd7, 3'b000};
      6'b100111: return {5'd0, 4'd1, 3'b000};
      6'b101000: return {5'd15, 4'd6, 3'b000};
      6'b101001: return {5'd5, 4'd7, 3'b000};
      6'b101010: return {5'd21, 4'd7, 3'b000};
      6'b101011: return {5'd31, 4'd1, 3'b000};
      6'b101100: return {5'd13, 4'd9, 3'b000};
      6'b101101: return {5'd2, 4'd1, 3'b000};
      6'b101110: return {5'd29, 4'd3, 3'b001};
      6'b101111: return {5'd0, 4'd0, 3'b000};
      6'b110000: return {5'd28, 4'd4, 3'b100};
      6'b110001: return {5'd3, 4'd7, 3'b000};
      6'b110010: return {5'd19, 4'd7, 3'b000};
      6'b110011: return {5'd24, 4'd1, 3'b000};
      6'b110100: return {5'd11, 4'd9, 3'b000};
      6'b110101: return {5'd4, 4'd1, 3'b000};
      6'b110110: return {5'd27, 4'd3, 3'b001};
      6'b110111: return {5'd0, 4'd0, 3'b000};
      6'b111000: return {5'd7, 4'd6, 3'b000};
      6'b111001: return {5'd8, 4'd1, 3'b000};
      6'b111010: return {5'd23, 4'd3, 3'b001};
      6'b111011: return {5'd0, 4'd0, 3'b000};
      6'b111100: return {5'd0, 4'd0, 3'b000};
      6'b111101: return {5'd0, 4'd0, 3'b000};
      6'b111110: return {5'd0, 4'd0, 3'b000};
      6'b111111: return {5'd0, 4'd0, 3'b000};
    endcase
  endfunction

  // 4b blocks that complete a valid code, by six class
  function automatic logic [15:0] class_fours(input logic [3:0] six_class);
    case (six_class)
      4'd1: return 16'b0000011001111110;
      4'd2: return 16'b0000011101111100;
      4'd3: return 16'b0000011101111110;
      4'd4: return 16'b0011111011100000;
      4'd5: return 16'b0011111011111110;
      4'd6: return 16'b0111111001100000;
      4'd7: return 16'b0111111001111110;
      4'd8: return 16'b0111111011100000;
      4'd9: return 16'b0111111101111100;
      default: return 16'b0;
    endcase
  endfunction
  // end of generated code

  // returns {x, six class, k28, k28 inverted, K.7 candidate, 4b block}
  function automatic logic [15:0] decode_front(input logic [9:0] code);
    return {six_decode(code[9:4]), code[3:0]};
  endfunction

  // returns {invalid, k, byte} like decode()
  function automatic logic [9:0] decode_back(input logic [15:0] front);
    logic [4:0]  x;
    logic [3:0]  six_class_value, four;
    logic        k28, k28_inverted, seven_candidate;
    logic [15:0] fours;
    {x, six_class_value, k28, k28_inverted, seven_candidate, four} = front;
    fours = class_fours(six_class_value);
    return {!fours[four],
            k28 || (seven_candidate && (four == 4'b0111 || four == 4'b1000)),
            k28 ? four_k28_value(k28_inverted ? ~four : four) : four_value(four),
            x};
  endfunction

  // CRC-8, polynomial 0x07, initial value 0, no reflection
  function automatic logic [7:0] crc8_byte(input logic [7:0] crc, input logic [7:0] d);
    logic [7:0] c;
    c = crc ^ d;
    for (int i = 0; i < 8; i++) c = c[7] ? {c[6:0], 1'b0} ^ 8'h07 : {c[6:0], 1'b0};
    return c;
  endfunction

  function automatic logic [7:0] to_gray(input logic [7:0] b);
    return b ^ (b >> 1);
  endfunction

  // every bit the XOR of the Gray bits at and above it, formed as a tree
  // rather than a chain; a narrower count is passed zero-extended
  function automatic logic [15:0] from_gray(input logic [15:0] g);
    logic [15:0] b;
    for (int i = 0; i < 16; i++) b[i] = ^(g >> i);
    return b;
  endfunction

endpackage
