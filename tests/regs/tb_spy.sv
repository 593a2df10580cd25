// Spy copier bench: records in a pre-buffer model are copied through the SRAM
// controller into the pipelined SRAM model and compared word by word
`timescale 1ns/1ps

module tb_spy;

  logic clk = 1'b0, rst = 1'b1;
  always #5 clk = !clk;

  int errors = 0, checks = 0;

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      if (errors <= 20) $display("MISMATCH at %0.1f ns: %s", $realtime, message);
    end
  endtask

  // pre-buffer: 16 slots of 32 rows, data two cycles after the address
  logic [287:0] prebuffer [512];
  logic [8:0]   row_address, row_address_q;
  logic [287:0] row_data;

  initial for (int r = 0; r < 512; r++) prebuffer[r] = '0;

  always @(posedge clk) begin
    row_address_q <= row_address;
    row_data      <= prebuffer[row_address_q];
  end

  logic        accept = 1'b0, accept_cut = 1'b0, freeze = 1'b0;
  logic [3:0]  accept_buffer_slot = '0;
  logic [7:0]  accept_event_slot = '0, slot_count = 8'd20;
  logic        write_valid, write_ready;
  logic [19:0] write_address, read_address = '0, read_word_address;
  logic [35:0] write_data, read_word;
  logic        read_word_valid;
  logic [11:0] spy_pointer;
  logic [31:0] spy_wraps;
  logic        refused_accept, copy_mismatch;

  spy_copier copier (
    .clk, .rst, .accept, .accept_buffer_slot, .accept_cut, .accept_event_slot, .slot_count, .freeze,
    .row_address, .row_data, .write_valid, .write_ready, .write_address, .write_data,
    .spy_pointer, .spy_wraps, .refused_accept, .copy_mismatch);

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

  // the read window wanders, so that fetches take cycles from the copies
  always @(posedge clk) if ($urandom_range(15) == 0) read_address <= 20'($urandom);

  int refused = 0, mismatches = 0;
  always @(posedge clk) begin
    if (refused_accept) refused++;
    if (copy_mismatch) mismatches++;
  end

  // records in the format of the interface document
  logic [35:0] record [16][256];
  int          record_words [16];

  task automatic make_record(input int slot, input int event_number, input int hits, input int seeds);
    int words, position;
    logic [23:0] hit;
    logic [47:0] seed;
    logic [1151:0] hit_bits;
    logic [1583:0] seed_bits;
    words = 6 + (2 * hits + 2) / 3 + (4 * seeds + 2) / 3;
    for (int w = 0; w < 256; w++) record[slot][w] = '0;
    record[slot][0] = {4'hA, 16'(event_number), 8'(hits), 6'(seeds), 2'b01};
    record[slot][1] = 36'($urandom);
    record[slot][2] = {4'd0, $urandom()};
    record[slot][3] = {4'd0, $urandom()};
    record[slot][4] = {4'd0, $urandom()};
    hit_bits = '0;
    for (int h = 0; h < hits; h++) hit_bits[1151 - 24 * h -: 24] = 24'($urandom);
    position = 5;
    for (int w = 0; w < (2 * hits + 2) / 3; w++) record[slot][position++] = hit_bits[1151 - 36 * w -: 36];
    seed_bits = '0;
    for (int k = 0; k < seeds; k++) seed_bits[1583 - 48 * k -: 48] = {$urandom(), 16'($urandom)};
    for (int w = 0; w < (4 * seeds + 2) / 3; w++) record[slot][position++] = seed_bits[1583 - 36 * w -: 36];
    record[slot][position] = {4'hE, 16'(event_number), 16'(words)};
    record_words[slot] = words;
    for (int row = 0; row < 32; row++)
      for (int column = 0; column < 8; column++)
        prebuffer[32 * slot + row][36 * column +: 36] = (8 * row + column < 256) ? record[slot][8 * row + column] : '0;
  endtask

  task automatic send_accept(input int slot, input int age, input bit cut = 1'b0);
    @(posedge clk) #1;
    accept = 1'b1;
    accept_cut = cut;
    accept_buffer_slot = 4'(slot);
    accept_event_slot = slot_count - 8'(age);
    @(posedge clk) #1;
    accept = 1'b0;
    accept_cut = 1'b0;
  endtask

  task automatic wait_idle;
    repeat (4000) begin
      @(posedge clk);
      if (copier.state == 0 && copier.queue_empty && !write_valid) break;
    end
    repeat (10) @(posedge clk);
    #1;
  endtask

  function automatic logic [35:0] sram_word(logic [19:0] address);
    return board.memory.memory.exists(address) ? board.memory.memory[address] : 36'h0;
  endfunction

  task automatic check_record(input int number, input int slot);
    int bad = 0;
    for (int w = 0; w < record_words[slot]; w++)
      if (sram_word({12'(number), 8'(w)}) !== record[slot][w]) bad++;
    check(bad == 0, $sformatf("record %0d (slot %0d, %0d words): %0d words differ", number, slot, record_words[slot], bad));
  endtask

  initial begin
    int pointer;
    #23 rst = 1'b0;
    for (int slot = 0; slot < 16; slot++)
      make_record(slot, 1000 + slot, (slot * 37) % 193, (slot * 11) % 33);
    make_record(15, 2015, 192, 32);

    // five copies one after the other, two of them of the same event
    send_accept(3, 2);
    send_accept(7, 5);
    send_accept(15, 1);
    send_accept(0, 12);
    send_accept(15, 1);
    wait_idle();
    check(spy_pointer == 12'd5, $sformatf("spy pointer %0d after five copies", spy_pointer));
    check_record(0, 3);
    check_record(1, 7);
    check_record(2, 15);
    check_record(3, 0);
    check_record(4, 15);
    check(refused == 0 && mismatches == 0, $sformatf("%0d refused, %0d mismatches in plain copies", refused, mismatches));

    // ten accepts in ten cycles: one copies, eight queue, one is refused
    for (int k = 0; k < 10; k++) begin
      @(posedge clk) #1;
      accept = 1'b1;
      accept_buffer_slot = 4'(15);
      accept_event_slot = slot_count;
    end
    @(posedge clk) #1;
    accept = 1'b0;
    wait_idle();
    check(refused == 1, $sformatf("%0d refused with the queue full, expected 1", refused));
    check(spy_pointer == 12'd14, $sformatf("spy pointer %0d after nine more copies", spy_pointer));
    for (int n = 5; n < 14; n++) check_record(n, 15);

    // an accept whose copy could not end before the slot is reused
    send_accept(4, 14);
    wait_idle();
    check(refused == 2 && spy_pointer == 12'd14, "an accept 14 slots after its event was not refused");
    send_accept(4, 13);
    wait_idle();
    check(refused == 2 && spy_pointer == 12'd15, "an accept 13 slots after its event was refused");
    check_record(14, 4);

    // accepts of slots cut short, alone and queued between two copies
    send_accept(5, 2, 1'b1);
    wait_idle();
    check(refused == 3 && spy_pointer == 12'd15, "an accept of a cut slot was not refused");
    send_accept(6, 3);
    send_accept(6, 2, 1'b1);
    send_accept(7, 1);
    wait_idle();
    check(refused == 4 && spy_pointer == 12'd17,
          $sformatf("cut slot between two copies: %0d refused, spy pointer %0d", refused, spy_pointer));
    check_record(15, 6);
    check_record(16, 7);

    // freeze: refused while frozen, queued entries wait
    send_accept(5, 0);
    send_accept(6, 0);
    freeze = 1'b1;
    repeat (3) @(posedge clk);
    send_accept(8, 0);
    repeat (400) @(posedge clk);
    #1;
    check(refused == 5, $sformatf("%0d refused after an accept during freeze, expected 5", refused));
    pointer = spy_pointer;
    check(pointer == 18, $sformatf("spy pointer %0d during freeze, expected 18 (the running copy ends)", pointer));
    freeze = 1'b0;
    repeat (3) @(posedge clk);
    wait_idle();
    check(spy_pointer == 12'd19, $sformatf("spy pointer %0d after the freeze", spy_pointer));
    check_record(17, 5);
    check_record(18, 6);

    // the event changes in the pre-buffer during a copy
    fork
      send_accept(9, 0);
      begin
        repeat (30) @(posedge clk);
        #1;
        make_record(9, 3009, (9 * 37) % 193, (9 * 11) % 33);
      end
    join
    wait_idle();
    check(mismatches == 1, $sformatf("%0d copy mismatches after a changed event, expected 1", mismatches));

    // wrap of the record number with the shortest records
    make_record(10, 4010, 0, 0);
    while (spy_pointer != 12'd0) begin
      send_accept(10, 0);
      wait_idle();
    end
    check(spy_wraps == 32'd1, $sformatf("wrap count %0d after 4096 records", spy_wraps));
    check_record(4095, 10);

    check(model_errors == 0, $sformatf("%0d SRAM protocol errors", model_errors));
    if (errors == 0) $display("tb_spy: PASS, %0d checks", checks);
    else             $display("tb_spy: FAIL, %0d of %0d checks failed", errors, checks);
    $finish;
  end

endmodule
