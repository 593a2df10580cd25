// Link receive registers of one bank: five event counters per lane
module rx_regs #(
  parameter int FIRST_LANE = 0
) (
  input  logic        clk,
  input  logic        rst,

  input  logic [3:0]  request_tag,
  input  logic        request_write,
  input  logic [15:0] request_address,
  input  logic [31:0] request_data,
  output logic [3:0]  ack_tag,
  output logic [31:0] ack_data,
  output logic        ready,
  output logic        beat,

  input  logic [11:0] crc_error,
  input  logic [11:0] code_error,
  input  logic [11:0] event_mismatch,
  input  logic [11:0] missing_frame,
  input  logic [11:0] realignment
);

  localparam int COUNTERS = 60;

  logic        access, access_write;
  logic [15:0] address;
  logic [31:0] write_data, read_data;
  logic        done;

  reg_remote remote (
    .clk, .rst, .request_tag, .request_write, .request_address, .request_data,
    .ack_tag, .ack_data, .ready, .beat,
    .access, .access_write, .access_address(address), .access_data(write_data),
    .read_data, .done);

  // Counter 4*l + o is offset o of the bank's lane l (0x0100 + 4*lane + o),
  // counter 48 + l its realignments (0x0180 + lane). The scan comes round
  // every 60 cycles, 61 with an access, within a slot, and a lane reports
  // each event at most once per frame. The index is registered, because the
  // address stands from its capture until the next one.
  logic [5:0] index;
  logic [0:0] increment [COUNTERS];

  always_ff @(posedge clk)
    index <= address[7] ? 6'(address[6:0] - 7'(FIRST_LANE) + 7'd48) : 6'(address[7:0] - 8'(4 * FIRST_LANE));

  for (genvar l = 0; l < 12; l++) begin : lane
    assign increment[4 * l]     = crc_error[l];
    assign increment[4 * l + 1] = code_error[l];
    assign increment[4 * l + 2] = event_mismatch[l];
    assign increment[4 * l + 3] = missing_frame[l];
    assign increment[48 + l]    = realignment[l];
  end

  reg_counters #(.COUNTERS(COUNTERS), .INCREMENT_WIDTH(1), .PENDING_WIDTH(2), .PIPELINED(1'b1)) counters (
    .clk, .rst, .increment, .select(access), .index, .clear(access_write), .value(read_data),
    .value_valid(done));

endmodule
