// CRC-8 check value and residue
`timescale 1ns/1ps
module tb_link_crc;
  import link_code_pkg::*;

  int errors = 0;

  initial begin
    string text;
    logic [7:0] crc;
    logic [7:0] frame [25];
    int unsigned check;

    if (!$value$plusargs("check=%h", check)) check = 'hF4;

    // check value of the ASCII string 123456789
    text = "123456789";
    crc = 8'h00;
    for (int i = 0; i < text.len(); i++) crc = crc8_byte(crc, text.getc(i));
    $display("crc8(\"123456789\") = %02x, expected %02x", crc, check[7:0]);
    if (crc != check[7:0]) errors++;

    // a frame followed by its CRC leaves zero, and any single bit flip is seen
    for (int n = 0; n < 200; n++) begin
      crc = 8'h00;
      for (int i = 0; i < 25; i++) begin
        frame[i] = 8'($urandom);
        crc = crc8_byte(crc, frame[i]);
      end
      if (crc8_byte(crc, crc) != 8'h00) errors++;
      for (int bit_index = 0; bit_index < 200; bit_index++) begin
        logic [7:0] other;
        other = 8'h00;
        for (int i = 0; i < 25; i++)
          other = crc8_byte(other, frame[i] ^ ((i == bit_index / 8) ? 8'(1 << (bit_index % 8)) : 8'h00));
        if (other == crc) errors++;
      end
    end

    if (errors != 0) $fatal(1, "CRC-8 test failed with %0d errors", errors);
    $display("PASS tb_link_crc");
    $finish;
  end
endmodule
