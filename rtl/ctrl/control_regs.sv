// Control-domain registers and the control end of the register bridge.
// Registers of the control domain answer in the cycle the access starts. An
// access to another domain puts address and data on a bus shared by every
// channel, steps that channel's Gray-coded tag, and waits until the remote end
// echoes the tag. A domain that is in reset, shows no clock or has its PLL
// unlocked is refused at once, and an access without an echo ends after 64
// cycles or when the SPI port abandons it, so an echo that comes later carries
// a stale tag.
module control_regs
  import reg_pkg::*;
#(
  parameter int VARIANT = 0
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        access_start,
  input  logic        access_write,
  input  logic [15:0] access_address,
  input  logic [31:0] access_data,
  input  logic        access_abandon,
  output logic        access_busy,
  output logic [7:0]  access_status,
  output logic [31:0] access_read_data,

  output logic [REMOTES-1:0][3:0]  request_tag,
  output logic                     request_write,
  output logic [15:0]              request_address,
  output logic [31:0]              request_data,
  input  logic [REMOTES-1:0][3:0]  ack_tag,
  input  logic [REMOTES-1:0][31:0] ack_data,
  input  logic [REMOTES-1:0]       remote_ready,
  input  logic [REMOTES-1:0]       remote_beat,

  input  logic        machine_lock,
  input  logic        osc_lock,
  input  logic        machine_beat,
  input  logic [5:0]  domain_reset,

  output logic [5:0]  soft_reset,
  output logic        spy_freeze
);

  localparam logic [31:0] IDENTIFIER = (VARIANT != 0) ? 32'h5EED000B : 32'h5EED000A;
  localparam int BEAT_LIMIT = 12;
  localparam int RESET_PULSE = 8;

  // status synchronisers
  logic [1:0] machine_lock_sync, osc_lock_sync;
  logic [2:0] machine_beat_sync;
  logic [5:0] domain_reset_sync [2];
  logic [REMOTES-1:0] ready_sync [2];
  logic [REMOTES-1:0] beat_sync [3];
  logic [REMOTES-1:0][3:0] ack_tag_sync [2];

  always_ff @(posedge clk) begin
    machine_lock_sync    <= {machine_lock_sync[0], machine_lock};
    osc_lock_sync        <= {osc_lock_sync[0], osc_lock};
    machine_beat_sync    <= {machine_beat_sync[1:0], machine_beat};
    domain_reset_sync[0] <= domain_reset;
    domain_reset_sync[1] <= domain_reset_sync[0];
    ready_sync[0]        <= remote_ready;
    ready_sync[1]        <= ready_sync[0];
    beat_sync[0]         <= remote_beat;
    beat_sync[1]         <= beat_sync[0];
    beat_sync[2]         <= beat_sync[1];
    ack_tag_sync[0]      <= ack_tag;
    ack_tag_sync[1]      <= ack_tag_sync[0];
  end

  // clock presence: a heartbeat must change within BEAT_LIMIT cycles
  logic [3:0] machine_quiet;
  logic [3:0] remote_quiet [REMOTES];
  logic       machine_present;
  logic [REMOTES-1:0] remote_open;

  always_ff @(posedge clk or posedge rst)
    if (rst) machine_quiet <= 4'(BEAT_LIMIT);
    else if (machine_beat_sync[2] != machine_beat_sync[1]) machine_quiet <= '0;
    else if (machine_quiet != 4'(BEAT_LIMIT)) machine_quiet <= machine_quiet + 4'd1;

  assign machine_present = machine_quiet != 4'(BEAT_LIMIT);

  for (genvar r = 0; r < REMOTES; r++) begin : presence
    always_ff @(posedge clk or posedge rst)
      if (rst) remote_quiet[r] <= 4'(BEAT_LIMIT);
      else if (beat_sync[2][r] != beat_sync[1][r]) remote_quiet[r] <= '0;
      else if (remote_quiet[r] != 4'(BEAT_LIMIT)) remote_quiet[r] <= remote_quiet[r] + 4'd1;

    // the SRAM domain runs from the oscillator PLL, the others from the machine PLL
    assign remote_open[r] = ready_sync[1][r] && remote_quiet[r] != 4'(BEAT_LIMIT)
                            && (r == int'(DOMAIN_SRAM) ? osc_lock_sync[1] : machine_lock_sync[1]);
  end

  // soft resets
  // A request for a domain whose pulse still runs or that is still in reset
  // is dropped, so a second request cannot stretch the first.
  logic [2:0] pulse_count [6];
  logic [5:0] reset_requested;

  assign reset_requested = (access_start && access_write && access_address == 16'h0002) ? access_data[5:0] : '0;

  for (genvar d = 0; d < 6; d++) begin : reset_pulse
    always_ff @(posedge clk or posedge rst)
      if (rst) begin
        soft_reset[d]  <= 1'b0;
        pulse_count[d] <= '0;
      end else if (soft_reset[d]) begin
        pulse_count[d] <= pulse_count[d] + 3'd1;
        if (pulse_count[d] == 3'(RESET_PULSE - 1)) soft_reset[d] <= 1'b0;
      end else if (reset_requested[d] && !domain_reset_sync[1][d]) begin
        soft_reset[d]  <= 1'b1;
        pulse_count[d] <= '0;
      end
  end

  // control registers
  logic [31:0] status_word, local_data;

  assign status_word = {18'd0, domain_reset_sync[1], 5'd0, machine_present, osc_lock_sync[1], machine_lock_sync[1]};

  always_comb
    case (access_address[1:0])
      2'd0:    local_data = IDENTIFIER;
      2'd1:    local_data = status_word;
      2'd2:    local_data = {26'd0, soft_reset};
      default: local_data = {31'd0, spy_freeze};
    endcase

  always_ff @(posedge clk or posedge rst)
    if (rst) spy_freeze <= 1'b0;
    else if (access_start && access_write && access_address == 16'h0003) spy_freeze <= access_data[0];

  // bridge
  reg_class_t  target;
  logic        refuse_unknown, remote_access;
  logic [1:0]  channel;
  logic        from_remote;
  logic [6:0]  waited;
  logic [31:0] local_read_data, ack_cdc_data;
  logic [REMOTES-1:0][3:0] tag = '0;

  assign target         = register_class(access_address);
  assign refuse_unknown = target.domain == DOMAIN_NONE || (access_write && !target.writable);
  assign remote_access  = !refuse_unknown && target.domain != DOMAIN_CONTROL;
  assign request_tag    = tag;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      access_busy     <= 1'b0;
      access_status   <= STATUS_DONE;
      local_read_data <= '0;
      from_remote     <= 1'b0;
      channel         <= '0;
      waited          <= '0;
      request_write   <= 1'b0;
      request_address <= '0;
      request_data    <= '0;
    end else if (access_start) begin
      local_read_data <= (target.domain == DOMAIN_CONTROL && !access_write) ? local_data : '0;
      from_remote     <= 1'b0;
      if (refuse_unknown) begin
        access_busy   <= 1'b0;
        access_status <= STATUS_NO_REGISTER;
      end else if (target.domain == DOMAIN_CONTROL) begin
        access_busy   <= 1'b0;
        access_status <= STATUS_DONE;
      end else if (!remote_open[target.domain[1:0]]) begin
        access_busy   <= 1'b0;
        access_status <= STATUS_REFUSED;
      end else begin
        access_busy     <= 1'b1;
        access_status   <= STATUS_TIMEOUT;
        from_remote     <= 1'b1;
        channel         <= target.domain[1:0];
        waited          <= '0;
        request_write   <= access_write;
        request_address <= access_address;
        request_data    <= access_data;
      end
    end else if (access_busy) begin
      waited <= waited + 7'd1;
      if (access_abandon || waited == 7'(TIMEOUT_CYCLES - 1))
        access_busy <= 1'b0;
      else if (ack_tag_sync[1][channel] == tag[channel]) begin
        access_busy   <= 1'b0;
        access_status <= STATUS_DONE;
      end
    end

  // The tag steps with the bus and is never reset, so that neither end's
  // reset can make a stale echo look current.
  always_ff @(posedge clk)
    if (access_start && remote_access && remote_open[target.domain[1:0]])
      tag[target.domain[1:0]] <= gray_next(tag[target.domain[1:0]]);

  // The echo's data left the remote end with the echo's tag, so it is stable
  // by the time the synchronised tag matches and is taken directly.
  always_ff @(posedge clk)
    if (access_busy && ack_tag_sync[1][channel] == tag[channel]) ack_cdc_data <= ack_data[channel];

  assign access_read_data = (access_status != STATUS_DONE) ? '0 : from_remote ? ack_cdc_data : local_read_data;

endmodule
