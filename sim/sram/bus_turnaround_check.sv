// Overlap and handover gap of the two drivers of the SRAM data bus, simulation only
`timescale 1ps/1ps
module bus_turnaround_check #(
  parameter string NAME = "data bus"
) (
  input  logic fpga_drives,
  input  logic sram_drives,
  input  logic report,
  output int   overlaps
);

  localparam longint NO_GAP = 64'h7FFF_FFFF_FFFF_FFFF;

  longint fpga_off = -1, sram_off = -1, overlap_start = -1, change_time;
  longint shortest_gap = NO_GAP;
  int     handovers = 0;
  logic   fpga_before = 1'b0, sram_before = 1'b0;

  initial overlaps = 0;

  function automatic string ns(longint picoseconds);
    return $sformatf("%0.3f", real'(picoseconds) / 1000.0);
  endfunction

  // Both enables are looked at a picosecond after a change, so a handover
  // within one time step is no overlap.
  always @(fpga_drives or sram_drives) begin
    change_time = $time;
    #1;

    if (fpga_before && !fpga_drives) fpga_off = change_time;
    if (sram_before && !sram_drives) sram_off = change_time;
    if (!fpga_before && fpga_drives && sram_off >= 0 && !sram_drives) begin
      handovers++;
      if (change_time - sram_off < shortest_gap) shortest_gap = change_time - sram_off;
    end
    if (!sram_before && sram_drives && fpga_off >= 0 && !fpga_drives) begin
      handovers++;
      if (change_time - fpga_off < shortest_gap) shortest_gap = change_time - fpga_off;
    end

    if (fpga_drives && sram_drives && overlap_start < 0) overlap_start = change_time;
    if (!(fpga_drives && sram_drives) && overlap_start >= 0) begin
      overlaps++;
      if (overlaps <= 10)
        $display("TIMING ERROR: the FPGA and the SRAM both drive the %s for %s ns from %s ns",
                 NAME, ns(change_time - overlap_start), ns(overlap_start));
      overlap_start = -1;
    end

    fpga_before = fpga_drives;
    sram_before = sram_drives;
  end

  always @(posedge report)
    $display("timing: %s: %0d handovers, shortest gap %s ns, %0d overlaps", NAME, handovers,
             shortest_gap == NO_GAP ? "none" : ns(shortest_gap), overlaps);

endmodule
