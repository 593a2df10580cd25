// Controller of the 1M x 36 pipelined SRAM (no-bus-turnaround type) at 100 MHz.
// Every pin is driven from a register with no logic behind it, and the control
// pins start deselected at configuration, before any reset. The top level
// forwards the SRAM clock inverted, so the SRAM takes each command on the
// clock edge that leaves half a cycle after it. A command leaves in cycle n,
// write data goes out in cycle n + 2, and read data is captured at the edge
// that ends cycle n + 2. Copier writes take every cycle they ask for, and the
// read window fetches in the cycles left over whenever its held word is for
// another address.
module sram_ctrl (
  input  logic        clk,
  input  logic        rst,

  input  logic        write_valid,
  output logic        write_ready,
  input  logic [19:0] write_address,
  input  logic [35:0] write_data,

  input  logic [19:0] read_address,
  output logic [35:0] read_word,
  output logic [19:0] read_word_address,
  output logic        read_word_valid,

  output logic [19:0] sram_addr,
  output logic [35:0] sram_dq_out,
  output logic        sram_dq_drive,
  input  logic [35:0] sram_dq_in,
  output logic [3:0]  sram_bw_n = '1,
  output logic        sram_ce_n = 1'b1,
  output logic        sram_we_n = 1'b1,
  output logic        sram_oe_n = 1'b1,
  output logic        sram_adv_n = 1'b1
);

  // With the inverted clock forward the read word reaches the pins 24.5 ns
  // after its command leaves, so it is captured at the end of cycle n + 2
  // (interface document, section "External interface budgets").
  localparam int CAPTURE_CYCLE = 2;

  // command choice
  // A read and a write never follow each other directly, so that the bus has
  // an idle cycle to turn around in either direction.
  logic       fetch_needed, issue_read, issue_write;
  logic [CAPTURE_CYCLE + 1:0] read_pipe;
  logic [1:0] write_pipe;
  logic       fetching;
  logic [19:0] fetch_address;

  // The address comparison is registered, so a new read address is fetched
  // a cycle later. The register block checks the word's address itself.
  logic moved;

  always_ff @(posedge clk or posedge rst)
    if (rst) moved <= 1'b1;
    else     moved <= (read_pipe[CAPTURE_CYCLE + 1] ? fetch_address : read_word_address) != read_address;

  assign fetch_needed = !fetching && (!read_word_valid || moved);
  assign write_ready  = !read_pipe[0];
  assign issue_write  = write_valid && write_ready;
  assign issue_read   = !issue_write && !write_pipe[0] && fetch_needed;

  // pins
  logic [35:0] data_pipe [2];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      sram_addr     <= '0;
      sram_ce_n     <= 1'b1;
      sram_we_n     <= 1'b1;
      sram_adv_n    <= 1'b1;
      sram_bw_n     <= '1;
      sram_oe_n     <= 1'b1;
      sram_dq_out   <= '0;
      sram_dq_drive <= 1'b0;
    end else begin
      sram_ce_n     <= !(issue_write || issue_read);
      sram_adv_n    <= !(issue_write || issue_read);
      sram_we_n     <= !issue_write;
      sram_bw_n     <= issue_write ? 4'b0000 : 4'b1111;
      if (issue_write)     sram_addr <= write_address;
      else if (issue_read) sram_addr <= read_address;
      sram_oe_n     <= !(read_pipe[0] || read_pipe[1]);
      sram_dq_out   <= data_pipe[1];
      sram_dq_drive <= write_pipe[1];
    end

  // read data is captured in the input register
  logic [35:0] dq_capture;

  always_ff @(posedge clk) dq_capture <= sram_dq_in;

  // pipelines
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      read_pipe       <= '0;
      write_pipe      <= '0;
      fetching        <= 1'b0;
      fetch_address   <= '0;
      read_word_valid <= 1'b0;
    end else begin
      read_pipe  <= {read_pipe[CAPTURE_CYCLE:0], issue_read};
      write_pipe <= {write_pipe[0], issue_write};
      if (issue_read) begin
        fetching      <= 1'b1;
        fetch_address <= read_address;
      end
      if (read_pipe[CAPTURE_CYCLE + 1]) begin
        fetching          <= 1'b0;
        read_word_valid   <= 1'b1;
        read_word_address <= fetch_address;
        read_word         <= dq_capture;
      end
    end

  always_ff @(posedge clk) begin
    data_pipe[0] <= write_data;
    data_pipe[1] <= data_pipe[0];
  end

endmodule
