// SRAM controller bench: random copier writes and read-window fetches against
// the pipelined SRAM model, each fetched word compared with the memory as it
// stood when the read command left the pins
`timescale 1ns/1ps

module tb_sram;

  logic clk = 1'b0, rst = 1'b1;
  always #5 clk = !clk;

  int errors = 0, fetches = 0, writes = 0, checks = 0;

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      if (errors <= 20) $display("MISMATCH at %0.1f ns: %s", $realtime, message);
    end
  endtask

  logic        write_valid = 1'b0, write_ready;
  logic [19:0] write_address = '0, read_address = '0, read_word_address;
  logic [35:0] write_data = '0, read_word;
  logic        read_word_valid;

  logic        sram_ce_n, sram_we_n, sram_oe_n, sram_adv_n, sram_dq_drive;
  logic [19:0] sram_addr;
  logic [35:0] sram_dq_out, bus;
  logic [3:0]  sram_bw_n;
  int          model_errors;

  sram_ctrl controller (
    .clk, .rst, .write_valid, .write_ready, .write_address, .write_data,
    .read_address, .read_word, .read_word_address, .read_word_valid,
    .sram_addr, .sram_dq_out, .sram_dq_drive, .sram_dq_in(bus),
    .sram_bw_n, .sram_ce_n, .sram_we_n, .sram_oe_n, .sram_adv_n);

  sram_board board (
    .clk, .sram_addr, .sram_ce_n, .sram_we_n, .sram_oe_n, .sram_adv_n, .sram_bw_n,
    .sram_dq_out, .sram_dq_drive, .sram_dq_in(bus), .errors(model_errors));

  // reference memory, updated when a write is accepted, and the word each
  // read command should return
  logic [35:0] reference [logic [19:0]];
  logic [35:0] expected [$];
  logic [19:0] expected_address [$];

  function automatic logic [35:0] stored(logic [19:0] address);
    return reference.exists(address) ? reference[address] : 36'h0;
  endfunction

  always @(posedge clk) begin
    if (!rst && write_valid && write_ready) begin
      reference[write_address] = write_data;
      writes++;
    end
    if (!sram_ce_n && !sram_adv_n && sram_we_n) begin
      expected.push_back(stored(sram_addr));
      expected_address.push_back(sram_addr);
    end
  end

  // A fetch ends when the word is loaded into the read window.
  always @(posedge clk) begin
    if (controller.read_pipe[controller.CAPTURE_CYCLE + 1]) begin
      #1;
      fetches++;
      if (expected.size() == 0) check(0, "fetch without a read command at the pins");
      else begin
        logic [35:0] want;
        logic [19:0] want_address;
        want = expected.pop_front();
        want_address = expected_address.pop_front();
        check(read_word_address === want_address && read_word === want,
              $sformatf("fetch of %05x gave %09x for %05x, expected %09x", want_address, read_word,
                        read_word_address, want));
      end
    end
  end

  // traffic
  task automatic traffic(input int cycles, input int percent, input int span);
    for (int c = 0; c < cycles; c++) begin
      @(posedge clk) #1;
      write_valid = ($urandom_range(99) < percent);
      write_address = 20'($urandom_range(span - 1));
      write_data = {$urandom(), $urandom()};
      if ($urandom_range(9) == 0) read_address = 20'($urandom_range(span - 1));
    end
  endtask

  initial begin
    #23 rst = 1'b0;
    traffic(2000, 30, 16);
    traffic(2000, 70, 64);
    traffic(2000, 95, 8);
    traffic(2000, 0, 1 << 20);
    traffic(4000, 50, 1 << 20);
    @(posedge clk) #1;
    write_valid = 1'b0;

    // read window over the top of the SRAM
    read_address = 20'hFFFFF;
    repeat (10) @(posedge clk);
    #1;
    check(read_word_valid && read_word_address == 20'hFFFFF && read_word === stored(20'hFFFFF),
          "read window at the last address");

    // a read window starved by writes every cycle must not fetch
    read_address = 20'h00123;
    write_valid = 1'b1;
    repeat (50) @(posedge clk);
    #1;
    check(!(read_word_valid && read_word_address == 20'h00123), "a fetch took a cycle from a copy");
    write_valid = 1'b0;
    repeat (10) @(posedge clk);
    #1;
    check(read_word_valid && read_word_address == 20'h00123, "fetch after the copy ended");

    check(model_errors == 0, $sformatf("%0d SRAM protocol errors", model_errors));
    check(fetches > 500 && writes > 5000, $sformatf("only %0d fetches and %0d writes", fetches, writes));
    if (errors == 0) $display("tb_sram: PASS, %0d fetches checked, %0d writes", fetches, writes);
    else             $display("tb_sram: FAIL, %0d of %0d checks failed", errors, checks);
    $finish;
  end

endmodule
