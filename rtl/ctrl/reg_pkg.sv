// Register port: commands, status codes and the domain of every register
package reg_pkg;

  localparam logic [7:0] COMMAND_WRITE = 8'h01;
  localparam logic [7:0] COMMAND_READ  = 8'h02;

  // No code is 0x00 or 0xFF, which an idle line gives. A write ends while its
  // status goes out, so done and timed out differ only in bit 0, the last bit
  // sent, and bits 7:3 are zero in every code, because bit 7 leaves in the
  // cycle the access starts.
  localparam logic [7:0] STATUS_DONE        = 8'h04;
  localparam logic [7:0] STATUS_TIMEOUT     = 8'h05;
  localparam logic [7:0] STATUS_REFUSED     = 8'h02;
  localparam logic [7:0] STATUS_NO_REGISTER = 8'h03;

  localparam int TIMEOUT_CYCLES = 64;

  // remote domains, in bridge channel order
  localparam int REMOTES      = 4;
  localparam int CHAN_CORE     = 0;
  localparam int CHAN_RX_LEFT  = 1;
  localparam int CHAN_RX_RIGHT = 2;
  localparam int CHAN_SRAM     = 3;

  typedef enum logic [2:0] {
    DOMAIN_CORE     = 3'd0,
    DOMAIN_RX_LEFT  = 3'd1,
    DOMAIN_RX_RIGHT = 3'd2,
    DOMAIN_SRAM     = 3'd3,
    DOMAIN_CONTROL  = 3'd4,
    DOMAIN_NONE     = 3'd7
  } reg_domain_t;

  typedef struct packed {
    reg_domain_t domain;
    logic        writable;
  } reg_class_t;

  // Counters are writable, because a write clears them. A lane's rx counters
  // belong to the bank of its side, lanes 0 to 11 left and 12 to 23 right.
  function automatic reg_class_t register_class(logic [15:0] address);
    if (address <= 16'h0001)                               return '{DOMAIN_CONTROL, 1'b0};
    if (address <= 16'h0003)                               return '{DOMAIN_CONTROL, 1'b1};
    if (address == 16'h0004)                               return '{DOMAIN_CORE, 1'b1};
    if (address <= 16'h0006)                               return '{DOMAIN_CORE, 1'b0};
    if (address >= 16'h0010 && address <= 16'h001C && address != 16'h0018)
                                                           return '{DOMAIN_CORE, 1'b1};
    if (address >= 16'h0100 && address <= 16'h012F)        return '{DOMAIN_RX_LEFT, 1'b1};
    if (address >= 16'h0130 && address <= 16'h015F)        return '{DOMAIN_RX_RIGHT, 1'b1};
    if (address >= 16'h0180 && address <= 16'h018B)        return '{DOMAIN_RX_LEFT, 1'b1};
    if (address >= 16'h018C && address <= 16'h0197)        return '{DOMAIN_RX_RIGHT, 1'b1};
    if (address >= 16'h0200 && address <= 16'h0205)        return '{DOMAIN_CORE, 1'b0};
    if (address == 16'h1000 || address == 16'h1001)        return '{DOMAIN_CORE, 1'b1};
    if (address == 16'h2000)                               return '{DOMAIN_SRAM, 1'b1};
    if (address == 16'h2001 || address == 16'h2002)        return '{DOMAIN_SRAM, 1'b0};
    if (address == 16'h2003 || address == 16'h2004)        return '{DOMAIN_SRAM, 1'b1};
    if (address == 16'h2010)                               return '{DOMAIN_SRAM, 1'b1};
    if (address == 16'h2011)                               return '{DOMAIN_SRAM, 1'b0};
    return '{DOMAIN_NONE, 1'b0};
  endfunction

  function automatic logic [3:0] gray_next(logic [3:0] gray);
    logic [3:0] binary;
    binary[3] = gray[3];
    for (int i = 2; i >= 0; i--) binary[i] = binary[i + 1] ^ gray[i];
    binary = binary + 4'd1;
    return binary ^ (binary >> 1);
  endfunction

endpackage
