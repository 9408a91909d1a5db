// PLLs and domain resets
//
// Three EHXPLLL take the 25 MHz reference that reaches each of them: the left
// PLL makes the 125 MHz tx clock and its 90 degree copy, the right one the
// 90 MHz core clock, and the top one the 133.33 MHz SRAM clock and its capture
// copy. Each domain reset is asserted asynchronously while its PLL is unlocked
// or system_reset_n is low, and released after three edges of its own clock.
module clock_reset (
  input  logic       clk25_left,
  input  logic       clk25_right,
  input  logic       clk25_top,
  input  logic       system_reset_n,
  output logic       tx_clk,
  output logic       tx_clk_90,
  output logic       tx_reset,
  output logic       core_clk,
  output logic       core_reset,
  output logic       sram_clk,
  output logic       sram_capture_clk,
  output logic [1:0] sram_reset,
  output logic [2:0] pll_locked
);

  logic tx_locked, core_locked, sram_locked;

  /* verilator lint_off PINCONNECTEMPTY */  // unused PLL outputs are left open

  // tx: 25 MHz / 1 x 5 = VCO 625 MHz, / 5 = 125 MHz. PFD 25 MHz.
  // CLKOS is 1.25 VCO periods (2 ns, 90 degrees) later than CLKOP, one coarse
  // phase step and two of eight fine steps.
  (* FREQUENCY_PIN_CLKI = "25" *)
  (* FREQUENCY_PIN_CLKOP = "125" *)
  (* FREQUENCY_PIN_CLKOS = "125" *)
  (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *)
  (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .PLLRST_ENA("DISABLED"), .INTFB_WAKE("DISABLED"), .STDBY_ENABLE("DISABLED"),
    .DPHASE_SOURCE("DISABLED"),
    .OUTDIVIDER_MUXA("DIVA"), .OUTDIVIDER_MUXB("DIVB"),
    .OUTDIVIDER_MUXC("DIVC"), .OUTDIVIDER_MUXD("DIVD"),
    .CLKI_DIV(1), .CLKFB_DIV(5), .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(5), .CLKOP_CPHASE(2), .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(5), .CLKOS_CPHASE(3), .CLKOS_FPHASE(2)
  ) tx_pll (
    .CLKI(clk25_left), .CLKFB(tx_clk), .RST(1'b0), .STDBY(1'b0),
    .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b1), .PHASESTEP(1'b1),
    .PHASELOADREG(1'b1), .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0),
    .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(tx_clk), .CLKOS(tx_clk_90), .CLKOS2(), .CLKOS3(),
    .LOCK(tx_locked), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  // core: 25 MHz / 5 x 18 = VCO 630 MHz, / 7 = 90 MHz. PFD 5 MHz.
  (* FREQUENCY_PIN_CLKI = "25" *)
  (* FREQUENCY_PIN_CLKOP = "90" *)
  (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *)
  (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .PLLRST_ENA("DISABLED"), .INTFB_WAKE("DISABLED"), .STDBY_ENABLE("DISABLED"),
    .DPHASE_SOURCE("DISABLED"),
    .OUTDIVIDER_MUXA("DIVA"), .OUTDIVIDER_MUXB("DIVB"),
    .OUTDIVIDER_MUXC("DIVC"), .OUTDIVIDER_MUXD("DIVD"),
    .CLKI_DIV(5), .CLKFB_DIV(18), .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(7), .CLKOP_CPHASE(3), .CLKOP_FPHASE(0)
  ) core_pll (
    .CLKI(clk25_right), .CLKFB(core_clk), .RST(1'b0), .STDBY(1'b0),
    .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b1), .PHASESTEP(1'b1),
    .PHASELOADREG(1'b1), .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0),
    .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(core_clk), .CLKOS(), .CLKOS2(), .CLKOS3(),
    .LOCK(core_locked), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  // sram: 25 MHz / 3 x 16 = VCO 666.67 MHz, / 5 = 133.33 MHz. PFD 8.33 MHz.
  // The capture copy is 90 degrees late, an assumed phase until the SRAM read
  // timing budget fixes it.
  (* FREQUENCY_PIN_CLKI = "25" *)
  (* FREQUENCY_PIN_CLKOP = "133.333" *)
  (* FREQUENCY_PIN_CLKOS = "133.333" *)
  (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *)
  (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .PLLRST_ENA("DISABLED"), .INTFB_WAKE("DISABLED"), .STDBY_ENABLE("DISABLED"),
    .DPHASE_SOURCE("DISABLED"),
    .OUTDIVIDER_MUXA("DIVA"), .OUTDIVIDER_MUXB("DIVB"),
    .OUTDIVIDER_MUXC("DIVC"), .OUTDIVIDER_MUXD("DIVD"),
    .CLKI_DIV(3), .CLKFB_DIV(16), .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(5), .CLKOP_CPHASE(2), .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(5), .CLKOS_CPHASE(3), .CLKOS_FPHASE(2)
  ) sram_pll (
    .CLKI(clk25_top), .CLKFB(sram_clk), .RST(1'b0), .STDBY(1'b0),
    .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b1), .PHASESTEP(1'b1),
    .PHASELOADREG(1'b1), .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0),
    .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(sram_clk), .CLKOS(sram_capture_clk), .CLKOS2(), .CLKOS3(),
    .LOCK(sram_locked), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  /* verilator lint_on PINCONNECTEMPTY */

  // Domain resets
  logic tx_hold, core_hold, sram_hold;
  logic [2:0] tx_release, core_release;

  assign tx_hold = !tx_locked || !system_reset_n;
  assign core_hold = !core_locked || !system_reset_n;
  assign sram_hold = !sram_locked || !system_reset_n;

  always_ff @(posedge tx_clk or posedge tx_hold) begin
    if (tx_hold)
      tx_release <= '1;
    else
      tx_release <= {tx_release[1:0], 1'b0};
  end

  always_ff @(posedge core_clk or posedge core_hold) begin
    if (core_hold)
      core_release <= '1;
    else
      core_release <= {core_release[1:0], 1'b0};
  end

  // The two SRAM controllers lie on opposite sides of the die, so each takes its own copy.
  reset_tree #(.STAGES(3), .COPIES(2)) sram_reset_tree (.clk(sram_clk), .async_reset(sram_hold), .reset(sram_reset));

  assign tx_reset = tx_release[2];
  assign core_reset = core_release[2];

  // Lock status in core, bit order of the STATUS register
  sync_bit tx_locked_sync   (.clk(core_clk), .reset(core_reset), .d(tx_locked),   .q(pll_locked[0]));
  sync_bit core_locked_sync (.clk(core_clk), .reset(core_reset), .d(core_locked), .q(pll_locked[1]));
  sync_bit sram_locked_sync (.clk(core_clk), .reset(core_reset), .d(sram_locked), .q(pll_locked[2]));

endmodule
