// Core-domain registers: lane enables, board number, event counters,
// tolerances and the drift table write port
module core_regs
  import seeder_pkg::*;
#(
  parameter int VARIANT         = 0,
  parameter int INCREMENT_WIDTH = 10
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

  input  logic [23:0]                aligned,
  input  logic [2:0]                 board,
  input  logic [INCREMENT_WIDTH-1:0] count_increment [12],
  output logic [23:0]                lane_enable,
  output logic                       drift_write,
  output logic [13:0]                drift_address,
  output logic [4:0]                 drift_data
);

  logic        access, access_write, done;
  logic [15:0] address;
  logic [31:0] write_data, read_data;

  reg_remote remote (
    .clk, .rst, .request_tag, .request_write, .request_address, .request_data,
    .ack_tag, .ack_data, .ready, .beat,
    .access, .access_write, .access_address(address), .access_data(write_data),
    .read_data, .done);

  logic write, counted, counter_valid;

  assign write = access && access_write;

  // The captured address is decoded into registers before the access starts,
  // and so is the read data of every register but the counters.
  logic        lane_enable_selected, drift_address_selected, drift_data_selected;
  logic [3:0]  counter_index;
  logic [31:0] register_data;

  always_ff @(posedge clk) begin
    counted                <= address[15:4] == 12'h001;
    counter_index          <= (address[3:0] < 4'd8) ? address[3:0] : address[3:0] - 4'd1;
    lane_enable_selected   <= address == 16'h0004;
    drift_address_selected <= address == 16'h1000;
    drift_data_selected    <= address == 16'h1001;
    case (address)
      16'h0004: register_data <= {8'd0, lane_enable};
      16'h0005: register_data <= {8'd0, aligned};
      16'h0006: register_data <= {29'd0, board};
      16'h0200: register_data <= 32'(tol_r(VARIANT));
      16'h0201: register_data <= 32'(tol_k(VARIANT));
      16'h0202: register_data <= 32'(TOL_W2);
      16'h0203: register_data <= 32'(TOL_12);
      16'h0204: register_data <= 32'(TOL_23);
      16'h0205: register_data <= 32'(TOL_L);
      16'h1000: register_data <= {18'd0, drift_address};
      16'h1001: register_data <= {27'd0, drift_data};
      default:  register_data <= '0;
    endcase
  end

  // Counters 0x0010 to 0x001C, without 0x0018. The scan visits a counter
  // every 12 cycles, and its pending count holds 16 increments.
  logic [31:0] count;

  assign done = !counted || counter_valid;

  reg_counters #(.COUNTERS(12), .INCREMENT_WIDTH(INCREMENT_WIDTH), .PENDING_WIDTH(INCREMENT_WIDTH + 4),
                 .PIPELINED(1'b1)) counters (
    .clk, .rst, .increment(count_increment),
    .select(access && counted), .index(counter_index), .clear(access_write), .value(count),
    .value_valid(counter_valid));

  // writable registers
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      lane_enable   <= '1;
      drift_address <= '0;
      drift_data    <= '0;
      drift_write   <= 1'b0;
    end else begin
      drift_write <= write && drift_data_selected;
      if (write && lane_enable_selected)   lane_enable   <= write_data[23:0];
      if (write && drift_address_selected) drift_address <= write_data[13:0];
      if (write && drift_data_selected)    drift_data    <= write_data[4:0];
    end

  assign read_data = counted ? count : register_data;

endmodule
