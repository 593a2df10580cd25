// SRAM interface of seeder_top on a board with the interface budget's delays
`timescale 1ps/1ps
module tb_sram_timing;

  // budget figures of the interface document, all assumed there
  localparam longint OUTPUT_PS        = 4500;
  localparam longint TRACE_PS         = 1000;
  localparam longint SRAM_SETUP_PS    = 1500;
  localparam longint SRAM_HOLD_PS     = 500;
  localparam longint SRAM_OUTPUT_PS   = 3000;
  localparam longint SRAM_OUTPUT_HOLD_PS = 1000;
  localparam longint CAPTURE_SETUP_PS = 1000;

  // The budget gives no hold time for the FPGA's input register, so one is
  // assumed here.
  localparam longint CAPTURE_HOLD_PS = 500;

  // extra board delays, to show that a bad board is caught
  longint write_data_extra_ps = 0, read_data_extra_ps = 0;

  int errors = 0;

  task automatic error(input string message);
    errors++;
    if (errors <= 20) $display("ERROR at %0.3f ns: %s", real'($time) / 1000.0, message);
  endtask

  // design
  logic osc_clk = 1'b0, reset_n = 1'b0;
  wire  sram_clk;
  wire  [19:0] sram_addr;
  wire  [35:0] sram_dq;
  wire  [3:0] sram_bw_n;
  wire  sram_ce_n, sram_we_n, sram_oe_n, sram_adv_n;
  wire  [7:0] tx;
  wire  [3:0] led;
  wire  spi_miso;

  // The SRAM part does not depend on the engines, so none is built, and the
  // machine clock stays still.
  seeder_top #(.VARIANT(0), .ENGINES_BUILT(0)) dut (
    .mclk(1'b0), .sync_in(1'b0), .accept_in(1'b0), .rx(24'h0), .tx, .osc_clk, .reset_n, .slot_addr(3'd0),
    .spi_sck(1'b0), .spi_cs_n(1'b1), .spi_mosi(1'b0), .spi_miso,
    .sram_clk, .sram_addr, .sram_dq, .sram_bw_n, .sram_ce_n, .sram_we_n, .sram_oe_n, .sram_adv_n, .led);

  always #20000 osc_clk = !osc_clk;

  wire clk = dut.sram_controller.clk;

  // FPGA pins to the SRAM, every output registered in its I/O cell
  wire [35:0] write_at_fpga = dut.sram_dq_drive ? sram_dq : 36'h0;
  wire        clk_at_sram;
  wire [19:0] addr_at_sram;
  wire [3:0]  bw_n_at_sram, control_at_sram;
  wire [35:0] write_at_sram;
  wire        write_drive_at_sram;

  // Each group has its own delay line with its output connected whole. A
  // delay line whose output was split between the clock and other pins lost
  // changes in Verilator.
  transport_delay #(.WIDTH(1)) clock_delay (.in(sram_clk), .delay_ps(OUTPUT_PS + TRACE_PS), .out(clk_at_sram));
  transport_delay #(.WIDTH(20)) address_delay (.in(sram_addr), .delay_ps(OUTPUT_PS + TRACE_PS), .out(addr_at_sram));
  transport_delay #(.WIDTH(4)) byte_delay (.in(sram_bw_n), .delay_ps(OUTPUT_PS + TRACE_PS), .out(bw_n_at_sram));
  transport_delay #(.WIDTH(4)) control_delay (
    .in({sram_ce_n, sram_we_n, sram_adv_n, sram_oe_n}), .delay_ps(OUTPUT_PS + TRACE_PS), .out(control_at_sram));

  transport_delay #(.WIDTH(36)) write_delay (
    .in(write_at_fpga), .delay_ps(OUTPUT_PS + TRACE_PS + write_data_extra_ps), .out(write_at_sram));
  transport_delay #(.WIDTH(1)) write_drive_delay (
    .in(dut.sram_dq_drive), .delay_ps(OUTPUT_PS + TRACE_PS + write_data_extra_ps), .out(write_drive_at_sram));

  // SRAM
  logic [35:0] read_at_sram;
  logic        sram_drives;
  int          sram_errors, sram_quiet;
  logic        report = 1'b0;

  sram_timed #(.SETUP_PS(SRAM_SETUP_PS), .HOLD_PS(SRAM_HOLD_PS), .CLOCK_TO_OUTPUT_PS(SRAM_OUTPUT_PS),
               .OUTPUT_HOLD_PS(SRAM_OUTPUT_HOLD_PS)) sram (
    .clk(clk_at_sram), .addr(addr_at_sram), .ce_n(control_at_sram[3]), .we_n(control_at_sram[2]),
    .adv_n(control_at_sram[1]), .oe_n(control_at_sram[0]), .bw_n(bw_n_at_sram),
    .dq_from_fpga(write_at_sram), .fpga_drives(write_drive_at_sram), .report,
    .dq_to_fpga(read_at_sram), .sram_drives, .errors(sram_errors), .quiet_pins(sram_quiet));

  // SRAM to the FPGA's capture register
  wire  [35:0] read_leaving = sram_drives ? read_at_sram : 36'h0;
  wire  [35:0] read_at_fpga;
  wire         read_drive_at_fpga;
  logic [36:0] capture_taken;
  int          capture_violations, capture_changes;

  transport_delay #(.WIDTH(36)) read_delay (.in(read_leaving), .delay_ps(TRACE_PS + read_data_extra_ps), .out(read_at_fpga));
  transport_delay #(.WIDTH(1)) read_drive_delay (
    .in(sram_drives), .delay_ps(TRACE_PS + read_data_extra_ps), .out(read_drive_at_fpga));

  assign sram_dq = read_drive_at_fpga ? read_at_fpga : 'z;

  setup_hold_check #(.WIDTH(37), .SETUP_PS(CAPTURE_SETUP_PS), .HOLD_PS(CAPTURE_HOLD_PS),
                     .NAME("sram_dq read at the FPGA capture register"))
    capture_check (.clk, .value({read_drive_at_fpga, read_at_fpga}), .report, .sampled(capture_taken),
                   .violations(capture_violations), .changes(capture_changes));

  // bus turnaround at the FPGA pins
  int fpga_overlaps;

  bus_turnaround_check #(.NAME("data bus at the FPGA pins")) turnaround (
    .fpga_drives(dut.sram_dq_drive), .sram_drives(read_drive_at_fpga), .report, .overlaps(fpga_overlaps));

  // Requests of the spy copier and the read window are forced, so the
  // controller gets its writes and reads from this bench.
  logic        copy_valid = 1'b0;
  logic [19:0] copy_address = '0, read_address = '0;
  logic [35:0] copy_data = '0;

  logic [35:0] reference [logic [19:0]];
  int          writes = 0, reads = 0;

  always @(posedge clk)
    if (copy_valid && dut.copy_ready) begin
      reference[copy_address] = copy_data;
      writes++;
    end

  function automatic logic [35:0] random_word();
    logic [35:0] word;
    do word = {$urandom(), $urandom()}; while (word == '0);
    return word;
  endfunction

  // one address per word, each block apart from the others
  task automatic write_block(input logic [19:0] addresses [$], input int idle_percent);
    int next = 0, taken;
    while (next < addresses.size()) begin
      taken = writes;
      @(posedge clk) #1;
      if (writes != taken) next++;
      if (next < addresses.size() && $urandom_range(99) >= idle_percent) begin
        copy_valid = 1'b1;
        copy_address = addresses[next];
        copy_data = random_word();
      end else copy_valid = 1'b0;
    end
  endtask

  task automatic read_block(input logic [19:0] addresses [$]);
    foreach (addresses[i]) begin
      int cycles = 0;
      read_address = addresses[i];
      do begin
        @(posedge clk) #1;
        cycles++;
      end while (!(dut.read_word_valid && dut.read_word_address == addresses[i]) && cycles < 200);
      if (cycles == 200) error($sformatf("the read window never fetched %05x", addresses[i]));
      else if (dut.read_word !== reference[addresses[i]])
        error($sformatf("read of %05x gave %09x, written %09x", addresses[i], dut.read_word, reference[addresses[i]]));
      reads++;
    end
  endtask

  logic [19:0] first_block [$], second_block [$];

  initial begin
    #500_000_000;
    $display("tb_sram_timing: FAIL, the traffic did not end within 500 us");
    $fatal(1);
  end

  initial begin
    void'($value$plusargs("write_data_extra_ps=%d", write_data_extra_ps));
    void'($value$plusargs("read_data_extra_ps=%d", read_data_extra_ps));
    if (write_data_extra_ps != 0 || read_data_extra_ps != 0)
      $display("board delays added: write data %0d ps, read data %0d ps", write_data_extra_ps, read_data_extra_ps);

    for (int i = 0; i < 192; i++) first_block.push_back(20'h10000 + 20'(i * 37));
    for (int i = 0; i < 128; i++) second_block.push_back(20'h80000 + 20'(i * 53));
    first_block.shuffle();

    force dut.copy_valid = copy_valid;
    force dut.copy_address = copy_address;
    force dut.copy_data = copy_data;
    force dut.read_address = read_address;

    #100_000 reset_n = 1'b1;
    wait (!dut.rst_sram);
    repeat (10) @(posedge clk);

    // a burst, its read-back, then writes with gaps while reads go on
    write_block(first_block[0:63], 0);
    read_block(first_block[0:63]);
    fork
      write_block(second_block, 40);
      read_block(first_block[64:191]);
    join
    read_block(second_block);
    repeat (20) @(posedge clk);

    if (writes != 64 + 128) error($sformatf("%0d writes taken, expected %0d", writes, 64 + 128));
    if (reads != 64 + 128 + 128) error($sformatf("%0d reads checked, expected %0d", reads, 64 + 128 + 128));
    if (sram_quiet != 0) error($sformatf("%0d pin groups at the SRAM never changed", sram_quiet));
    if (capture_changes == 0) error("no read data reached the capture register");
    report = 1'b1;
    #1;

    if (errors + sram_errors + capture_violations + fpga_overlaps == 0)
      $display("tb_sram_timing: PASS, %0d writes, %0d reads checked, no timing violation", writes, reads);
    else
      $display("tb_sram_timing: FAIL, %0d violations and errors at the SRAM, %0d violations at the capture register, %0d bus overlaps at the FPGA pins, %0d other errors",
               sram_errors, capture_violations, fpga_overlaps, errors);
    $finish;
  end

endmodule
