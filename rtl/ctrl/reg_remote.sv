// Remote end of the register bridge, one per clock domain with registers.
// A change of the synchronised Gray tag marks a new request: the shared bus,
// which the control end holds until the access ends, is captured and handed
// to the domain's registers, and when they report done the read data and the
// tag are sent back together. While the domain is in reset the end takes the
// current tag as already served, so a request from before the reset is
// dropped rather than carried out late.
module reg_remote (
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

  output logic        access,
  output logic        access_write,
  output logic [15:0] access_address,
  output logic [31:0] access_data,
  input  logic [31:0] read_data,
  input  logic        done
);

  logic [3:0] tag_sync [2];
  logic [3:0] served;
  logic       captured;
  logic [2:0] beat_count = '0;

  always_ff @(posedge clk) begin
    tag_sync[0] <= request_tag;
    tag_sync[1] <= tag_sync[0];
    beat_count  <= beat_count + 3'd1;
  end

  assign beat = beat_count[2];

  always_ff @(posedge clk or posedge rst)
    if (rst) ready <= 1'b0;
    else     ready <= 1'b1;

  // request capture
  logic [15:0] request_cdc_address;
  logic [31:0] request_cdc_data;
  logic        request_cdc_write;
  logic [3:0]  current;

  always_ff @(posedge clk)
    if (!ready) served <= tag_sync[1];
    else if (!captured && !access && tag_sync[1] != served) begin
      served              <= tag_sync[1];
      current             <= tag_sync[1];
      request_cdc_write   <= request_write;
      request_cdc_address <= request_address;
      request_cdc_data    <= request_data;
    end

  // The access starts the cycle after the capture, so that a block can
  // decode the captured address into registers first.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      captured <= 1'b0;
      access   <= 1'b0;
    end else begin
      captured <= ready && !captured && !access && tag_sync[1] != served;
      if (captured)  access <= 1'b1;
      else if (done) access <= 1'b0;
    end

  assign access_write   = request_cdc_write;
  assign access_address = request_cdc_address;
  assign access_data    = request_cdc_data;

  // Echo, kept through a reset of this domain. The reset clears access
  // asynchronously, so access && done can change just before an edge, and an
  // echo loaded from it directly could take some tag bits and not others. The
  // load is therefore registered first, and the echo takes it on the next edge
  // from registers that only change on this clock.
  logic [3:0]  echo_tag = '0;
  logic [31:0] echo_data;
  logic        echo_load = 1'b0;
  logic [3:0]  load_tag;
  logic [31:0] load_data;

  always_ff @(posedge clk) begin
    echo_load <= access && done;
    load_tag  <= current;
    load_data <= read_data;
    if (echo_load) begin
      echo_tag  <= load_tag;
      echo_data <= load_data;
    end
  end

  assign ack_tag  = echo_tag;
  assign ack_data = echo_data;

endmodule
