// Probe top level for RGMII pin timing: the clocks and one client and one server port on their pins
module io_probe
  import synproxy_pkg::*;
#(
  parameter int CLIENT_PORT = 0,
  parameter int SERVER_PORT = 4
) (
  input  logic        clk25_left,
  input  logic        clk25_right,
  input  logic        clk25_top,
  input  logic        system_reset_n,

  /* verilator lint_off UNUSEDSIGNAL */  // only the pins of the two probed ports are read
  input  logic [7:0]  rgmii_rxc,
  input  logic [7:0]  rgmii_rx_ctl,
  input  logic [31:0] rgmii_rxd,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  rgmii_txc,
  output logic [7:0]  rgmii_tx_ctl,
  output logic [31:0] rgmii_txd,

  output logic [7:0]  led_n
);

  // Clocks and domain resets
  logic tx_clk, tx_clk_90, tx_reset, core_clk, core_reset;
  logic [2:0] pll_locked;

  /* verilator lint_off PINCONNECTEMPTY */  // the SRAM clocks only keep their PLL in the netlist
  clock_reset clocks (
    .clk25_left, .clk25_right, .clk25_top, .system_reset_n,
    .tx_clk, .tx_clk_90, .tx_reset,
    .core_clk, .core_reset,
    .sram_clk(), .sram_capture_clk(), .sram_reset(),
    .pll_locked
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Probed ports, bridged to each other in core
  /* verilator lint_off UNUSEDSIGNAL */  // the entries of the idle ports are tied off and never read
  logic [PORTS-1:0]      rx_valid, tx_ready, tx_backlog_high, rx_clock_ok;
  lane_t [PORTS-1:0]     rx_word;
  logic [PORTS-1:0][5:0] mac_events;
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    if (p == CLIENT_PORT || p == SERVER_PORT) begin : g_probed
      localparam int TWIN = p == CLIENT_PORT ? SERVER_PORT : CLIENT_PORT;

      rgmii_port #(.PORT(p)) mac (
        .rgmii_rxc(rgmii_rxc[p]), .rgmii_rx_ctl(rgmii_rx_ctl[p]), .rgmii_rxd(rgmii_rxd[4*p +: 4]),
        .rgmii_txc(rgmii_txc[p]), .rgmii_tx_ctl(rgmii_tx_ctl[p]), .rgmii_txd(rgmii_txd[4*p +: 4]),
        .tx_clk, .tx_clk_90, .tx_reset,
        .core_clk, .core_reset,
        .rx_valid(rx_valid[p]), .rx_ready(tx_ready[TWIN]), .rx_word(rx_word[p]),
        .tx_valid(rx_valid[TWIN]), .tx_ready(tx_ready[p]), .tx_word(rx_word[TWIN]),
        .tx_backlog_high(tx_backlog_high[p]),
        .rx_clock_ok(rx_clock_ok[p]),
        .events(mac_events[p])
      );
    end else begin : g_idle
      assign rgmii_txc[p] = 1'b0;
      assign rgmii_tx_ctl[p] = 1'b0;
      assign rgmii_txd[4*p +: 4] = 4'd0;
      assign {rx_valid[p], tx_ready[p], tx_backlog_high[p], rx_clock_ok[p], mac_events[p], rx_word[p]} = '0;
    end
  end

  // Event parity, so every event output stays in the netlist
  logic [1:0] event_parity;

  always_ff @(posedge core_clk) begin
    if (core_reset)
      event_parity <= '0;
    else
      event_parity <= event_parity ^ {^mac_events[SERVER_PORT], ^mac_events[CLIENT_PORT]};
  end

  // Status LEDs, active low
  assign led_n = ~{rx_clock_ok[SERVER_PORT], rx_clock_ok[CLIENT_PORT],
                   tx_backlog_high[SERVER_PORT] || tx_backlog_high[CLIENT_PORT], event_parity, pll_locked};

endmodule
