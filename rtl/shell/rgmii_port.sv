// RGMII MAC with its FIFOs
//
// The RX MAC runs on the port's own RXC and writes lane words into the RX FIFO
// as they arrive. The TX MAC runs on the shared tx clock and reads the TX FIFO.
// Core checks RXC and holds the RX domain and both sides of the RX FIFO in
// reset while it is absent or off frequency. Events cross into core through
// toggle synchronizers.
module rgmii_port
  import synproxy_pkg::*;
#(
  /* verilator lint_off UNUSEDPARAM */  // PORT names the instance, the MAC is the same on every port
  parameter int PORT = 0,
  /* verilator lint_on UNUSEDPARAM */
  parameter int FIFO_DEPTH_LOG2 = 10,
  parameter int GAP_LEVEL = 28,
  parameter int DROP_LEVEL = 58,
  parameter int RXC_KHZ = 125_000,
  parameter int CORE_KHZ = 90_000,
  parameter int RXC_TOLERANCE_PERMILLE = 10,
  parameter int CHECK_WINDOW_LOG2 = 14,
  parameter int RX_DELAY_STEPS = 40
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
  /* verilator lint_off SYNCASYNCNET */  // also the asynchronous source of the RX and TX reset synchronizers
  input  logic       core_reset,
  /* verilator lint_on SYNCASYNCNET */
  output logic       rx_valid,
  input  logic       rx_ready,
  output lane_t      rx_word,
  input  logic       tx_valid,
  output logic       tx_ready,
  input  lane_t      tx_word,
  output logic       tx_backlog_high,
  output logic       tx_backlog_empty,
  output logic       rx_clock_ok,
  output logic [5:0] events
);

  // Local reset bridges
  // The domain resets come from one synchronizer for the whole device, so this
  // unit releases its own copies and keeps the release paths inside its region.
  // The receive lane, the TX FIFO and the monitors each take their own copy,
  // so that no one register drives the whole unit.
  logic [2:0] core_copies, tx_copies;
  logic       core_local_reset, core_tx_fifo_reset;
  /* verilator lint_off SYNCASYNCNET */  // also the asynchronous source of the RX monitor and TX event synchronizers
  logic       core_monitor_reset;
  /* verilator lint_on SYNCASYNCNET */
  logic       tx_local_reset, tx_fifo_reset, tx_crossing_reset;

  reset_tree #(.COPIES(3)) core_reset_bridge (.clk(core_clk), .async_reset(core_reset), .reset(core_copies));
  reset_tree #(.COPIES(3)) tx_reset_bridge (.clk(tx_clk), .async_reset(tx_reset), .reset(tx_copies));

  assign {core_monitor_reset, core_tx_fifo_reset, core_local_reset} = core_copies;
  assign {tx_crossing_reset, tx_fifo_reset, tx_local_reset} = tx_copies;

  // Limits on the edges of RXC / 8 in a window of core cycles. Each edge is
  // four RXC cycles, so at 125 and 90 MHz a window of 16,384 holds 5,689 and
  // the limits at 1 % are 5,632 and 5,745.
  localparam longint WINDOW_SCALED = longint'(2) ** CHECK_WINDOW_LOG2 * RXC_KHZ;
  localparam longint EDGE_SCALE = longint'(CORE_KHZ) * 4 * 1000;
  localparam int LOW_EDGES = int'(WINDOW_SCALED * (longint'(1000) - longint'(RXC_TOLERANCE_PERMILLE)) / EDGE_SCALE);
  localparam int HIGH_EDGES = int'(WINDOW_SCALED * (longint'(1000) + longint'(RXC_TOLERANCE_PERMILLE)) / EDGE_SCALE);

  // RX clock check and RX domain reset
  logic rx_monitor_reset, rx_reset_request, rx_reset;

  reset_sync rx_monitor_reset_sync (.clk(rgmii_rxc), .async_reset(core_monitor_reset), .reset(rx_monitor_reset));

  mac_clock_check #(
    .WINDOW_LOG2(CHECK_WINDOW_LOG2), .LOW_EDGES(LOW_EDGES), .HIGH_EDGES(HIGH_EDGES)
  ) rx_clock_check (
    .rx_clk(rgmii_rxc), .rx_monitor_reset,
    .core_clk, .core_reset(core_monitor_reset), .clock_ok(rx_clock_ok)
  );

  always_ff @(posedge core_clk) begin
    if (core_monitor_reset)
      rx_reset_request <= 1'b1;
    else
      rx_reset_request <= !rx_clock_ok;
  end

  reset_sync rx_reset_sync (.clk(rgmii_rxc), .async_reset(rx_reset_request), .reset(rx_reset));

  // RGMII receive: rising edge carries RXD[3:0] and RX_DV, falling edge
  // RXD[7:4] and RX_DV XOR RX_ER
  logic [3:0] rxd_rise, rxd_fall;
  logic       rx_ctl_rise, rx_ctl_fall;

  // RXC reaches the IDDR through the primary clock tree, later than the data does. The data is
  // delayed by RX_DELAY_STEPS to move the hold margin into the centred window (clock and reset
  // plan, section "RGMII timing"). The factory-set delay modes configure no delay with these tools.
  logic       rx_ctl_delayed;
  logic [3:0] rxd_delayed;

  DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(RX_DELAY_STEPS)) rx_ctl_delay (.A(rgmii_rx_ctl), .Z(rx_ctl_delayed));
  IDDRX1F rx_ctl_ddr (.D(rx_ctl_delayed), .SCLK(rgmii_rxc), .RST(1'b0), .Q0(rx_ctl_rise), .Q1(rx_ctl_fall));

  for (genvar i = 0; i < 4; i++) begin : g_rxd
    DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(RX_DELAY_STEPS)) rxd_delay (.A(rgmii_rxd[i]), .Z(rxd_delayed[i]));
    IDDRX1F rxd_ddr (.D(rxd_delayed[i]), .SCLK(rgmii_rxc), .RST(1'b0), .Q0(rxd_rise[i]), .Q1(rxd_fall[i]));
  end

  // RX MAC
  logic  rx_write_valid, rx_write_ready;
  lane_t rx_write_word;
  logic  rx_frame_event, rx_fcs_error_event, rx_overflow_event;

  mac_rx receiver (
    .clk(rgmii_rxc), .reset(rx_reset),
    .rx_dv(rx_ctl_rise), .rx_er(rx_ctl_rise ^ rx_ctl_fall), .rx_byte({rxd_fall, rxd_rise}),
    .write_valid(rx_write_valid), .write_ready(rx_write_ready), .write_word(rx_write_word),
    .frame_event(rx_frame_event), .fcs_error_event(rx_fcs_error_event),
    .overflow_event(rx_overflow_event)
  );

  // RX FIFO
  logic  rx_core_hold, fifo_rx_valid, fifo_rx_ready;
  lane_t fifo_rx_word;

  assign rx_core_hold = core_local_reset || rx_reset_request;

  /* verilator lint_off PINCONNECTEMPTY */  // the writer of the RX FIFO has no use for its level
  async_fifo #(.WIDTH(LANE_W), .DEPTH_LOG2(FIFO_DEPTH_LOG2)) rx_fifo (
    .write_clk(rgmii_rxc), .write_reset(rx_reset),
    .write_valid(rx_write_valid), .write_ready(rx_write_ready), .write_data(rx_write_word),
    .write_level(),
    .read_clk(core_clk), .read_reset(rx_core_hold),
    .read_valid(fifo_rx_valid), .read_ready(fifo_rx_ready), .read_data(fifo_rx_word)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // A frame cut by an RX domain reset is closed with a bad end, so the lane
  // never shows a frame without its end.
  logic  rx_in_frame, rx_terminate;
  lane_t closing_word;

  // sof, eof, odd, good, data
  assign closing_word = {1'b0, 1'b1, 1'b1, 1'b0, 16'h0000};

  assign rx_terminate = rx_reset_request && rx_in_frame && !core_local_reset;
  assign rx_valid = fifo_rx_valid || rx_terminate;
  assign rx_word = rx_terminate ? closing_word : fifo_rx_word;
  assign fifo_rx_ready = rx_ready;

  always_ff @(posedge core_clk) begin
    if (core_local_reset)
      rx_in_frame <= 1'b0;
    else if (rx_valid && rx_ready)
      rx_in_frame <= !rx_word.eof;
  end

  // TX FIFO and backlog
  logic [FIFO_DEPTH_LOG2:0] tx_level;
  logic  tx_read_valid, tx_read_ready;
  lane_t tx_read_word;

  async_fifo #(.WIDTH(LANE_W), .DEPTH_LOG2(FIFO_DEPTH_LOG2)) tx_fifo (
    .write_clk(core_clk), .write_reset(core_tx_fifo_reset),
    .write_valid(tx_valid), .write_ready(tx_ready), .write_data(tx_word),
    .write_level(tx_level),
    .read_clk(tx_clk), .read_reset(tx_fifo_reset),
    .read_valid(tx_read_valid), .read_ready(tx_read_ready), .read_data(tx_read_word)
  );

  // Backlog levels
  // The gap level sits below the drop level, so drift is worked off by shortened gaps before a
  // frame is dropped. Only the gap level crosses into tx. The egress arbiter reads the drop level
  // and the empty flag in core, and starts a replayed segment only on an empty FIFO.
  if (GAP_LEVEL >= DROP_LEVEL || DROP_LEVEL >= 2 ** FIFO_DEPTH_LOG2) begin : g_level_order
    $error("rgmii_port: GAP_LEVEL %0d must lie below DROP_LEVEL %0d, and both inside the TX FIFO",
           GAP_LEVEL, DROP_LEVEL);
  end

  logic gap_backlog_high;

  always_ff @(posedge core_clk) begin
    if (core_tx_fifo_reset) begin
      gap_backlog_high <= 1'b0;
      tx_backlog_high <= 1'b0;
      tx_backlog_empty <= 1'b0;
    end else begin
      gap_backlog_high <= tx_level > (FIFO_DEPTH_LOG2 + 1)'(GAP_LEVEL);
      tx_backlog_high <= tx_level > (FIFO_DEPTH_LOG2 + 1)'(DROP_LEVEL);
      tx_backlog_empty <= tx_level == '0;
    end
  end

  logic tx_backlog_sync;

  sync_bit backlog_crossing (.clk(tx_clk), .reset(tx_crossing_reset), .d(gap_backlog_high), .q(tx_backlog_sync));

  // TX MAC
  logic       tx_en;
  logic [7:0] tx_byte;
  logic       tx_frame_event, tx_underrun_event, tx_gap_event;

  mac_tx transmitter (
    .clk(tx_clk), .reset(tx_local_reset),
    .read_valid(tx_read_valid), .read_ready(tx_read_ready), .read_word(tx_read_word),
    .backlog_high(tx_backlog_sync),
    .tx_en, .tx_byte,
    .frame_event(tx_frame_event), .underrun_event(tx_underrun_event),
    .gap_shortened_event(tx_gap_event)
  );

  // RGMII transmit: TXC from the 90 degree clock, so its edges sit in the
  // middle of the data eye
  ODDRX1F tx_ctl_ddr (.SCLK(tx_clk), .RST(1'b0), .D0(tx_en), .D1(tx_en), .Q(rgmii_tx_ctl));

  for (genvar i = 0; i < 4; i++) begin : g_txd
    ODDRX1F txd_ddr (.SCLK(tx_clk), .RST(1'b0), .D0(tx_byte[i]), .D1(tx_byte[i + 4]), .Q(rgmii_txd[i]));
  end

  ODDRX1F txc_ddr (.SCLK(tx_clk_90), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(rgmii_txc));

  // Events into core. The RX toggles are reset with the RX domain, while core
  // already holds their far side. The TX toggles are reset only with core,
  // because a tx reset alone must not flip them.
  logic tx_event_reset, tx_in_reset, tx_event_hold;

  reset_sync tx_event_reset_sync (.clk(tx_clk), .async_reset(core_monitor_reset), .reset(tx_event_reset));
  sync_bit #(.RESET_VALUE(1'b1)) tx_reset_crossing (.clk(core_clk), .reset(core_monitor_reset), .d(tx_crossing_reset), .q(tx_in_reset));

  assign tx_event_hold = core_monitor_reset || tx_in_reset;

  pulse_sync rx_frame_crossing (
    .source_clk(rgmii_rxc), .source_reset(rx_reset), .pulse(rx_frame_event),
    .destination_clk(core_clk), .destination_reset(rx_core_hold), .pulse_out(events[PC_RX_FRAMES])
  );
  pulse_sync rx_fcs_crossing (
    .source_clk(rgmii_rxc), .source_reset(rx_reset), .pulse(rx_fcs_error_event),
    .destination_clk(core_clk), .destination_reset(rx_core_hold), .pulse_out(events[PC_RX_FCS_ERRORS])
  );
  pulse_sync rx_overflow_crossing (
    .source_clk(rgmii_rxc), .source_reset(rx_reset), .pulse(rx_overflow_event),
    .destination_clk(core_clk), .destination_reset(rx_core_hold), .pulse_out(events[PC_RX_OVERFLOWS])
  );
  pulse_sync tx_frame_crossing (
    .source_clk(tx_clk), .source_reset(tx_event_reset), .pulse(tx_frame_event),
    .destination_clk(core_clk), .destination_reset(tx_event_hold), .pulse_out(events[PC_TX_FRAMES])
  );
  pulse_sync tx_underrun_crossing (
    .source_clk(tx_clk), .source_reset(tx_event_reset), .pulse(tx_underrun_event),
    .destination_clk(core_clk), .destination_reset(tx_event_hold), .pulse_out(events[PC_TX_UNDERRUNS])
  );
  pulse_sync tx_gap_crossing (
    .source_clk(tx_clk), .source_reset(tx_event_reset), .pulse(tx_gap_event),
    .destination_clk(core_clk), .destination_reset(tx_event_hold), .pulse_out(events[PC_TX_GAP_SHORTENED])
  );

endmodule
