// Increments of one bank's lane counters in its link RX domain. The lane
// statuses of each event come from the core side, where the bank presents
// them, and cross as a flag vector captured after a toggle has passed two
// flip-flops. The vector changes once per event, so it has stood for a whole
// slot when it is captured. Realignments are the falling edges of a lane's
// aligned flag.
module lane_counts
  import seeder_pkg::*;
(
  input  logic         clk_core,
  input  logic         status_valid,
  input  lane_status_t status [12],

  input  logic         clk_link,
  input  logic         rst_link,
  input  logic [11:0]  aligned,

  output logic [11:0]  crc_error,
  output logic [11:0]  code_error,
  output logic [11:0]  event_mismatch,
  output logic [11:0]  missing_frame,
  output logic [11:0]  realignment
);

  // core side, never reset, so that a reset of either side makes no false toggle
  logic [47:0] status_flags;
  logic        status_toggle;

  initial status_toggle = 1'b0;

  always_ff @(posedge clk_core)
    if (status_valid) begin
      status_toggle <= !status_toggle;
      for (int l = 0; l < 12; l++)
        status_flags[4 * l +: 4] <= {status[l] == LANE_MISSING,
                                     status[l] == LANE_MISMATCH || status[l] == LANE_COUNT,
                                     status[l] == LANE_CODE,
                                     status[l] == LANE_CRC};
    end

  // link side
  logic [2:0]  status_toggle_sync;
  logic [47:0] status_cdc_flags;
  logic        counted;
  logic [11:0] aligned_before;

  always_ff @(posedge clk_link) begin
    status_toggle_sync <= {status_toggle_sync[1:0], status_toggle};
    if (status_toggle_sync[2] != status_toggle_sync[1]) status_cdc_flags <= status_flags;
  end

  // The increments leave from registers, so that the counters' pending
  // counts can sit next to them whatever the placement of the capture.
  always_ff @(posedge clk_link or posedge rst_link)
    if (rst_link) begin
      counted        <= 1'b0;
      aligned_before <= '0;
      crc_error      <= '0;
      code_error     <= '0;
      event_mismatch <= '0;
      missing_frame  <= '0;
      realignment    <= '0;
    end else begin
      counted        <= status_toggle_sync[2] != status_toggle_sync[1];
      aligned_before <= aligned;
      realignment    <= aligned_before & ~aligned;
      for (int l = 0; l < 12; l++) begin
        crc_error[l]      <= counted && status_cdc_flags[4 * l];
        code_error[l]     <= counted && status_cdc_flags[4 * l + 1];
        event_mismatch[l] <= counted && status_cdc_flags[4 * l + 2];
        missing_frame[l]  <= counted && status_cdc_flags[4 * l + 3];
      end
    end

endmodule
