// RX clock presence and frequency check
//
// RXC is divided by eight in its own domain, and core counts the edges of the
// divided clock over a window of core cycles. The clock is good after two
// consecutive windows inside the limits and bad after one window outside.
module mac_clock_check #(
  parameter int WINDOW_LOG2 = 14,
  parameter int LOW_EDGES = 5632,
  parameter int HIGH_EDGES = 5745
) (
  input  logic rx_clk,
  input  logic rx_monitor_reset,
  input  logic core_clk,
  input  logic core_reset,
  output logic clock_ok
);

  localparam int COUNT_W = WINDOW_LOG2;

  // Divider in the RX domain
  logic [2:0] divider;

  always_ff @(posedge rx_clk) begin
    if (rx_monitor_reset)
      divider <= '0;
    else
      divider <= divider + 1'b1;
  end

  // Edge count in core
  logic divided_sync, divided_seen;
  logic [WINDOW_LOG2-1:0] window;
  logic [COUNT_W-1:0] edges;
  logic in_limits, previous_good;

  sync_bit divided_crossing (.clk(core_clk), .reset(core_reset), .d(divider[2]), .q(divided_sync));

  assign in_limits = edges >= COUNT_W'(LOW_EDGES) && edges <= COUNT_W'(HIGH_EDGES);

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      divided_seen <= 1'b0;
      window <= '0;
      edges <= '0;
      previous_good <= 1'b0;
      clock_ok <= 1'b0;
    end else begin
      divided_seen <= divided_sync;
      window <= window + 1'b1;
      if (window == '1) begin
        edges <= '0;
        previous_good <= in_limits;
        clock_ok <= in_limits && previous_good;
      end else if (divided_sync != divided_seen && edges != '1) begin
        edges <= edges + 1'b1;
      end
    end
  end

endmodule
