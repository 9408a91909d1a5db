// Stub: RGMII MAC with its FIFOs
module rgmii_port
  import synproxy_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic       rgmii_rxc,
  input  logic       rgmii_rx_ctl,
  input  logic [3:0] rgmii_rxd,
  output logic       rgmii_txc,
  output logic       rgmii_tx_ctl,
  output logic [3:0] rgmii_txd,
  input  logic       tx_clk,
  input  logic       tx_clk_90,
  input  logic       tx_reset,
  input  logic       core_clk,
  input  logic       core_reset,
  output logic       rx_valid,
  input  logic       rx_ready,
  output lane_t      rx_word,
  input  logic       tx_valid,
  output logic       tx_ready,
  input  lane_t      tx_word,
  output logic       tx_backlog_high,
  output logic       rx_clock_ok,
  output logic [5:0] events
);
  assign rgmii_txc = tx_clk_90;
  assign rgmii_tx_ctl = 1'b0;
  assign rgmii_txd = '0;
  assign rx_valid = 1'b0;
  assign rx_word = '0;
  assign tx_ready = 1'b0;
  assign tx_backlog_high = 1'b0;
  assign rx_clock_ok = 1'b0;
  assign events = '0;
endmodule
