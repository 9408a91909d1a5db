// Behavioural models of the ECP5 primitives used by the shell, for unit tests
`timescale 1ps / 1ps

// DDR input register: Q0 is D at a rising edge and Q1 is D at the falling edge
// after it, both presented at the next rising edge.
module IDDRX1F #(
  parameter GSR = "ENABLED"
) (
  input  logic D,
  input  logic SCLK,
  input  logic RST,
  output logic Q0,
  output logic Q1
);
  logic rise_sample, fall_sample;

  always @(posedge SCLK) rise_sample <= D;
  always @(negedge SCLK) fall_sample <= D;

  always @(posedge SCLK or posedge RST) begin
    if (RST) begin
      Q0 <= 1'b0;
      Q1 <= 1'b0;
    end else begin
      Q0 <= rise_sample;
      Q1 <= fall_sample;
    end
  end
endmodule

// DDR output register: D0 and D1 sampled at a rising edge drive Q for the high
// and the low half of the following cycle.
module ODDRX1F #(
  parameter GSR = "ENABLED"
) (
  input  logic SCLK,
  input  logic RST,
  input  logic D0,
  input  logic D1,
  output logic Q
);
  logic high_half, low_half;

  always @(posedge SCLK or posedge RST) begin
    if (RST) begin
      high_half <= 1'b0;
      low_half <= 1'b0;
    end else begin
      high_half <= D0;
      low_half <= D1;
    end
  end

  assign Q = SCLK ? high_half : low_half;
endmodule

// PLL: measures CLKI, then runs CLKOP and CLKOS from the divider and phase
// parameters. LOCK rises after 16 steady reference periods and falls when the
// reference stops for four of its periods.
module EHXPLLL #(
  parameter int CLKI_DIV = 1,
  parameter int CLKFB_DIV = 1,
  parameter int CLKOP_DIV = 8,
  parameter int CLKOS_DIV = 8,
  parameter int CLKOS2_DIV = 8,
  parameter int CLKOS3_DIV = 8,
  parameter CLKOP_ENABLE = "ENABLED",
  parameter CLKOS_ENABLE = "DISABLED",
  parameter CLKOS2_ENABLE = "DISABLED",
  parameter CLKOS3_ENABLE = "DISABLED",
  parameter int CLKOP_CPHASE = 0,
  parameter int CLKOS_CPHASE = 0,
  parameter int CLKOS2_CPHASE = 0,
  parameter int CLKOS3_CPHASE = 0,
  parameter int CLKOP_FPHASE = 0,
  parameter int CLKOS_FPHASE = 0,
  parameter int CLKOS2_FPHASE = 0,
  parameter int CLKOS3_FPHASE = 0,
  parameter FEEDBK_PATH = "CLKOP",
  parameter OUTDIVIDER_MUXA = "DIVA",
  parameter OUTDIVIDER_MUXB = "DIVB",
  parameter OUTDIVIDER_MUXC = "DIVC",
  parameter OUTDIVIDER_MUXD = "DIVD",
  parameter STDBY_ENABLE = "DISABLED",
  parameter DPHASE_SOURCE = "DISABLED",
  parameter PLLRST_ENA = "DISABLED",
  parameter INTFB_WAKE = "DISABLED"
) (
  input  logic CLKI, CLKFB, PHASESEL1, PHASESEL0, PHASEDIR, PHASESTEP, PHASELOADREG,
  input  logic STDBY, PLLWAKESYNC, RST, ENCLKOP, ENCLKOS, ENCLKOS2, ENCLKOS3,
  output logic CLKOP, CLKOS, CLKOS2, CLKOS3, LOCK, INTLOCK, REFCLK, CLKINTFB
);
  realtime reference_period = 0, last_edge = 0;
  int      steady = 0;
  logic    running = 1'b0;

  assign REFCLK = CLKI;
  assign INTLOCK = LOCK;
  assign CLKOS2 = 1'b0;
  assign CLKOS3 = 1'b0;
  assign CLKINTFB = 1'b0;

  initial begin
    CLKOP = 1'b0;
    CLKOS = 1'b0;
    LOCK = 1'b0;
  end

  always @(posedge CLKI) begin
    if (last_edge != 0) begin
      if (reference_period != 0 && ($realtime - last_edge) > 0.99 * reference_period
          && ($realtime - last_edge) < 1.01 * reference_period)
        steady = steady + 1;
      else
        steady = 0;
      reference_period = $realtime - last_edge;
    end
    last_edge = $realtime;
    if (steady >= 16 && !running) begin
      running = 1'b1;
      LOCK = 1'b1;
    end
  end

  // Loss of reference
  always begin
    #1000;
    if (running && $realtime - last_edge > 4 * reference_period) begin
      running = 1'b0;
      LOCK = 1'b0;
      steady = 0;
    end
  end

  // Outputs, phases in VCO periods from a common start
  realtime vco_period, op_half, os_half, os_offset;

  always @(posedge running) begin
    // Feedback from CLKOP makes CLKOP the reference times CLKFB_DIV / CLKI_DIV.
    vco_period = reference_period * CLKI_DIV / CLKFB_DIV / CLKOP_DIV;
    op_half = vco_period * CLKOP_DIV / 2.0;
    os_half = vco_period * CLKOS_DIV / 2.0;
    os_offset = vco_period * ((CLKOS_CPHASE - CLKOP_CPHASE) + (CLKOS_FPHASE - CLKOP_FPHASE) / 8.0);
    fork
      while (running) begin
        CLKOP = 1'b1;
        #(op_half);
        CLKOP = 1'b0;
        #(op_half);
      end
      if (CLKOS_ENABLE == "ENABLED") begin
        #(os_offset);
        while (running) begin
          CLKOS = 1'b1;
          #(os_half);
          CLKOS = 1'b0;
          #(os_half);
        end
      end
    join_none
  end
endmodule
