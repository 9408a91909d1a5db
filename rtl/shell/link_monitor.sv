// Stub: PHY management and link monitor
module link_monitor (
  input  logic       clk,
  input  logic       reset,
  input  logic       tick,
  input  logic [7:0] rx_clock_ok,
  output logic [1:0] phy_mdc,
  inout  wire  [1:0] phy_mdio,
  output logic [7:0] phy_reset_n,
  input  logic [7:0] phy_interrupt_n
);
  assign phy_mdc = '0;
  assign phy_reset_n = {8{~reset}};
endmodule
