// Tick, time and cookie slot counters, and the slot timelines of the IPv4 contexts
//
// An IPv4 context rebuilds its cookie from the slot timeline on which its ACK was checked. Beside
// the live counter the timebase keeps the retired timeline, the value that the counter had before
// the last write that replaced it, stepping with the counter. A host write only reloads the live
// counter while no context needs it, retires it while the retired timeline is free, and is refused
// while both are in use.
module timebase
  import synproxy_pkg::*;
#(
  parameter bit IPV6_ENABLE = 1'b0
) (
  input  logic              clk,
  input  logic              reset,
  input  logic [31:0]       tick_cycles,
  input  logic              time_load,
  input  logic [31:0]       time_load_value,
  input  logic              slot_load,
  input  logic [31:0]       slot_load_value,
  input  logic [LINKS-1:0]  slot_opened,        // a context opened, one cycle
  input  logic [LINKS-1:0]  slot_opened_epoch,  // the epoch that it keeps
  input  logic [LINKS-1:0]  slot_checking,      // a client segment other than a SYN in hand
  output logic              tick,
  output logic [31:0]       time_ticks,
  output logic [31:0]       slot_counter,
  output logic [31:0]       slot_retired,
  output logic              slot_epoch,
  output slot_report_t      slot_report
);
  localparam int IN_USE_W = $clog2(SLOT_IN_USE_TICKS + 1);
  localparam logic [IN_USE_W-1:0] IDLE = IN_USE_W'(SLOT_IN_USE_TICKS);

  logic [31:0] cycle_count;
  logic [16:0] slot_ticks;
  logic        slot_step;

  // Tick divider
  always_ff @(posedge clk) begin
    tick <= 1'b0;
    if (reset) begin
      cycle_count <= '0;
    end else if (cycle_count + 32'd1 >= tick_cycles) begin
      cycle_count <= '0;
      tick <= 1'b1;
    end else begin
      cycle_count <= cycle_count + 32'd1;
    end
  end

  assign slot_step = tick && slot_ticks == 17'(COOKIE_SLOT_TICKS - 1);

  // Timelines in use
  // Ticks since each epoch's timeline was last used, stopping at IDLE. The links' checks are
  // registered once, which still covers an ACK accepted by the cookie engine in the cycle of the
  // write, since its link was already in the derive or hash state a cycle before.
  logic [1:0][IN_USE_W-1:0] idle_ticks;
  logic [1:0]               used;
  logic                     checking;
  logic                     live_in_use, retired_in_use;
  logic                     load, retire, refuse;

  always_ff @(posedge clk) checking <= !IPV6_ENABLE && !reset && slot_checking != '0;

  always_comb begin
    for (int e = 0; e < 2; e++) used[e] = !IPV6_ENABLE && idle_ticks[e] != IDLE;
    live_in_use = used[slot_epoch] || checking;
    retired_in_use = used[!slot_epoch];

    load = slot_load && !(live_in_use && retired_in_use);
    retire = slot_load && live_in_use && !retired_in_use;
    refuse = slot_load && live_in_use && retired_in_use;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      idle_ticks <= {IDLE, IDLE};
    end else begin
      for (int e = 0; e < 2; e++) begin
        if (tick && idle_ticks[e] != IDLE) idle_ticks[e] <= idle_ticks[e] + 1'b1;
        for (int l = 0; l < LINKS; l++)
          if (slot_opened[l] && slot_opened_epoch[l] == 1'(e)) idle_ticks[e] <= '0;
      end
      if (retire) idle_ticks[slot_epoch] <= '0;
    end
  end

  // Time and slot
  always_ff @(posedge clk) begin
    if (reset) begin
      slot_ticks <= '0;
      time_ticks <= '0;
      slot_counter <= '0;
      slot_retired <= '0;
      slot_epoch <= 1'b0;
    end else begin
      if (tick) time_ticks <= time_ticks + 32'd1;
      if (tick) slot_ticks <= slot_step ? '0 : slot_ticks + 17'd1;
      if (slot_step && !load) begin
        slot_counter <= slot_counter + 32'd1;
        slot_retired <= slot_retired + 32'd1;
      end

      // Test loads
      if (time_load) time_ticks <= time_load_value;
      if (load) begin
        slot_counter <= slot_load_value;
        slot_ticks <= '0;
      end
      if (retire) begin
        slot_retired <= slot_counter;
        slot_epoch <= !slot_epoch;
      end
    end
  end

  always_ff @(posedge clk) begin
    slot_report.refused <= refuse && !reset;
    slot_report.accepted <= load && !reset;
    slot_report.epoch <= slot_epoch;
    slot_report.in_use <= {retired_in_use, live_in_use};
  end

  // The dual-stack contexts keep their cookies, so the retired timeline and the epoch stay zero.
`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (!reset && IPV6_ENABLE)
      assert (!refuse && !retire && slot_epoch == 1'b0)
        else $error("timebase: slot timeline retired or write refused in the dual-stack variant");
  end
`endif

endmodule
