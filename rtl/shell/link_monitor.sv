// PHY management and twin hold-down
//
// A port is down when its RX clock is absent or off frequency, or when its PHY reports no link.
// When a running port of a link goes down its twin's PHY is held in reset, and released once the
// causing port links again. A released PHY is configured over MDIO and then ignored as a cause for
// a bring-up time longer than auto-negotiation; if it has not linked by then it becomes a cause
// itself. A held port is never a cause, so two ports of a link never hold each other, and the same
// bring-up rule runs at power-up.
module link_monitor #(
  parameter int MDC_HALF_PERIOD_CYCLES = 20,
  parameter int RESET_TICKS = 10,
  parameter int RECOVERY_TICKS = 5,
  parameter int BRING_UP_TICKS = 5000,
  parameter int POLL_TICKS = 100,

  // Assumed PHY registers: no PHY part is named, so the fast link-down setting and the link
  // change interrupt are vendor registers given here as parameters.
  parameter logic [4:0]  ASSUMED_FAST_LINK_DOWN_REGISTER = 5'h1C,
  parameter logic [15:0] ASSUMED_FAST_LINK_DOWN_VALUE = 16'h0001,
  parameter logic [4:0]  ASSUMED_INTERRUPT_ENABLE_REGISTER = 5'h12,
  parameter logic [15:0] ASSUMED_INTERRUPT_ENABLE_VALUE = 16'h0400,
  parameter logic [4:0]  ASSUMED_INTERRUPT_STATUS_REGISTER = 5'h13
) (
  input  logic       clk,
  input  logic       reset,
  input  logic       tick,
  input  logic [7:0] rx_clock_ok,
  output logic [1:0] phy_mdc,
  inout  wire  [1:0] phy_mdio,
  output logic [7:0] phy_reset_n,
  input  logic [7:0] phy_interrupt_n
);

  localparam int PORT_COUNT = 8;
  localparam int LINK_COUNT = 4;
  localparam int BUSES = 2;
  localparam int PHYS_PER_BUS = 4;
  localparam logic [4:0] BASIC_STATUS_REGISTER = 5'd1;
  localparam int LINK_STATUS_BIT = 2;
  localparam int TIMER_MAX = BRING_UP_TICKS > RESET_TICKS ? BRING_UP_TICKS : RESET_TICKS;
  localparam int TIMER_W = $clog2(TIMER_MAX + 1);
  localparam int POLL_W = $clog2(POLL_TICKS + 1);

  typedef enum logic [1:0] {
    HELD     = 2'd0,
    BRING_UP = 2'd1,
    RUNNING  = 2'd2
  } port_state_t;

  // Inputs
  logic [PORT_COUNT-1:0] rx_ok, interrupt_n;

  for (genvar p = 0; p < PORT_COUNT; p++) begin : g_input
    sync_bit #(.RESET_VALUE(1'b0)) rx_ok_sync (.clk, .reset, .d(rx_clock_ok[p]), .q(rx_ok[p]));
    sync_bit #(.RESET_VALUE(1'b1)) interrupt_sync (.clk, .reset, .d(phy_interrupt_n[p]), .q(interrupt_n[p]));
  end

  // Port state
  port_state_t [PORT_COUNT-1:0] state;
  logic [TIMER_W-1:0]           timer [PORT_COUNT];
  logic [PORT_COUNT-1:0]        link_status, up, cause, hold, held;

  assign up = rx_ok & link_status;

  always_comb begin
    for (int p = 0; p < PORT_COUNT; p++) begin
      cause[p] = state[p] == RUNNING && !up[p];
      held[p] = state[p] == HELD;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PORT_COUNT; p++) begin
      if (reset) begin
        state[p] <= HELD;
        timer[p] <= '0;
      end else begin
        if (tick && timer[p] != TIMER_W'(TIMER_MAX))
          timer[p] <= timer[p] + 1'b1;
        case (state[p])
          HELD:
            if (!hold[p] && timer[p] >= TIMER_W'(RESET_TICKS)) begin
              state[p] <= BRING_UP;
              timer[p] <= '0;
            end
          BRING_UP:
            if (hold[p]) begin
              state[p] <= HELD;
              timer[p] <= '0;
            end else if (up[p] || timer[p] >= TIMER_W'(BRING_UP_TICKS)) begin
              state[p] <= RUNNING;
            end
          default:
            if (hold[p]) begin
              state[p] <= HELD;
              timer[p] <= '0;
            end
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PORT_COUNT; p++)
      phy_reset_n[p] <= !reset && state[p] != HELD;
  end

  // Twin hold-down
  // Only one port of a link is ever held, so the client wins when both go down in one cycle. The
  // held twin is released once the cause is up again and its reset has lasted RESET_TICKS.
  always_ff @(posedge clk) begin
    for (int l = 0; l < LINK_COUNT; l++) begin
      if (reset) begin
        hold[l] <= 1'b0;
        hold[l + LINK_COUNT] <= 1'b0;
      end else if (hold[l + LINK_COUNT]) begin
        if (up[l] && timer[l + LINK_COUNT] >= TIMER_W'(RESET_TICKS))
          hold[l + LINK_COUNT] <= 1'b0;
      end else if (hold[l]) begin
        if (up[l + LINK_COUNT] && timer[l] >= TIMER_W'(RESET_TICKS))
          hold[l] <= 1'b0;
      end else if (cause[l]) begin
        hold[l + LINK_COUNT] <= 1'b1;
      end else if (cause[l + LINK_COUNT]) begin
        hold[l] <= 1'b1;
      end
    end
  end

  // Management jobs
  // A released PHY is configured once its reset recovery has passed; its status is read after
  // configuration, on its interrupt and at every poll.
  logic [POLL_W-1:0]     poll_timer;
  logic                  poll;
  logic [PORT_COUNT-1:0] recovered, configured, configure_needed, status_needed;
  logic [PORT_COUNT-1:0] job_start, job_configure, job_done, job_link;

  always_ff @(posedge clk) begin
    poll <= 1'b0;
    if (reset) begin
      poll_timer <= '0;
    end else if (tick) begin
      if (poll_timer == POLL_W'(POLL_TICKS - 1)) begin
        poll_timer <= '0;
        poll <= 1'b1;
      end else begin
        poll_timer <= poll_timer + 1'b1;
      end
    end
  end

  assign configure_needed = recovered & ~configured;

  always_ff @(posedge clk) begin
    for (int p = 0; p < PORT_COUNT; p++) begin
      if (reset || state[p] == HELD) begin
        recovered[p] <= 1'b0;
        configured[p] <= 1'b0;
        status_needed[p] <= 1'b0;
        link_status[p] <= 1'b0;
      end else begin
        if (state[p] == RUNNING || timer[p] >= TIMER_W'(RECOVERY_TICKS))
          recovered[p] <= 1'b1;
        if (job_start[p])
          status_needed[p] <= 1'b0;
        else if (configured[p] && (!interrupt_n[p] || poll))
          status_needed[p] <= 1'b1;
        if (job_done[p]) begin
          configured[p] <= configured[p] || job_configure[p];
          link_status[p] <= job_link[p];
        end
      end
    end
  end

  // MDIO buses
  // Ports 0 to 3 are on bus 0 and ports 4 to 7 on bus 1, at PHY addresses 0 to 3.
  logic [BUSES-1:0] mdio_output, mdio_output_enable, mdio_input;

  assign mdio_input = phy_mdio;

  for (genvar b = 0; b < BUSES; b++) begin : g_bus
    assign phy_mdio[b] = mdio_output_enable[b] ? mdio_output[b] : 1'bz;

    mdio_sequencer #(
      .PHYS(PHYS_PER_BUS),
      .MDC_HALF_PERIOD_CYCLES(MDC_HALF_PERIOD_CYCLES),
      .FAST_LINK_DOWN_REGISTER(ASSUMED_FAST_LINK_DOWN_REGISTER),
      .FAST_LINK_DOWN_VALUE(ASSUMED_FAST_LINK_DOWN_VALUE),
      .INTERRUPT_ENABLE_REGISTER(ASSUMED_INTERRUPT_ENABLE_REGISTER),
      .INTERRUPT_ENABLE_VALUE(ASSUMED_INTERRUPT_ENABLE_VALUE),
      .INTERRUPT_STATUS_REGISTER(ASSUMED_INTERRUPT_STATUS_REGISTER),
      .BASIC_STATUS_REGISTER(BASIC_STATUS_REGISTER),
      .LINK_STATUS_BIT(LINK_STATUS_BIT)
    ) sequencer (
      .clk, .reset,
      .held(held[b * PHYS_PER_BUS +: PHYS_PER_BUS]),
      .configure_needed(configure_needed[b * PHYS_PER_BUS +: PHYS_PER_BUS]),
      .status_needed(status_needed[b * PHYS_PER_BUS +: PHYS_PER_BUS]),
      .job_start(job_start[b * PHYS_PER_BUS +: PHYS_PER_BUS]),
      .job_configure(job_configure[b * PHYS_PER_BUS +: PHYS_PER_BUS]),
      .job_done(job_done[b * PHYS_PER_BUS +: PHYS_PER_BUS]),
      .job_link(job_link[b * PHYS_PER_BUS +: PHYS_PER_BUS]),
      .mdc(phy_mdc[b]), .mdio_output(mdio_output[b]), .mdio_output_enable(mdio_output_enable[b]),
      .mdio_input(mdio_input[b])
    );
  end

endmodule
