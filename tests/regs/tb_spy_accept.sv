// Spy accepts across bursts of syncs and machine resets, from the slot timer to the copier
`timescale 1ps / 1ps

module tb_spy_accept;

  localparam int MACHINE_PS = 25000;
  localparam int CORE_PS = 12500;
  localparam int SRAM_PS = 10000;
  localparam int CLOCK_TO_OUT_PS = 100;
  localparam int MAX_SLOTS = 2048;
  localparam int MAX_ACCEPTS = 64;
  localparam int START_LIMIT = 13;

  // A planted fault of the bench, "shift", expects every copy one pre-buffer
  // slot further on, and the bench must fail with it.
  string planted;
  initial if (!$value$plusargs("planted=%s", planted)) planted = "";

  logic clk_machine = 1'b1, clk_sram = 1'b0;
  always #(MACHINE_PS / 2) clk_machine = !clk_machine;
  initial begin #1300; forever #(SRAM_PS / 2) clk_sram = !clk_sram; end

  int errors = 0, checks = 0, reported = 0;

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      reported++;
      if (reported <= 40) $display("MISMATCH %s", message);
    end
  endtask

  // A wrong pre-buffer slot in the timer repeats in every slot that follows,
  // so only the first few are shown.
  int timer_errors = 0;

  task automatic check_timer(input bit condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      timer_errors++;
      if (timer_errors <= 4) $display("MISMATCH %s", message);
    end
  endtask

  // ---------------------------------------------------------------- devices

  logic         rst_machine = 1'b1, rst_tag = 1'b1, rst_sram = 1'b1, sync_in = 1'b0, accept_in = 1'b0;
  logic         m_slot_start, m_slot_reload;
  logic [15:0]  m_slot_event;
  logic [2:0]   m_slot_phase;
  logic [6:0]   m_slot_tag;
  logic [3:0]   m_slot_buffer;
  logic [3:0]   accept_delay = 4'd4;
  logic         accept, accept_cut;
  logic [3:0]   accept_buffer_slot;
  logic [7:0]   accept_event_slot, slot_count;
  logic [8:0]   row_address, row_address_q;
  logic [287:0] row_data;
  logic         write_valid, write_ready = 1'b1;
  logic [19:0]  write_address;
  logic [35:0]  write_data;
  logic [11:0]  spy_pointer;
  logic [31:0]  spy_wraps;
  logic         refused_accept, copy_mismatch;

  slot_timer timer (
    .clk_machine, .rst_machine, .rst_tag, .sync_in,
    .m_slot_start, .m_slot_event, .m_slot_phase, .m_slot_tag, .m_slot_reload, .m_slot_buffer);

  spy_accept accept_front (
    .clk_machine, .rst_machine, .accept_in, .m_slot_tag(m_slot_tag[3:0]), .m_slot_buffer,
    .clk_sram, .rst_sram, .accept_delay,
    .accept, .accept_buffer_slot, .accept_cut, .accept_event_slot, .slot_count);

  spy_copier copier (
    .clk(clk_sram), .rst(rst_sram),
    .accept, .accept_buffer_slot, .accept_cut, .accept_event_slot, .slot_count, .freeze(1'b0),
    .row_address, .row_data, .write_valid, .write_ready, .write_address, .write_data,
    .spy_pointer, .spy_wraps, .refused_accept, .copy_mismatch);

  // The SRAM takes a word in three cycles of four on average, which makes a
  // copy of a dense record last close to the 246 cycles that the controller
  // allows.
  always @(posedge clk_sram) write_ready <= #(CLOCK_TO_OUT_PS) ($urandom_range(3) != 0);

  // ---------------------------------------------------------------- slots

  // Every slot start, found by its tag step. A slot is full when the next
  // starts 24 or more machine cycles after it, cycles in a machine reset
  // included.
  int          slots = 0;
  longint      start_time [MAX_SLOTS];
  longint      start_cycle [MAX_SLOTS];
  logic [6:0]  start_tag [MAX_SLOTS];
  logic [15:0] start_event [MAX_SLOTS];
  logic [3:0]  start_buffer [MAX_SLOTS];   // m_slot_buffer as the timer gives it
  logic [3:0]  model_buffer [MAX_SLOTS];   // the count of full slots
  bit          reset_inside [MAX_SLOTS];
  longint      machine_cycle = 0;

  int          accepts = 0;
  int          accept_slot [MAX_ACCEPTS];
  int          accept_delay_used [MAX_ACCEPTS];
  longint      accept_time [MAX_ACCEPTS];
  int          refusals_before [MAX_ACCEPTS], copies_before [MAX_ACCEPTS], mismatches_before [MAX_ACCEPTS];
  int          refusals = 0, mismatches = 0;

  // Records of the pre-buffer stand-in, drawn at each slot start. The events
  // are dense, so a record has 131 to 140 words.
  int           record_hits [MAX_SLOTS], record_seeds [MAX_SLOTS], record_length [MAX_SLOTS];
  bit           record_written [MAX_SLOTS];

  function automatic int hit_words(input int n);
    return (2 * record_hits[n] + 2) / 3;
  endfunction

  function automatic bit slot_full(input int n);
    return n + 1 < slots && start_cycle[n + 1] - start_cycle[n] >= 24;
  endfunction

  always @(posedge clk_machine) begin
    bit sampled_accept, sampled_reset;
    sampled_accept = accept_in;
    sampled_reset = rst_machine;
    machine_cycle++;
    #1;
    if (slots > 0 && sampled_reset) reset_inside[slots - 1] = 1;
    if (slots == 0 ? m_slot_start : m_slot_tag != start_tag[slots - 1]) begin
      start_time[slots] = $time - 1;
      start_cycle[slots] = machine_cycle;
      start_tag[slots] = m_slot_tag;
      start_event[slots] = m_slot_event;
      start_buffer[slots] = m_slot_buffer;
      reset_inside[slots] = 0;
      record_written[slots] = 0;
      record_hits[slots] = $urandom_range(136, 120);
      record_seeds[slots] = $urandom_range(32, 24);
      record_length[slots] = 6 + hit_words(slots) + (4 * record_seeds[slots] + 2) / 3;
      if (slots == 0) model_buffer[0] = m_slot_buffer;
      else model_buffer[slots] = model_buffer[slots - 1] + 4'(start_cycle[slots] - start_cycle[slots - 1] >= 24);
      check_timer(m_slot_buffer === model_buffer[slots],
            $sformatf("slot %0d (tag %0d): m_slot_buffer %0d, %0d full slots since the first give %0d",
                      slots, m_slot_tag, m_slot_buffer, 4'(model_buffer[slots] - model_buffer[0]), model_buffer[slots]));
      slots++;
    end else if (slots > 0 && m_slot_buffer !== start_buffer[slots - 1]) begin
      check_timer(0, $sformatf("m_slot_buffer changes from %0d to %0d inside slot %0d", start_buffer[slots - 1],
                         m_slot_buffer, slots - 1));
      start_buffer[slots - 1] = m_slot_buffer;
    end
    if (sampled_accept) begin
      accept_slot[accepts] = slots - 1;
      accept_delay_used[accepts] = int'(accept_delay);
      accept_time[accepts] = $time - 1;
      refusals_before[accepts] = refusals;
      copies_before[accepts] = int'(spy_pointer);
      mismatches_before[accepts] = mismatches;
      accepts++;
    end
  end

  // ---------------------------------------------------------------- pre-buffer stand-in

  // Each full slot without a machine reset writes its record into the
  // pre-buffer slot that the timer gave it. The hits go in from core cycle
  // 65, four words a cycle, and the header, seeds and trailer one word a
  // cycle from core cycle 153, so that a record is whole by core cycle 201,
  // nine core cycles into the fourth slot after its own. Every word but the
  // header and trailer carries its pre-buffer slot, slot number, row and
  // column.
  logic [287:0] prebuffer [512];

  initial for (int r = 0; r < 512; r++) prebuffer[r] = '0;

  function automatic logic [35:0] record_word(input int n, input logic [3:0] buffer, input int w);
    if (w == 0) return {4'hA, start_event[n], 8'(record_hits[n]), 6'(record_seeds[n]), 2'b01};
    if (w == record_length[n] - 1) return {4'hE, start_event[n], 8'd0, 8'(record_length[n])};
    return {buffer, 20'(n), 5'(w / 8), 3'(w % 8), 4'hC};
  endfunction

  function automatic int word_cycle(input int n, input int w);
    if (w >= 5 && w < 5 + hit_words(n)) return 65 + (w - 5) / 4;
    if (w < 5) return 153 + w;
    return 153 + w - hit_words(n);
  endfunction

  // The writes fall on core cycles, between SRAM clock edges. A slot still
  // running at its core cycle 65 is full.
  initial forever begin
    #(CORE_PS);
    for (int n = slots - 1; n >= 0 && start_time[n] + 260 * CORE_PS > $time; n--) begin
      int cycle;
      if (($time - start_time[n]) % CORE_PS != 0) continue;
      cycle = int'(($time - start_time[n]) / CORE_PS);
      if (cycle == 65)
        record_written[n] = !reset_inside[n] && (n + 1 >= slots || start_cycle[n + 1] - start_cycle[n] >= 24);
      if (record_written[n])
        for (int w = 0; w < record_length[n]; w++)
          if (word_cycle(n, w) == cycle)
            prebuffer[{start_buffer[n], 5'(w / 8)}][36 * (w % 8) +: 36] = record_word(n, start_buffer[n], w);
    end
  end

  always @(posedge clk_sram) begin
    row_address_q <= row_address;
    row_data      <= prebuffer[row_address_q];
  end

  // ---------------------------------------------------------------- copies

  logic [35:0] sram_word [logic [19:0]];
  int          copy_slot [MAX_ACCEPTS];
  bit          copy_slot_steady [MAX_ACCEPTS];

  initial for (int p = 0; p < MAX_ACCEPTS; p++) copy_slot[p] = -1;

  always @(posedge clk_sram) begin
    if (refused_accept) refusals++;
    if (copy_mismatch) mismatches++;
    if (write_valid && write_ready) begin
      int p;
      p = int'(write_address[19:8]);
      sram_word[write_address] = write_data;
      if (p < MAX_ACCEPTS) begin
        if (copy_slot[p] < 0) begin
          copy_slot[p] = int'(row_address[8:5]);
          copy_slot_steady[p] = 1;
        end else if (copy_slot[p] != int'(row_address[8:5])) copy_slot_steady[p] = 0;
      end
    end
  end

  // ---------------------------------------------------------------- scenarios

  // Each scenario starts at a slot start (slot K, start edge S) and ends with
  // one accept under accept delay SC_DELAY.
  //   ISSUE   accept on the edge that starts slot K, then SC_LENGTH syncs
  //           from machine cycle SC_FIRST of slot K
  //   BURST   SC_LENGTH syncs from machine cycle SC_FIRST, accept on the
  //           start of the SC_AFTER-th slot after the burst's last (0 is
  //           the edge of the last sync)
  //   INSIDE  SC_LENGTH syncs from machine cycle SC_FIRST, accept on the
  //           edge of sync number SC_AFTER
  //   RESET   machine reset for SC_LENGTH cycles from machine cycle
  //           SC_FIRST, accept on the start of the SC_AFTER-th slot after
  //           the restart
  //   PLAIN   accept at machine cycle SC_FIRST of slot K (24 is the start
  //           of the next slot)
  typedef enum int {ISSUE, BURST, INSIDE, RESET, PLAIN} kind_t;
  localparam int SCENARIOS = 32;
  localparam kind_t SC_KIND [SCENARIOS] = '{
    ISSUE, ISSUE, ISSUE, ISSUE, ISSUE, ISSUE, ISSUE, ISSUE,
    BURST, BURST, BURST, BURST, BURST, BURST, BURST, BURST, BURST,
    INSIDE, INSIDE, INSIDE,
    RESET, RESET, RESET, RESET,
    PLAIN, PLAIN, PLAIN, ISSUE, ISSUE, ISSUE, ISSUE, ISSUE};
  localparam int SC_DELAY  [SCENARIOS] = '{4, 4, 4, 4, 4, 4, 4, 6,   3, 7, 1, 1, 2, 5, 4, 4, 12,   5, 6, 0,   3, 4, 2, 9,   0, 12, 4, 5, 5, 7, 8, 4};
  localparam int SC_LENGTH [SCENARIOS] = '{12, 12, 12, 12, 12, 16, 28, 10,   6, 6, 6, 6, 2, 1, 6, 12, 3,   10, 10, 10,   30, 30, 5, 5,   0, 0, 0, 11, 11, 9, 8, 28};
  localparam int SC_FIRST  [SCENARIOS] = '{1, 2, 3, 4, 5, 3, 2, 2,   5, 5, 5, 5, 22, 24, 5, 2, 10,   3, 3, 3,   5, 5, 8, 8,   7, 24, 13, 4, 1, 3, 5, 5};
  localparam int SC_AFTER  [SCENARIOS] = '{0, 0, 0, 0, 0, 0, 0, 0,   1, 1, 0, 1, 0, 4, 6, 4, 13,   4, 4, 6,   2, 4, 1, 5,   0, 0, 0, 0, 0, 0, 0, 0};

  function automatic string kind_name(input kind_t kind);
    case (kind)
      ISSUE:   return "ISSUE";
      BURST:   return "BURST";
      INSIDE:  return "INSIDE";
      RESET:   return "RESET";
      default: return "PLAIN";
    endcase
  endfunction

  task automatic drive_accept;
    accept_in <= #(CLOCK_TO_OUT_PS) 1'b1;
    @(posedge clk_machine);
    accept_in <= #(CLOCK_TO_OUT_PS) 1'b0;
  endtask

  task automatic drive_syncs(input int count);
    for (int s = 0; s < count; s++) begin
      sync_in <= #(CLOCK_TO_OUT_PS) 1'b1;
      @(posedge clk_machine);
    end
    sync_in <= #(CLOCK_TO_OUT_PS) 1'b0;
  endtask

  // From the slot start edge of the current slot, go to the edge before
  // machine cycle `cycle` of that slot.
  task automatic to_cycle(input int cycle);
    repeat (cycle - 1) @(posedge clk_machine);
  endtask

  int scenarios_done = 0;

  initial begin : stimulus
    repeat (10) @(posedge clk_machine);
    rst_tag <= #(CLOCK_TO_OUT_PS) 1'b0;
    rst_machine <= #(CLOCK_TO_OUT_PS) 1'b0;
    repeat (3) @(posedge clk_sram);
    rst_sram <= #(CLOCK_TO_OUT_PS) 1'b0;
    wait (slots == 20);
    for (int k = 0; k < SCENARIOS; k++) begin
      int seen, b, c, j;
      b = SC_LENGTH[k];
      c = SC_FIRST[k];
      j = SC_AFTER[k];
      accept_delay = 4'(SC_DELAY[k]);
      seen = slots;
      wait (slots == seen + 1);
      case (SC_KIND[k])
        ISSUE: begin
          // the accept goes on the start of the next slot, which then becomes slot K
          to_cycle(24);
          drive_accept();
          to_cycle(c);
          drive_syncs(b);
        end
        BURST, INSIDE: begin
          fork
            begin
              to_cycle(c);
              drive_syncs(b);
            end
            begin
              to_cycle(SC_KIND[k] == BURST ? c + b - 1 + 24 * j : c + j);
              drive_accept();
            end
          join
        end
        RESET: begin
          int restart;
          to_cycle(c);
          rst_machine <= #(CLOCK_TO_OUT_PS) 1'b1;
          repeat (b) @(posedge clk_machine);
          rst_machine <= #(CLOCK_TO_OUT_PS) 1'b0;
          restart = slots;
          wait (slots == restart + 1);
          to_cycle(24 * j);
          drive_accept();
        end
        PLAIN: begin
          to_cycle(c);
          drive_accept();
        end
      endcase
      $display("scenario %0d: %s, delay %0d, length %0d, cycle %0d, after %0d: accept %0d in slot %0d",
               k, kind_name(SC_KIND[k]), SC_DELAY[k], b, c, j, accepts - 1, accept_slot[accepts - 1]);
      repeat (24 * 9) @(posedge clk_machine);
      scenarios_done++;
    end
  end

  // ---------------------------------------------------------------- checks

  int refused_expected = 0, copies_checked = 0, records_checked = 0, aliased = 0, cut_named = 0;

  task automatic check_accept(input int i, input int copy, input int refusals_seen, input int copies_seen,
                              input int mismatches_seen);
    int         s, d, e, o;
    bit         cut, whole;
    logic [3:0] expected;
    string      name;
    s = accept_slot[i];
    d = accept_delay_used[i];
    e = s - d;
    name = $sformatf("accept %0d (slot %0d, tag %0d, delay %0d, naming slot %0d tag %0d)", i, s, start_tag[s], d, e,
                     start_tag[e]);

    // the front end's own age limit is kept out of the scenarios
    if (int'(8'(slot_count_at_take(i) - 8'(e))) > START_LIMIT)
      check(0, $sformatf("%s: the scenario lets the event age beyond %0d slots", name, START_LIMIT));

    cut = d != 0 && !slot_full(e);
    if (cut) begin
      refused_expected++;
      cut_named++;
      check(refusals_seen == 1 && copies_seen == 0,
            $sformatf("%s: slot %0d was cut, %0d refusals and %0d copies", name, e, refusals_seen, copies_seen));
      return;
    end
    check(refusals_seen == 0 && copies_seen == 1,
          $sformatf("%s: slot %0d was full, %0d refusals and %0d copies", name, e, refusals_seen, copies_seen));
    if (copies_seen != 1) return;
    copies_checked++;

    expected = model_buffer[e] + 4'(planted == "shift");
    check(copy_slot[copy] == int'(expected) && copy_slot_steady[copy],
          $sformatf("%s: copy %0d reads pre-buffer slot %0d, the slot's pre-buffer slot is %0d", name, copy,
                    copy_slot[copy], expected));

    // the last slot before e with the same low tag bits, where they differ in pre-buffer slot
    o = e - 16;
    if (o >= 0 && slot_full(o) && model_buffer[o] != model_buffer[e]) begin
      aliased++;
      check(copy_slot[copy] != int'(model_buffer[o]),
            $sformatf("%s: copy %0d reads pre-buffer slot %0d of the older slot %0d (tag %0d)", name, copy,
                      model_buffer[o], o, start_tag[o]));
    end

    // The record, when it was whole before the copy could reach its last
    // words. Its words carry the pre-buffer slot that its writer took from
    // the timer, checked above.
    if (!record_written[e] || accept_time[i] < start_time[e] + 153 * CORE_PS) return;
    records_checked++;
    whole = 1;
    for (int w = 0; w < record_length[e]; w++) begin
      logic [19:0] address;
      address = {12'(copy), 8'(w)};
      if (!sram_word.exists(address) || sram_word[address] !== record_word(e, start_buffer[e], w)) begin
        if (whole)
          check(0, $sformatf("%s: copy %0d differs from the record of slot %0d from word %0d of %0d on (%09h, expected %09h)",
                             name, copy, e, w, record_length[e], sram_word.exists(address) ? sram_word[address] : 36'h0,
                             record_word(e, start_buffer[e], w)));
        whole = 0;
      end
    end
    if (whole) check(1, "");
    check(mismatches_seen == 0, $sformatf("%s: %0d copy mismatches for a whole record", name, mismatches_seen));
  endtask

  // The SRAM side's slot count some machine cycles after the accept, beyond
  // which its copy starts: the slots that have started by then.
  function automatic logic [7:0] slot_count_at_take(input int i);
    int n;
    n = accept_slot[i];
    while (n + 1 < slots && start_time[n + 1] <= accept_time[i] + 8 * MACHINE_PS) n++;
    return 8'(n);
  endfunction

  initial begin : finish
    int copy;
    wait (scenarios_done == SCENARIOS);
    copy = 0;
    for (int i = 0; i < accepts; i++) begin
      int refusals_next, copies_next, mismatches_next;
      refusals_next = (i + 1 < accepts) ? refusals_before[i + 1] : refusals;
      copies_next = (i + 1 < accepts) ? copies_before[i + 1] : int'(spy_pointer);
      mismatches_next = (i + 1 < accepts) ? mismatches_before[i + 1] : mismatches;
      check_accept(i, copy, refusals_next - refusals_before[i], copies_next - copies_before[i],
                   mismatches_next - mismatches_before[i]);
      copy += copies_next - copies_before[i];
    end
    check(refusals == refused_expected,
          $sformatf("%0d refused accepts counted, %0d accepts named a cut slot", refusals, refused_expected));
    check(accepts == SCENARIOS, $sformatf("%0d accepts sampled for %0d scenarios", accepts, SCENARIOS));
    $display("tb_spy_accept: %0d slots, %0d accepts, %0d naming a cut slot, %0d refusals counted, %0d copies, %0d records compared, %0d aliased by their low tag bits",
             slots, accepts, cut_named, refusals, copies_checked, records_checked, aliased);
    $display("tb_spy_accept: %0d slot starts with a wrong pre-buffer slot from the timer", timer_errors);
    if (errors == 0) $display("tb_spy_accept: PASS, %0d checks", checks);
    else             $display("tb_spy_accept: FAIL, %0d of %0d checks failed", errors, checks);
    $finish;
  end

endmodule
