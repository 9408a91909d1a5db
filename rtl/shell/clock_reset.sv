// Stub: PLLs and domain resets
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
  output logic       sram_reset,
  output logic [2:0] pll_locked
);
  assign tx_clk = clk25_left;
  assign tx_clk_90 = clk25_left;
  assign core_clk = clk25_right;
  assign sram_clk = clk25_top;
  assign sram_capture_clk = clk25_top;
  assign tx_reset = ~system_reset_n;
  assign core_reset = ~system_reset_n;
  assign sram_reset = ~system_reset_n;
  assign pll_locked = '1;
endmodule
