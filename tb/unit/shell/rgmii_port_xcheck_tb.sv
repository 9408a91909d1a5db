// Four-state check of rgmii_port: no unknown control output after reset,
// with the RX clock running on one port and absent on the other
`timescale 1ps / 1ps

module rgmii_port_xcheck_tb;
  import synproxy_pkg::*;

  logic tx_clk = 1'b0, tx_clk_90 = 1'b0, core_clk = 1'b0, rxc = 1'b0;
  logic tx_reset = 1'b1, core_reset = 1'b1;
  integer errors = 0;

  always #4000 tx_clk = ~tx_clk;
  always @(tx_clk) tx_clk_90 <= #2000 tx_clk;
  always #5555 core_clk = ~core_clk;
  always #4001 rxc = ~rxc;

  logic [1:0] rgmii_txc, rgmii_tx_ctl, rx_valid, tx_ready, tx_backlog_high, rx_clock_ok;
  logic [7:0] rgmii_txd;
  lane_t      rx_word [2];
  logic [5:0] events [2];

  // Port 0 sees a running RXC, port 1 none.
  rgmii_port #(.PORT(0), .CHECK_WINDOW_LOG2(10)) running (
    .rgmii_rxc(rxc), .rgmii_rx_ctl(1'b0), .rgmii_rxd(4'h0),
    .rgmii_txc(rgmii_txc[0]), .rgmii_tx_ctl(rgmii_tx_ctl[0]), .rgmii_txd(rgmii_txd[3:0]),
    .tx_clk, .tx_clk_90, .tx_reset, .core_clk, .core_reset,
    .rx_valid(rx_valid[0]), .rx_ready(1'b1), .rx_word(rx_word[0]),
    .tx_valid(1'b0), .tx_ready(tx_ready[0]), .tx_word(20'h0),
    .tx_backlog_high(tx_backlog_high[0]), .rx_clock_ok(rx_clock_ok[0]), .events(events[0])
  );

  rgmii_port #(.PORT(1), .CHECK_WINDOW_LOG2(10)) absent (
    .rgmii_rxc(1'b0), .rgmii_rx_ctl(1'b0), .rgmii_rxd(4'h0),
    .rgmii_txc(rgmii_txc[1]), .rgmii_tx_ctl(rgmii_tx_ctl[1]), .rgmii_txd(rgmii_txd[7:4]),
    .tx_clk, .tx_clk_90, .tx_reset, .core_clk, .core_reset,
    .rx_valid(rx_valid[1]), .rx_ready(1'b1), .rx_word(rx_word[1]),
    .tx_valid(1'b0), .tx_ready(tx_ready[1]), .tx_word(20'h0),
    .tx_backlog_high(tx_backlog_high[1]), .rx_clock_ok(rx_clock_ok[1]), .events(events[1])
  );

  always @(posedge core_clk)
    if (!core_reset && ^{rx_valid, tx_ready, tx_backlog_high, rx_clock_ok, events[0], events[1]} === 1'bx) begin
      if (errors < 10)
        $display("ERROR at %0t ps: unknown core output rx_valid %b tx_ready %b backlog %b clock_ok %b events %b %b",
                 $time, rx_valid, tx_ready, tx_backlog_high, rx_clock_ok, events[0], events[1]);
      errors = errors + 1;
    end

  always @(posedge tx_clk)
    if (!tx_reset && ^rgmii_tx_ctl === 1'bx) begin
      if (errors < 10)
        $display("ERROR at %0t ps: unknown TX_CTL %b", $time, rgmii_tx_ctl);
      errors = errors + 1;
    end

  initial begin
    repeat (20) @(posedge core_clk);
    core_reset <= 1'b0;
    @(posedge tx_clk);
    tx_reset <= 1'b0;
    repeat (5000) @(posedge core_clk);
    if (rx_clock_ok !== 2'b01) begin
      $display("ERROR: rx_clock_ok %b, expected 01", rx_clock_ok);
      errors = errors + 1;
    end
    if (errors != 0) begin
      $display("FAIL rgmii_port four-state check");
      $fatal(1);
    end
    $display("PASS rgmii_port four-state check");
    $finish;
  end
endmodule
