// Unit test of link_monitor with eight PHY models on two MDIO buses
`timescale 1ps / 1ps

module link_monitor_tb;

  parameter int SEED = 1;

  // Time is scaled: a tick is 50 us instead of 1 ms, so bring-up is 300 ticks (15 ms) here. MDC
  // and the PHY's fast link-down time (2 ms, an assumed figure) keep their real length.
  localparam int CORE_HALF_PS = 5556;
  localparam int TICK_CYCLES = 4500;
  localparam realtime TICK_NS = 2.0 * CORE_HALF_PS * TICK_CYCLES / 1000.0;
  localparam int RESET_TICKS = 10;
  localparam int BRING_UP_TICKS = 300;
  localparam int LINK_TICKS_MIN = 100;
  localparam int LINK_TICKS_MAX = 250;
  localparam int FAST_DOWN_TICKS = 40;
  localparam int SLOW_DOWN_TICKS = 15000;
  localparam realtime REACTION_LIMIT_NS = 1.0e6;
  localparam realtime TWIN_DOWN_LIMIT_NS = 10.0e6;

  logic clk = 1'b0, reset = 1'b1, tick = 1'b0;
  always #(CORE_HALF_PS) clk = ~clk;

  int cycle = 0;
  always @(posedge clk) begin
    cycle <= cycle + 1;
    tick <= !reset && (cycle % TICK_CYCLES == TICK_CYCLES - 1);
  end

  // Design
  logic [7:0] rx_clock_ok, phy_reset_n, phy_interrupt_n;
  logic [1:0] phy_mdc;
  wire  [1:0] phy_mdio;

  link_monitor #(
    .RESET_TICKS(RESET_TICKS), .RECOVERY_TICKS(5), .BRING_UP_TICKS(BRING_UP_TICKS), .POLL_TICKS(100)
  ) dut (.*);

  // PHYs
  logic [7:0] cable = '1, rx_clock_fault = '0, rx_clock_kept = '0, link, mdio_drive, mdio_value;
  int         link_ticks [8];
  int         configurations [8], phy_errors [8];
  logic [1:0] bus;

  for (genvar p = 0; p < 8; p++) begin : g_phy
    phy_model #(.ADDRESS(5'(p % 4)), .FAST_DOWN_TICKS(FAST_DOWN_TICKS), .SLOW_DOWN_TICKS(SLOW_DOWN_TICKS)) phy (
      .tick, .reset_n(phy_reset_n[p]), .cable(cable[p]), .link_ticks(link_ticks[p]),
      .mdc(phy_mdc[p / 4]), .mdio_in(bus[p / 4]), .mdio_drive(mdio_drive[p]), .mdio_value(mdio_value[p]),
      .interrupt_n(phy_interrupt_n[p]), .link(link[p]), .configurations(configurations[p]),
      .errors(phy_errors[p])
    );
  end

  // A PHY drops its RX clock with its link, unless rx_clock_kept holds the clock while the PHY is
  // out of reset, which leaves the link loss to the MDIO path alone.
  assign rx_clock_ok = (link | (rx_clock_kept & phy_reset_n)) & ~rx_clock_fault;

  int errors = 0;

  function automatic void fail(string message);
    if (errors < 30)
      $display("ERROR link_monitor_tb at %t: %s", $realtime, message);
    errors++;
    if ($test$plusargs("stop_on_first_error")) begin
      $display("FAIL link_monitor: stopped at the first error");
      $finish;
    end
  endfunction

  // MDIO buses with their pull-ups
  // The controller's input is forced from this resolution, since each bus has five drivers.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bus[b] = dut.mdio_output_enable[b] ? dut.mdio_output[b] : 1'b1;
      for (int a = 0; a < 4; a++)
        if (mdio_drive[4 * b + a])
          bus[b] = bus[b] & mdio_value[4 * b + a];
    end
  end

  always @(bus) force dut.mdio_input = bus;

  always @(posedge clk) begin
    for (int b = 0; b < 2; b++)
      if ($countones({dut.mdio_output_enable[b], mdio_drive[4 * b +: 4]}) > 1)
        fail($sformatf("two drivers on MDIO bus %0d", b));
  end

  // Link rule that holds at every cycle after power-up: the two ports of a link are never both in
  // reset, which is the lock-up the bring-up rule prevents.
  bit powered_up = 1'b0;

  always @(posedge clk) begin
    if (powered_up)
      for (int l = 0; l < 4; l++)
        if (!phy_reset_n[l] && !phy_reset_n[l + 4])
          fail($sformatf("both ports of link %0d are in reset", l));
  end

  // Helpers
  task automatic wait_ticks(input int count);
    repeat (count) @(posedge tick);
  endtask

  function automatic bit all_up();
    return phy_reset_n == '1 && rx_clock_ok == '1 && dut.up == '1;
  endfunction

  task automatic wait_all_up(input int limit_ticks, input string when);
    int waited;
    waited = 0;
    while (!all_up() && waited < limit_ticks) begin
      wait_ticks(1);
      waited++;
    end
    if (!all_up())
      fail($sformatf("%s: not all ports up after %0d ticks (reset_n %b, rx %b, up %b)", when, limit_ticks,
                     phy_reset_n, rx_clock_ok, dut.up));
    else
      $display("link_monitor_tb: %s: all ports up after %0d ticks", when, waited);
  endtask

  // Measure from now until a port's PHY reset goes low.
  task automatic expect_held_within(input int port, input realtime limit_ns, input string what);
    realtime start;
    start = $realtime;
    while (phy_reset_n[port] && $realtime - start < limit_ns * 1000.0)
      @(posedge clk);
    if (phy_reset_n[port])
      fail($sformatf("%s: port %0d not held within %0.1f us", what, port, limit_ns / 1000.0));
    else
      $display("link_monitor_tb: %s: port %0d held %0.1f us later", what, port, ($realtime - start) / 1.0e6);
  endtask

  task automatic expect_others_running(input logic [7:0] involved, input string what);
    for (int p = 0; p < 8; p++)
      if (!involved[p] && (!phy_reset_n[p] || !dut.up[p]))
        fail($sformatf("%s: uninvolved port %0d is down", what, p));
  endtask

  // Scenarios
  task automatic cable_pull_and_recovery(input int port);
    int twin;
    realtime pulled, lost;
    twin = port ^ 4;
    $display("link_monitor_tb: cable pull on port %0d, RX clock kept running", port);
    rx_clock_kept[port] = 1'b1;
    cable[port] = 1'b0;
    pulled = $realtime;
    while (link[port] && $realtime - pulled < (FAST_DOWN_TICKS + 2) * TICK_NS * 1000.0)
      @(posedge clk);
    if (link[port])
      fail($sformatf("PHY %0d kept its link after the cable pull", port));
    lost = $realtime;
    expect_held_within(twin, REACTION_LIMIT_NS, "link loss reported by the PHY");
    if ($realtime - pulled > TWIN_DOWN_LIMIT_NS * 1000.0)
      fail($sformatf("twin of port %0d held %0.2f ms after the cable pull", port, ($realtime - pulled) / 1.0e9));
    else
      $display("link_monitor_tb: twin held %0.2f ms after the cable pull (PHY fast link-down %0.2f ms)",
               ($realtime - pulled) / 1.0e9, (lost - pulled) / 1.0e9);
    wait_ticks(50);
    expect_others_running(8'(1 << port) | 8'(1 << twin), "cable pull");
    if (phy_reset_n[twin])
      fail("twin released while its cause is still down");
    cable[port] = 1'b1;
    wait_all_up(LINK_TICKS_MAX + BRING_UP_TICKS + 2 * RESET_TICKS + 20, "cable restored");
    rx_clock_kept[port] = 1'b0;
  endtask

  task automatic rx_clock_loss(input int port);
    int twin;
    twin = port ^ 4;
    $display("link_monitor_tb: RX clock loss on port %0d", port);
    rx_clock_fault[port] = 1'b1;
    expect_held_within(twin, 1000.0, "RX clock loss");
    wait_ticks(30);
    expect_others_running(8'(1 << port) | 8'(1 << twin), "RX clock loss");
    rx_clock_fault[port] = 1'b0;
    wait_all_up(LINK_TICKS_MAX + BRING_UP_TICKS + 2 * RESET_TICKS + 20, "RX clock restored");
  endtask

  task automatic twin_cable_pulled_while_held(input int port);
    int twin, held_ticks;
    twin = port ^ 4;
    $display("link_monitor_tb: port %0d cable pulled, then its held twin's cable", port);
    cable[port] = 1'b0;
    expect_held_within(twin, TWIN_DOWN_LIMIT_NS, "first cable pull");
    wait_ticks(20);
    cable[twin] = 1'b0;
    wait_ticks(20);
    cable[port] = 1'b1;

    // The first port links, its twin is released and cannot link, so the first port goes down.
    wait_ticks(LINK_TICKS_MAX + 20);
    if (!dut.up[port])
      fail($sformatf("port %0d did not link again", port));
    wait_ticks(RESET_TICKS + 10);
    if (!phy_reset_n[twin])
      fail($sformatf("port %0d was not released", twin));
    expect_held_within(port, (BRING_UP_TICKS + 10) * TICK_NS, "twin failed its bring-up");
    held_ticks = 0;
    repeat (4 * BRING_UP_TICKS) begin
      wait_ticks(1);
      if (phy_reset_n[port])
        fail($sformatf("port %0d released while its twin cannot link", port));
      if (!phy_reset_n[twin])
        fail($sformatf("port %0d held again while it is the cause", twin));
    end
    expect_others_running(8'(1 << port) | 8'(1 << twin), "twin cable pulled while held");
    cable[twin] = 1'b1;
    wait_all_up(LINK_TICKS_MAX + BRING_UP_TICKS + 2 * RESET_TICKS + 20, "twin cable restored");
  endtask

  task automatic random_faults(input int events);
    for (int i = 0; i < events; i++) begin
      int port;
      port = $urandom_range(0, 7);
      case ($urandom_range(0, 3))
        0: cable[port] = !cable[port];
        1: rx_clock_fault[port] = !rx_clock_fault[port];
        2: rx_clock_kept[port] = !rx_clock_kept[port];
        default: link_ticks[port] = $urandom_range(LINK_TICKS_MIN, LINK_TICKS_MAX);
      endcase
      wait_ticks($urandom_range(1, 400));
    end
    cable = '1;
    rx_clock_fault = '0;
    rx_clock_kept = '0;
    $display("link_monitor_tb: random faults ended, all cables in");
    wait_all_up(2 * (LINK_TICKS_MAX + BRING_UP_TICKS + 2 * RESET_TICKS) + 40, "after random faults");
  endtask

  initial begin
    #(1.5e12);
    $display("FAIL link_monitor: time-out");
    $finish;
  end

  initial begin
    void'($urandom(SEED));
    $timeformat(-9, 3, " ns", 12);
    foreach (link_ticks[p])
      link_ticks[p] = $urandom_range(LINK_TICKS_MIN, LINK_TICKS_MAX);

    // Power-up with port 2's cable out
    cable[2] = 1'b0;
    repeat (20) @(negedge clk);
    reset = 1'b0;
    $display("link_monitor_tb: power-up with port 2 unplugged");
    wait_ticks(RESET_TICKS + 2);
    powered_up = 1'b1;
    expect_held_within(6, (BRING_UP_TICKS + RESET_TICKS + 20) * TICK_NS, "port 2 failed its power-up bring-up");
    for (int p = 0; p < 8; p++)
      if (p != 2 && p != 6 && (!phy_reset_n[p] || !dut.up[p]))
        fail($sformatf("port %0d is not up after power-up", p));
    foreach (configurations[p])
      if (configurations[p] == 0 && p != 6)
        fail($sformatf("PHY %0d was never configured", p));
    cable[2] = 1'b1;
    wait_all_up(LINK_TICKS_MAX + BRING_UP_TICKS + 2 * RESET_TICKS + 20, "port 2 plugged in");

    cable_pull_and_recovery(1);
    cable_pull_and_recovery(4);
    rx_clock_loss(6);
    rx_clock_loss(3);
    twin_cable_pulled_while_held(3);
    twin_cable_pulled_while_held(5);
    random_faults(30);

    foreach (phy_errors[p])
      errors += phy_errors[p];
    $display("link_monitor_tb: PHY configurations %p", configurations);
    if (errors == 0)
      $display("PASS link_monitor");
    else
      $display("FAIL link_monitor: %0d errors", errors);
    $finish;
  end

endmodule
