// 8b/10b encoder and decoder against the full code table
`timescale 1ns/1ps
module tb_link_code;
  import link_code_pkg::*;

  int errors = 0;
  int checked = 0;
  bit in_table [1024];

  task automatic fail(input string what);
    errors++;
    if (errors <= 20) $display("FAIL %s", what);
  endtask

  initial begin
    string path;
    int fd, k, value, code_minus, rd_minus, code_plus, rd_plus, fields;
    string line;
    logic [10:0] enc;
    logic [9:0]  dec;

    if (!$value$plusargs("table=%s", path)) path = "tests/cases/link_8b10b_table.txt";
    fd = $fopen(path, "r");
    if (fd == 0) $fatal(1, "cannot open %s", path);

    // table entries, both disparities
    while ($fgets(line, fd) != 0) begin
      if (line.len() == 0 || line.getc(0) == "#") continue;
      fields = $sscanf(line, "%d %h %h %d %h %d", k, value, code_minus, rd_minus, code_plus, rd_plus);
      if (fields != 6) $fatal(1, "unparsed table line: %s", line);
      checked++;
      in_table[code_minus] = 1;
      in_table[code_plus] = 1;

      enc = encode(k[0], value[7:0], 1'b0);
      if (enc != {rd_minus[0], code_minus[9:0]})
        fail($sformatf("encode K=%0d %02x rd- gave %03x/%0d, table %03x/%0d", k, value, enc[9:0], enc[10], code_minus, rd_minus));
      enc = encode(k[0], value[7:0], 1'b1);
      if (enc != {rd_plus[0], code_plus[9:0]})
        fail($sformatf("encode K=%0d %02x rd+ gave %03x/%0d, table %03x/%0d", k, value, enc[9:0], enc[10], code_plus, rd_plus));

      dec = decode(code_minus[9:0]);
      if (dec != {1'b0, k[0], value[7:0]})
        fail($sformatf("decode %03x gave %03x, table K=%0d %02x", code_minus, dec, k, value));
      dec = decode(code_plus[9:0]);
      if (dec != {1'b0, k[0], value[7:0]})
        fail($sformatf("decode %03x gave %03x, table K=%0d %02x", code_plus, dec, k, value));
    end
    $fclose(fd);
    if (checked != 268) fail($sformatf("table has %0d entries, expected 268", checked));

    // every other 10-bit value is flagged, and the lanes' two-stage decode
    // agrees with decode() on all of them
    for (int c = 0; c < 1024; c++) begin
      dec = decode(10'(c));
      if (dec[9] == in_table[c])
        fail($sformatf("code %03x flagged invalid=%0d, in table=%0d", c, dec[9], in_table[c]));
      if (decode_back(decode_front(10'(c))) != dec)
        fail($sformatf("two-stage decode of %03x gave %03x, decode %03x", c, decode_back(decode_front(10'(c))), dec));
    end

    // a long encoded stream decodes back and keeps its disparity bounded
    begin
      logic rd;
      int balance;
      rd = 1'b0;
      balance = 0;
      for (int n = 0; n < 20000; n++) begin
        logic [7:0] byte_value;
        byte_value = 8'($urandom);
        enc = encode(1'b0, byte_value, rd);
        for (int b = 0; b < 10; b++) balance += enc[b] ? 1 : -1;
        if (balance > 2 || balance < -2) fail($sformatf("running disparity %0d after symbol %0d", balance, n));
        dec = decode(enc[9:0]);
        if (dec != {2'b00, byte_value}) fail($sformatf("stream decode %03x gave %03x", enc[9:0], dec));
        rd = enc[10];
      end
    end

    $display("code table: %0d entries, 1024 codes, %0d errors", checked, errors);
    if (errors != 0) $fatal(1, "8b/10b code test failed");
    $display("PASS tb_link_code");
    $finish;
  end
endmodule
