// SRAM-domain registers: accept delay, spy pointer and counts, and the SRAM
// read window. A read of 0x2011 waits until the SRAM controller holds the word
// at the read address, returns its bits 31:0 and then 35:32, and the second
// read moves the address on.
module sram_regs (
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

  output logic [3:0]  accept_delay,
  input  logic [11:0] spy_pointer,
  input  logic [31:0] spy_wraps,
  input  logic        refused_accept,
  input  logic        copy_mismatch,
  output logic [19:0] read_address,
  input  logic [35:0] read_word,
  input  logic [19:0] read_word_address,
  input  logic        read_word_valid
);

  localparam int ACCEPT_DELAY_MAX = 12;

  logic        access, access_write, done;
  logic [15:0] address;
  logic [31:0] write_data, read_data;

  reg_remote remote (
    .clk, .rst, .request_tag, .request_write, .request_address, .request_data,
    .ack_tag, .ack_data, .ready, .beat,
    .access, .access_write, .access_address(address), .access_data(write_data),
    .read_data, .done);

  logic word_ready, high_half, counted, counter_valid;

  // The captured address is decoded into registers before the access starts.
  logic window;
  logic [4:0] select;

  always_ff @(posedge clk) begin
    window  <= address == 16'h2011;
    counted <= address == 16'h2003 || address == 16'h2004;
    select  <= {address == 16'h2010, address == 16'h2002, address == 16'h2001, address == 16'h2000,
                address == 16'h2003 || address == 16'h2004};
  end

  assign done = window ? word_ready : (!counted || counter_valid);

  // counters 0x2003 and 0x2004
  logic [0:0]  increment [2];
  logic [31:0] count;

  assign increment[0] = refused_accept;
  assign increment[1] = copy_mismatch;

  reg_counters #(.COUNTERS(2), .INCREMENT_WIDTH(1), .PENDING_WIDTH(2)) counters (
    .clk, .rst, .increment, .select(access && counted), .index(address == 16'h2004),
    .clear(access_write), .value(count), .value_valid(counter_valid));

  // The word comparison is registered and cleared whenever the read address
  // moves, so it is never true for a word at another address.
  always_ff @(posedge clk or posedge rst)
    if (rst) word_ready <= 1'b0;
    else     word_ready <= read_word_valid && read_word_address == read_address
                           && !(access && done && (address == 16'h2010 ? access_write : address == 16'h2011 && high_half));

  // A delay above the limit is stored as the limit. The default is the
  // shortest delay whose record is finished when its copy starts.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      accept_delay <= 4'd4;
      read_address <= '0;
      high_half    <= 1'b0;
    end else if (access && done) begin
      if (access_write && address == 16'h2000)
        accept_delay <= (write_data > 32'(ACCEPT_DELAY_MAX)) ? 4'(ACCEPT_DELAY_MAX) : write_data[3:0];
      if (access_write && address == 16'h2010) begin
        read_address <= write_data[19:0];
        high_half    <= 1'b0;
      end
      if (!access_write && address == 16'h2011) begin
        high_half <= !high_half;
        if (high_half) read_address <= read_address + 20'd1;
      end
    end

  always_comb
    read_data = ({32{select[0]}} & count)
              | ({32{select[1]}} & {28'd0, accept_delay})
              | ({32{select[2]}} & {20'd0, spy_pointer})
              | ({32{select[3]}} & spy_wraps)
              | ({32{select[4]}} & {12'd0, read_address})
              | ({32{window}} & (high_half ? {28'd0, read_word[35:32]} : read_word[31:0]));

endmodule
