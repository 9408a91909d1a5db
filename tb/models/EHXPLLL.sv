// ECP5 PLL, behavioural simulation model
`timescale 1ps / 1fs
module EHXPLLL #(
  parameter CLKI_DIV = 1,
  parameter CLKFB_DIV = 1,
  parameter CLKOP_DIV = 8,
  parameter CLKOS_DIV = 8,
  parameter CLKOS2_DIV = 8,
  parameter CLKOS3_DIV = 8,
  parameter CLKOP_ENABLE = "ENABLED",
  parameter CLKOS_ENABLE = "DISABLED",
  parameter CLKOS2_ENABLE = "DISABLED",
  parameter CLKOS3_ENABLE = "DISABLED",
  parameter CLKOP_CPHASE = 0,
  parameter CLKOS_CPHASE = 0,
  parameter CLKOS2_CPHASE = 0,
  parameter CLKOS3_CPHASE = 0,
  parameter CLKOP_FPHASE = 0,
  parameter CLKOS_FPHASE = 0,
  parameter CLKOS2_FPHASE = 0,
  parameter CLKOS3_FPHASE = 0,
  parameter FEEDBK_PATH = "CLKOP",
  parameter CLKOP_TRIM_POL = "RISING",
  parameter CLKOP_TRIM_DELAY = 0,
  parameter CLKOS_TRIM_POL = "RISING",
  parameter CLKOS_TRIM_DELAY = 0,
  parameter OUTDIVIDER_MUXA = "DIVA",
  parameter OUTDIVIDER_MUXB = "DIVB",
  parameter OUTDIVIDER_MUXC = "DIVC",
  parameter OUTDIVIDER_MUXD = "DIVD",
  parameter PLL_LOCK_MODE = 0,
  parameter PLL_LOCK_DELAY = 200,
  parameter STDBY_ENABLE = "DISABLED",
  parameter REFIN_RESET = "DISABLED",
  parameter SYNC_ENABLE = "DISABLED",
  parameter INT_LOCK_STICKY = "ENABLED",
  parameter DPHASE_SOURCE = "DISABLED",
  parameter PLLRST_ENA = "DISABLED",
  parameter INTFB_WAKE = "DISABLED"
) (
  input  CLKI,
  input  CLKFB,
  input  PHASESEL1,
  input  PHASESEL0,
  input  PHASEDIR,
  input  PHASESTEP,
  input  PHASELOADREG,
  input  STDBY,
  input  PLLWAKESYNC,
  input  RST,
  input  ENCLKOP,
  input  ENCLKOS,
  input  ENCLKOS2,
  input  ENCLKOS3,
  output logic CLKOP,
  output logic CLKOS,
  output logic CLKOS2,
  output logic CLKOS3,
  output logic LOCK,
  output logic INTLOCK,
  output logic REFCLK,
  output logic CLKINTFB
);

`ifdef VERILATOR
  import "DPI-C" function void tb_pll_report(input string path, input real clkop_mhz, input real clkos_mhz,
                                             input real clkos2_mhz, input real clkos3_mhz);
  import "DPI-C" function bit tb_pll_hold_unlocked(input string path);
`endif

  // The model locks after this many steady reference cycles, far sooner than the device, to keep
  // simulations short.
  localparam int LOCK_CYCLES = 32;

  // Divider of the output that closes the feedback loop
  localparam int FEEDBACK_DIV = (FEEDBK_PATH == "CLKOP" || FEEDBK_PATH == "INT_OP") ? CLKOP_DIV :
                                (FEEDBK_PATH == "CLKOS" || FEEDBK_PATH == "INT_OS") ? CLKOS_DIV :
                                (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2") ? CLKOS2_DIV :
                                (FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3") ? CLKOS3_DIV : 0;

  initial begin
    if (FEEDBACK_DIV == 0) $fatal(1, "EHXPLLL model: feedback path %s is not modelled", FEEDBK_PATH);
    if (DPHASE_SOURCE == "ENABLED") $display("EHXPLLL model %m: dynamic phase steps are ignored");
  end

  // Phase of an output in VCO periods; CPHASE = DIV - 1 is zero degrees
  function automatic real phase_of(input int cphase, input int fphase, input int divider);
    return real'(cphase - (divider - 1)) + real'(fphase) / 8.0;
  endfunction

  function automatic real frequency(input string enable, input int divider);
    return (enable == "ENABLED") ? 1.0e6 / (vco_period * real'(divider)) : 0.0;
  endfunction

  // Reference measurement and lock
  realtime last_reference_edge;
  real reference_period;
  int steady_cycles;
  int lock_count;
  logic held;
  logic running;
  real vco_period;
  realtime origin;

  wire in_reset = RST || (STDBY_ENABLE == "ENABLED" && STDBY);

  assign REFCLK = CLKI;
  assign INTLOCK = LOCK;
  assign CLKINTFB = CLKOP;

  initial begin
    last_reference_edge = 0;
    reference_period = 0;
    steady_cycles = 0;
    lock_count = 0;
    held = 1'b0;
    running = 1'b0;
    LOCK = 1'b0;
    vco_period = 0;
    origin = 0;
  end

  always @(posedge CLKI) begin
    real period;
    period = $realtime - last_reference_edge;
    last_reference_edge = $realtime;
    if (reference_period > 0 && period > 0.99 * reference_period && period < 1.01 * reference_period)
      steady_cycles = steady_cycles + 1;
    else
      steady_cycles = 0;
    reference_period = period;

`ifdef VERILATOR
    held = tb_pll_hold_unlocked($sformatf("%m"));
`endif

    if (in_reset || steady_cycles < 2) begin
      running = 1'b0;
      lock_count = 0;
    end else begin
      if (!running) begin
        vco_period = reference_period * real'(CLKI_DIV) / (real'(CLKFB_DIV) * real'(FEEDBACK_DIV));
        origin = $realtime;
        running = 1'b1;
      end
      lock_count = held ? 0 : lock_count + 1;
    end

    if (lock_count >= LOCK_CYCLES && !LOCK) begin
      LOCK = 1'b1;
`ifdef VERILATOR
      tb_pll_report($sformatf("%m"), frequency(CLKOP_ENABLE, CLKOP_DIV), frequency(CLKOS_ENABLE, CLKOS_DIV),
                    frequency(CLKOS2_ENABLE, CLKOS2_DIV), frequency(CLKOS3_ENABLE, CLKOS3_DIV));
`endif
    end else if (lock_count < LOCK_CYCLES) begin
      LOCK = 1'b0;
    end
  end

  // Lock is lost at once when the PLL is reset; the outputs stop at their next edge.
  always @(posedge in_reset) begin
    running = 1'b0;
    lock_count = 0;
    LOCK = 1'b0;
  end

  // Output dividers
  // Edges are placed at absolute times from the origin, so rounding never accumulates. A disabled
  // output stays low, as on the device.
  `define EHXPLLL_OUTPUT(port, enable, divider, cphase, fphase) \
    if (enable == "ENABLED") begin : port``_divider \
      initial port = 1'b0; \
      always begin \
        real half; \
        real first; \
        longint count; \
        if (!running) begin \
          port = 1'b0; \
          @(posedge running); \
        end \
        half = vco_period * real'(divider) / 2.0; \
        first = origin + phase_of(cphase, fphase, divider) * vco_period + 2.0 * half; \
        count = 0; \
        while (running) begin \
          #(first + real'(count) * half - $realtime); \
          if (running) port = (count % 2 == 0); \
          count = count + 1; \
        end \
      end \
    end else begin : port``_off \
      assign port = 1'b0; \
    end

  `EHXPLLL_OUTPUT(CLKOP, CLKOP_ENABLE, CLKOP_DIV, CLKOP_CPHASE, CLKOP_FPHASE)
  `EHXPLLL_OUTPUT(CLKOS, CLKOS_ENABLE, CLKOS_DIV, CLKOS_CPHASE, CLKOS_FPHASE)
  `EHXPLLL_OUTPUT(CLKOS2, CLKOS2_ENABLE, CLKOS2_DIV, CLKOS2_CPHASE, CLKOS2_FPHASE)
  `EHXPLLL_OUTPUT(CLKOS3, CLKOS3_ENABLE, CLKOS3_DIV, CLKOS3_CPHASE, CLKOS3_FPHASE)

  `undef EHXPLLL_OUTPUT

endmodule
