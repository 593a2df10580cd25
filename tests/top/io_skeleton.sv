// I/O and clocking skeleton on the real pin plan, place-and-route only
module io_skeleton (
  input  logic        mclk,
  input  logic        sync_in,
  input  logic        accept_in,
  input  logic [23:0] rx,
  output logic [7:0]  tx,
  input  logic        osc_clk,
  input  logic        reset_n,
  input  logic [2:0]  slot_addr,
  input  logic        spi_sck, spi_cs_n, spi_mosi,
  output logic        spi_miso,
  output logic        sram_clk,
  output logic [19:0] sram_addr,
  inout  wire  [35:0] sram_dq,
  output logic [3:0]  sram_bw_n,
  output logic        sram_ce_n, sram_we_n, sram_oe_n, sram_adv_n,
  output logic [3:0]  led
);

  // machine PLL
  logic clk_edge, clk_link, clk_core, clk_machine, machine_lock;

  (* LOC = "EHXPLL_UL" *)
  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(6), .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"),  .CLKOP_DIV(2),   .CLKOP_CPHASE(1),  .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"),  .CLKOS_DIV(4),   .CLKOS_CPHASE(1),  .CLKOS_FPHASE(0),
    .CLKOS2_ENABLE("ENABLED"), .CLKOS2_DIV(6),  .CLKOS2_CPHASE(1), .CLKOS2_FPHASE(0),
    .CLKOS3_ENABLE("ENABLED"), .CLKOS3_DIV(12), .CLKOS3_CPHASE(1), .CLKOS3_FPHASE(0)
  ) machine_pll (
    .CLKI(mclk), .CLKFB(clk_edge), .RST(1'b0), .STDBY(1'b0),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
    .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(clk_edge), .CLKOS(clk_link), .CLKOS2(clk_core), .CLKOS3(clk_machine),
    .LOCK(machine_lock), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  // oscillator PLL
  logic clk_sram, clk_control, osc_lock;

  (* LOC = "EHXPLL_LL" *)
  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(4), .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(6),  .CLKOP_CPHASE(5), .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(12), .CLKOS_CPHASE(5), .CLKOS_FPHASE(0)
  ) osc_pll (
    .CLKI(osc_clk), .CLKFB(clk_sram), .RST(1'b0), .STDBY(1'b0),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
    .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(clk_sram), .CLKOS(clk_control), .CLKOS2(), .CLKOS3(),
    .LOCK(osc_lock), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  // Edge clocks: bank 7 straight from the PLL, banks 2 and 3 through the bridge
  logic clk_edge_right, eclk_left, eclk_right, clk_rx_left, clk_right;
  logic [1:0] stop, divider_reset;

  ECLKBRIDGECS bridge (.CLK0(clk_edge), .CLK1(clk_edge), .SEL(1'b0), .ECSOUT(clk_edge_right));

  ECLKSYNCB left_gate  (.ECLKI(clk_edge),       .STOP(stop[0]), .ECLKO(eclk_left));
  ECLKSYNCB right_gate (.ECLKI(clk_edge_right), .STOP(stop[1]), .ECLKO(eclk_right));

  CLKDIVF #(.DIV("2.0"), .GSR("DISABLED")) left_divider (
    .CLKI(eclk_left), .RST(divider_reset[0]), .ALIGNWD(1'b0), .CDIVX(clk_rx_left));
  CLKDIVF #(.DIV("2.0"), .GSR("DISABLED")) right_divider (
    .CLKI(eclk_right), .RST(divider_reset[1]), .ALIGNWD(1'b0), .CDIVX(clk_right));

  always_ff @(posedge clk_machine or negedge reset_n)
    if (!reset_n) begin
      stop <= '1;
      divider_reset <= '1;
    end else begin
      stop <= {2{!machine_lock}};
      divider_reset <= stop;
    end

  logic [2:0] eclk, sclk, bank_reset;
  assign eclk = {eclk_right, eclk_right, eclk_left};
  assign sclk = {clk_right, clk_right, clk_rx_left};
  assign bank_reset = {divider_reset[1], divider_reset[1], divider_reset[0]};

  // input lanes
  logic [3:0] rx_bits [24];
  logic [23:0] rx_parity;

  for (genvar l = 0; l < 24; l++) begin : lane
    localparam int B = l < 12 ? 0 : 1;
    logic delayed;
    DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) delay (
      .A(rx[l]), .LOADN(reset_n), .MOVE(slot_addr[0]), .DIRECTION(slot_addr[1]),
      .Z(delayed), .CFLAG());
    IDDRX2F deserializer (
      .D(delayed), .SCLK(sclk[B]), .ECLK(eclk[B]), .RST(bank_reset[B]), .ALIGNWD(1'b0),
      .Q0(rx_bits[l][0]), .Q1(rx_bits[l][1]), .Q2(rx_bits[l][2]), .Q3(rx_bits[l][3]));
    always_ff @(posedge sclk[B]) rx_parity[l] <= ^rx_bits[l];
  end

  // output lanes
  logic [11:0] left_word, right_word;
  always_ff @(posedge sclk[0]) left_word  <= rx_parity[11:0];
  always_ff @(posedge sclk[1]) right_word <= rx_parity[23:12];

  logic [3:0] tx_bits [8];
  always_ff @(posedge sclk[2])
    for (int i = 0; i < 8; i++)
      tx_bits[i] <= {left_word[i], right_word[i], left_word[i + 4] ^ right_word[i + 4], sync_in};

  for (genvar t = 0; t < 8; t++) begin : out_lane
    ODDRX2F serializer (
      .D0(tx_bits[t][0]), .D1(tx_bits[t][1]), .D2(tx_bits[t][2]), .D3(tx_bits[t][3]),
      .SCLK(sclk[2]), .ECLK(eclk[2]), .RST(bank_reset[2]), .Q(tx[t]));
  end

  // slow pins
  logic [35:0] dq_in;
  logic [19:0] address;
  always_ff @(posedge clk_sram) begin
    dq_in <= sram_dq;
    address <= address + {19'd0, ^dq_in};
  end
  assign sram_clk = clk_sram;
  assign sram_addr = address;
  assign sram_dq = address[0] ? {address[15:0], address} : 'z;
  assign sram_bw_n = address[3:0];
  assign {sram_ce_n, sram_we_n, sram_oe_n, sram_adv_n} = address[19:16];

  logic clk_core_toggle, link_toggle;
  always_ff @(posedge clk_link) link_toggle <= !link_toggle;
  always_ff @(posedge clk_core) clk_core_toggle <= !clk_core_toggle ^ slot_addr[2];

  logic [3:0] control;
  always_ff @(posedge clk_control)
    control <= {spi_sck ^ spi_mosi, spi_cs_n, accept_in ^ clk_core_toggle ^ link_toggle, osc_lock & machine_lock};
  assign spi_miso = control[3];
  assign led = control;

endmodule
