// Unit test of host_interface through an SPI host model at 10 MHz
`timescale 1ps / 1ps

module host_interface_tb;
  import synproxy_pkg::*;

  parameter int SEED = 1;

  localparam int CORE_HALF_PS = 5556;
  localparam int CORE_PERIOD_PS = 2 * CORE_HALF_PS;
  localparam int SCK_HALF_PS = 50_000;
  localparam int EDGE_OFFSET_PS = 100;
  localparam int MISO_DELAY_PS = 12_000;
  localparam int MISO_SETUP_PS = 5_000;

  logic clk = 1'b0, reset = 1'b1;
  always #(CORE_HALF_PS) clk = ~clk;

  // Design
  logic spi_sck = 1'b0, spi_cs_n = 1'b1, spi_mosi = 1'b0, spi_miso, irq_n;
  logic tick = 1'b0;
  logic [31:0] time_ticks = 32'h1234_5678, slot_counter = 32'h0000_0042;
  link_config_t [LINKS-1:0] link_config;
  aging_config_t aging_config;
  logic [31:0] tick_cycles, time_load_value, slot_load_value;
  logic time_load, slot_load;
  slot_report_t slot_report = '0;
  logic [127:0] key_current, key_previous;
  logic key_id_current;
  logic [COUNTERS-1:0] counter_events = '0;
  logic [31:0] status = 32'h0000_0007;

  logic [15:0] hold_rate;
  logic [16:0] hold_burst;
  logic [1:0] hold_timeout;
  logic [14:0] hold_free_cells = '0;
  logic [16:0] hold_tokens = '0;
  logic [LINKS-1:0][16:0] hold_link_status = '0;

  host_interface #(.IPV6_ENABLE(1'b0)) dut (.*);

  // MISO reaches the host through the output pad and the board.
  logic miso_at_host;
  transport_delay #(.WIDTH(1), .DELAY_PS(MISO_DELAY_PS), .STEP_PS(1000)) miso_trace (.in(spi_miso), .out(miso_at_host));

  int errors = 0;

  function automatic void fail(string message);
    if (errors < 30)
      $display("ERROR host_interface_tb at %t: %s", $realtime, message);
    errors++;
    if ($test$plusargs("stop_on_first_error")) begin
      $display("FAIL host_interface: stopped at the first error");
      $finish;
    end
  endfunction

  // SPI host
  // Every SCK edge is placed just after or just before a core clock edge, which are the worst
  // phases for the oversampling synchronizers, and half periods are never below 50 ns.
  typedef enum int {AFTER, BEFORE, RISING_BEFORE, RISING_AFTER, RANDOM} phase_t;
  phase_t phase = AFTER;
  realtime last_miso_change = 0, last_rising = 0;

  always @(miso_at_host) begin
    last_miso_change = $realtime;
    if (!spi_cs_n && $realtime - last_rising < 1000)
      fail("MISO changed within 1 ns after a rising SCK edge");
  end

  function automatic bit place_after(input bit rising_edge);
    case (phase)
      AFTER:         return 1'b1;
      BEFORE:        return 1'b0;
      RISING_BEFORE: return !rising_edge;
      RISING_AFTER:  return rising_edge;
      default:       return 1'($urandom);
    endcase
  endfunction

  task automatic wait_edge_time(input bit rising_edge);
    longint earliest, edge_time;
    earliest = longint'($realtime) + SCK_HALF_PS;
    edge_time = CORE_HALF_PS + (earliest - CORE_HALF_PS) / CORE_PERIOD_PS * CORE_PERIOD_PS
                + (place_after(rising_edge) ? EDGE_OFFSET_PS : -EDGE_OFFSET_PS);
    while (edge_time < earliest)
      edge_time += CORE_PERIOD_PS;
    #(edge_time - longint'($realtime));
  endtask

  // One transaction; bits_before_abandon cuts it short when not negative.
  task automatic spi_transaction(input logic [7:0] command, input logic [15:0] address,
                                 input logic [31:0] write_value, output logic [31:0] read_value,
                                 input int bits_before_abandon = -1);
    logic [63:0] out_bits;
    int total;
    out_bits = {command, address, command == 8'h03 ? {8'h00, 32'h0} : {write_value, 8'h00}};
    total = command == 8'h03 ? 64 : 56;
    if (bits_before_abandon >= 0)
      total = bits_before_abandon;
    read_value = '0;

    spi_cs_n = 1'b0;
    spi_mosi = out_bits[63];
    for (int bit_number = 0; bit_number < total; bit_number++) begin
      wait_edge_time(1'b1);
      spi_sck = 1'b1;
      last_rising = $realtime;
      if (bit_number >= 32) begin
        if ($realtime - last_miso_change < MISO_SETUP_PS)
          fail($sformatf("MISO changed %0.1f ns before the rising edge that takes it",
                         ($realtime - last_miso_change) / 1000.0));
        read_value = {read_value[30:0], miso_at_host};
      end
      wait_edge_time(1'b0);
      spi_sck = 1'b0;
      if (bit_number < 63)
        spi_mosi = out_bits[62 - bit_number];
    end
    wait_edge_time(1'b1);
    spi_cs_n = 1'b1;
    wait_edge_time(1'b0);
  endtask

  task automatic register_write(input logic [15:0] address, input logic [31:0] value);
    logic [31:0] ignored;
    spi_transaction(8'h02, address, value, ignored);
  endtask

  task automatic register_read(input logic [15:0] address, output logic [31:0] value);
    spi_transaction(8'h03, address, '0, value);
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] expected, input string name);
    logic [31:0] value;
    register_read(address, value);
    if (value !== expected)
      fail($sformatf("%s at %h reads %h, expected %h", name, address, value, expected));
  endtask

  // Counter reference
  // A counter takes an event at the edge that ends its pulse; a snapshot holds every event before
  // the edge at which the counter bank samples it, and not the event at that edge.
  localparam int UPPER_BANK_FIRST = (COUNTERS + 1) / 2;

  longint counts [COUNTERS];
  longint expected_snapshot = -1;
  int     event_percent [COUNTERS];
  bit     events_on = 1'b0;
  int     hot_counter = -1;
  int     snapshots_checked = 0, same_cycle_snapshots = 0;

  always @(posedge clk) begin
    if (reset) begin
      foreach (counts[i]) counts[i] = 0;
    end else begin
      if (dut.lower_counters.visit_host) begin
        expected_snapshot = counts[dut.lower_counters.visit_index];
        if (counter_events[dut.lower_counters.visit_index])
          same_cycle_snapshots++;
      end
      if (dut.upper_counters.visit_host) begin
        expected_snapshot = counts[UPPER_BANK_FIRST + int'(dut.upper_counters.visit_index)];
        if (counter_events[UPPER_BANK_FIRST + int'(dut.upper_counters.visit_index)])
          same_cycle_snapshots++;
      end
      foreach (counts[i])
        if (counter_events[i])
          counts[i]++;
    end
    for (int i = 0; i < COUNTERS; i++)
      counter_events[i] <= events_on && (i == hot_counter || $urandom_range(0, 99) < event_percent[i]);
  end

  task automatic check_counter(input int index, input bit exact);
    logic [31:0] low, high;
    longint value;
    expected_snapshot = -1;
    register_read(REG_COUNTER_BASE + 16'(2 * index), low);
    if (expected_snapshot < 0)
      fail($sformatf("counter %0d: no snapshot was taken", index));
    register_read(REG_COUNTER_BASE + 16'(2 * index + 1), high);
    value = {high[15:0], low};
    if (high[31:16] != 0)
      fail($sformatf("counter %0d: high word %h has bits above 15", index, high));
    if (value != (expected_snapshot & 48'hFFFF_FFFF_FFFF))
      fail($sformatf("counter %0d reads %0d, its count at the snapshot was %0d", index, value, expected_snapshot));
    if (exact && value != counts[index])
      fail($sformatf("counter %0d reads %0d at rest, expected %0d", index, value, counts[index]));
    snapshots_checked++;
  endtask

  // Register sweep
  task automatic link_defaults(input string when);
    for (int l = 0; l < LINKS; l++) begin
      logic [15:0] base;
      base = REG_LINK_BASE + 16'(16 * l);
      expect_read(base + 16'(LINK_MSS_01), {16'd1220, 16'd536}, {when, " MSS_01"});
      expect_read(base + 16'(LINK_MSS_23), {16'd1460, 16'd1440}, {when, " MSS_23"});
      expect_read(base + 16'(LINK_WINDOW), {16'd65535, 16'd16384}, {when, " WINDOW"});
      expect_read(base + 16'(LINK_POLICY), 32'd0, {when, " POLICY"});
      expect_read(base + 16'(LINK_HOLD_LIMITS), {12'd0, 4'd3, 2'd0, 14'd4096}, {when, " HOLD_LIMITS"});
    end
  endtask

  task automatic defaults(input string when);
    expect_read(REG_ID, ID_VALUE, {when, " ID"});
    expect_read(REG_VERSION, 32'h0000_0001, {when, " VERSION"});
    expect_read(REG_CONTROL, 32'd0, {when, " CONTROL"});
    expect_read(REG_STATUS, status, {when, " STATUS"});
    expect_read(REG_TICK_CYCLES, 32'(DEFAULT_TICK_CYCLES), {when, " TICK_CYCLES"});
    expect_read(REG_SCRATCH, 32'd0, {when, " SCRATCH"});
    expect_read(REG_IRQ_STATUS, 32'd0, {when, " IRQ_STATUS"});
    expect_read(REG_IRQ_ENABLE, 32'd0, {when, " IRQ_ENABLE"});
    for (int k = 0; k < 4; k++)
      expect_read(REG_KEY_0 + 16'(k), 32'd0, {when, " KEY"});
    expect_read(REG_KEY_STATUS, 32'b100, {when, " KEY_STATUS"});
    expect_read(REG_TIME_TICKS, time_ticks, {when, " TIME_TICKS"});
    expect_read(REG_SLOT_COUNTER, slot_counter, {when, " SLOT_COUNTER"});
    expect_read(16'h0008, 32'd0, {when, " unmapped"});
    expect_read(REG_SWEEP_TICKS, 32'd2000, {when, " SWEEP_TICKS"});
    expect_read(REG_SWEEP_BUCKETS, 32'd131072, {when, " SWEEP_BUCKETS"});
    expect_read(REG_AGE_STEP_CLOSED, 32'd1, {when, " AGE_STEP_CLOSED"});
    expect_read(REG_AGE_STEP_SERVER, 32'd16, {when, " AGE_STEP_SERVER"});
    expect_read(REG_AGE_STEP_OPEN, 32'd2048, {when, " AGE_STEP_OPEN"});
    expect_read(16'h0025, 32'd0, {when, " unmapped aging address"});
    expect_read(REG_COUNTER_BASE + 16'(2 * COUNTERS), 32'd0, {when, " past the last counter"});
    link_defaults(when);
    if (tick_cycles != 32'(DEFAULT_TICK_CYCLES) || key_current != '0 || key_previous != '0 || key_id_current)
      fail({when, ": outputs are not at their reset values"});
    if (aging_config != {16'd2000, 18'd131072, 16'd1, 16'd16, 16'd2048})
      fail({when, ": aging configuration is not at its reset value"});
    foreach (link_config[l])
      if (link_config[l] != {{16'd1460, 16'd1440, 16'd1220, 16'd536}, 16'd16384, 16'd65535, 1'b0, 1'b0, 14'd4096, 4'd3})
        fail($sformatf("%s: link %0d configuration is not at its reset value", when, l));
  endtask

  int time_loads = 0, slot_loads = 0;
  logic [31:0] last_time_load, last_slot_load;

  always @(posedge clk) begin
    if (time_load) begin
      time_loads++;
      last_time_load = time_load_value;
    end
    if (slot_load) begin
      slot_loads++;
      last_slot_load = slot_load_value;
    end
  end

  task automatic register_sweep(input string when);
    logic [31:0] value, pattern;

    // Read and write
    pattern = $urandom;
    register_write(REG_SCRATCH, pattern);
    expect_read(REG_SCRATCH, pattern, {when, " SCRATCH"});
    register_write(REG_CONTROL, 32'hFFFF_FFFF);
    expect_read(REG_CONTROL, 32'd0, {when, " CONTROL after a write"});
    register_write(REG_TICK_CYCLES, 32'd5);
    expect_read(REG_TICK_CYCLES, 32'd16, {when, " TICK_CYCLES below 16"});
    if (tick_cycles != 32'd16)
      fail({when, ": tick_cycles does not act as 16"});
    register_write(REG_TICK_CYCLES, 32'd12345);
    expect_read(REG_TICK_CYCLES, 32'd12345, {when, " TICK_CYCLES"});
    if (tick_cycles != 32'd12345)
      fail({when, ": tick_cycles output"});
    register_write(REG_TICK_CYCLES, 32'(DEFAULT_TICK_CYCLES));

    // Aging registers: zero stores one, and a sweep past the table covers the whole table
    register_write(REG_SWEEP_TICKS, 32'hFFFF_0000);
    expect_read(REG_SWEEP_TICKS, 32'd1, {when, " SWEEP_TICKS written 0"});
    register_write(REG_SWEEP_TICKS, 32'd37);
    expect_read(REG_SWEEP_TICKS, 32'd37, {when, " SWEEP_TICKS"});
    register_write(REG_SWEEP_BUCKETS, 32'd0);
    expect_read(REG_SWEEP_BUCKETS, 32'd131072, {when, " SWEEP_BUCKETS written 0"});
    register_write(REG_SWEEP_BUCKETS, 32'd131073);
    expect_read(REG_SWEEP_BUCKETS, 32'd131072, {when, " SWEEP_BUCKETS past the table"});
    register_write(REG_SWEEP_BUCKETS, 32'd300);
    expect_read(REG_SWEEP_BUCKETS, 32'd300, {when, " SWEEP_BUCKETS"});
    register_write(REG_AGE_STEP_CLOSED, 32'd0);
    expect_read(REG_AGE_STEP_CLOSED, 32'd1, {when, " AGE_STEP_CLOSED written 0"});
    register_write(REG_AGE_STEP_SERVER, 32'd5);
    expect_read(REG_AGE_STEP_SERVER, 32'd5, {when, " AGE_STEP_SERVER"});
    register_write(REG_AGE_STEP_OPEN, 32'h0001_FFFF);
    expect_read(REG_AGE_STEP_OPEN, 32'h0000_FFFF, {when, " AGE_STEP_OPEN"});
    if (aging_config != {16'd37, 18'd300, 16'd1, 16'd5, 16'hFFFF})
      fail({when, ": aging configuration outputs"});
    register_write(REG_SWEEP_TICKS, 32'd2000);
    register_write(REG_SWEEP_BUCKETS, 32'd131072);
    register_write(REG_AGE_STEP_SERVER, 32'd16);
    register_write(REG_AGE_STEP_OPEN, 32'd2048);

    // Link registers, read back and seen on the outputs
    for (int l = 0; l < LINKS; l++) begin
      logic [15:0] base;
      logic [31:0] mss_01, mss_23, window, policy, limits;
      base = REG_LINK_BASE + 16'(16 * l);
      mss_01 = $urandom; mss_23 = $urandom; window = $urandom; policy = $urandom; limits = $urandom;
      register_write(base + 16'(LINK_MSS_01), mss_01);
      register_write(base + 16'(LINK_MSS_23), mss_23);
      register_write(base + 16'(LINK_WINDOW), window);
      register_write(base + 16'(LINK_POLICY), policy);
      register_write(base + 16'(LINK_HOLD_LIMITS), limits);
      register_write(base + 16'd5, 32'hFFFF_FFFF);
      expect_read(base + 16'(LINK_MSS_01), mss_01, {when, " MSS_01"});
      expect_read(base + 16'(LINK_MSS_23), mss_23, {when, " MSS_23"});
      expect_read(base + 16'(LINK_WINDOW), window, {when, " WINDOW"});
      expect_read(base + 16'(LINK_POLICY), {30'd0, policy[1:0]}, {when, " POLICY"});
      expect_read(base + 16'(LINK_HOLD_LIMITS), limits & 32'h000F_3FFF, {when, " HOLD_LIMITS"});
      expect_read(base + 16'd5, 32'd0, {when, " link offset 5"});
      if (link_config[l].mss_table != {mss_23, mss_01} || link_config[l].synack_window != window[15:0]
          || link_config[l].syn_window != window[31:16] || link_config[l].proxy_enable != policy[0]
          || link_config[l].pass_unchecked_tcp != policy[1]
          || link_config[l].cell_quota != limits[13:0] || link_config[l].flow_cell_limit != limits[19:16])
        fail($sformatf("%s: link %0d configuration output does not follow its registers", when, l));
    end

    // Loads
    pattern = $urandom;
    time_loads = 0;
    register_write(REG_TIME_TICKS, pattern);
    if (time_loads != 1 || last_time_load != pattern)
      fail($sformatf("%s: TIME_TICKS write gave %0d loads of %h", when, time_loads, last_time_load));
    pattern = $urandom;
    slot_loads = 0;
    register_write(REG_SLOT_COUNTER, pattern);
    if (slot_loads != 1 || last_slot_load != pattern)
      fail($sformatf("%s: SLOT_COUNTER write gave %0d loads of %h", when, slot_loads, last_slot_load));
    time_ticks = $urandom;
    slot_counter = $urandom;
    expect_read(REG_TIME_TICKS, time_ticks, {when, " TIME_TICKS"});
    expect_read(REG_SLOT_COUNTER, slot_counter, {when, " SLOT_COUNTER"});

    // Abandoned write and an unknown command
    pattern = $urandom;
    register_write(REG_SCRATCH, pattern);
    spi_transaction(8'h02, REG_SCRATCH, ~pattern, value, 55);
    spi_transaction(8'h0B, REG_SCRATCH, ~pattern, value);
    expect_read(REG_SCRATCH, pattern, {when, " SCRATCH after an abandoned write"});

    // Counters
    for (int i = 0; i < 4; i++)
      check_counter($urandom_range(0, COUNTERS - 1), 1'b0);
  endtask

  // Keys and hold-off
  // Ticks are sent one a cycle, between transactions.
  task automatic send_ticks(input int count);
    repeat (count) begin
      @(negedge clk);
      tick = 1'b1;
    end
    @(negedge clk);
    tick = 1'b0;
  endtask

  task automatic key_rotation();
    logic [127:0] first_key, second_key;
    logic [31:0] value;
    first_key = {$urandom, $urandom, $urandom, $urandom};
    second_key = {$urandom, $urandom, $urandom, $urandom};

    for (int k = 0; k < 4; k++)
      register_write(REG_KEY_0 + 16'(k), first_key[32 * k +: 32]);
    for (int k = 0; k < 4; k++)
      expect_read(REG_KEY_0 + 16'(k), first_key[32 * k +: 32], "staged key");
    if (key_current != '0)
      fail("a staged key reached the engine before its commit");

    // The first commit after reset is allowed.
    register_write(REG_KEY_COMMIT, 32'd0);
    if (key_current != first_key || key_previous != '0 || key_id_current != 1'b1)
      fail("first commit did not move the keys");
    expect_read(REG_KEY_STATUS, 32'b001, "key status after the first commit");

    // A commit inside the hold-off is refused and raises its interrupt.
    for (int k = 0; k < 4; k++)
      register_write(REG_KEY_0 + 16'(k), second_key[32 * k +: 32]);
    register_write(REG_KEY_COMMIT, 32'd0);
    if (key_current != first_key || key_previous != '0 || key_id_current != 1'b1)
      fail("a refused commit moved the keys");
    expect_read(REG_KEY_STATUS, 32'b011, "key status after a refused commit");
    expect_read(REG_IRQ_STATUS, 32'b10, "IRQ_STATUS after a refused commit");
    if (!irq_n)
      fail("IRQ_N low with the interrupt masked");
    register_write(REG_IRQ_ENABLE, 32'b10);
    repeat (3) @(posedge clk);
    if (irq_n)
      fail("IRQ_N high with a refused commit enabled");
    register_write(REG_IRQ_STATUS, 32'b10);
    repeat (3) @(posedge clk);
    if (!irq_n)
      fail("IRQ_N still low after the status was cleared");
    expect_read(REG_IRQ_STATUS, 32'b00, "IRQ_STATUS after clearing");

    // One tick short of the hold-off is still refused, the hold-off itself is allowed.
    send_ticks(KEY_HOLD_OFF_TICKS - 1);
    expect_read(REG_KEY_STATUS, 32'b011, "key status one tick before the hold-off ends");
    register_write(REG_KEY_COMMIT, 32'd0);
    if (key_current != first_key)
      fail("a commit one tick before the hold-off ended was taken");
    send_ticks(1);
    expect_read(REG_KEY_STATUS, 32'b111, "key status at the end of the hold-off");
    register_write(REG_KEY_COMMIT, 32'd0);
    if (key_current != second_key || key_previous != first_key || key_id_current != 1'b0)
      fail("the commit after the hold-off did not rotate the keys");
    expect_read(REG_KEY_STATUS, 32'b000, "key status after the second commit");
    register_write(REG_IRQ_STATUS, 32'b11);
  endtask

  // PLL lock loss
  task automatic pll_interrupt();
    register_write(REG_IRQ_ENABLE, 32'b01);
    status[2] = 1'b0;
    repeat (4) @(posedge clk);
    if (irq_n)
      fail("IRQ_N high after a PLL lost lock");
    expect_read(REG_STATUS, status, "STATUS with a PLL unlocked");
    status[2] = 1'b1;
    expect_read(REG_IRQ_STATUS, 32'b01, "IRQ_STATUS after a PLL lost lock");
    register_write(REG_IRQ_STATUS, 32'b01);
    expect_read(REG_IRQ_STATUS, 32'b00, "IRQ_STATUS after clearing the PLL bit");
    register_write(REG_IRQ_ENABLE, 32'b00);
  endtask

  // Counter traffic
  task automatic counter_traffic(input int reads, input string name);
    foreach (event_percent[i])
      event_percent[i] = i % 7 == 0 ? 100 : i % 5 == 0 ? 0 : $urandom_range(0, 30);
    events_on = 1'b1;
    for (int i = 0; i < reads; i++) begin
      hot_counter = $urandom_range(0, COUNTERS - 1);
      check_counter(hot_counter, 1'b0);
    end
    hot_counter = -1;
    events_on = 1'b0;
    repeat (4) @(posedge clk);
    for (int i = 0; i < COUNTERS; i++)
      check_counter(i, 1'b1);
    $display("host_interface_tb: %s done, %0d snapshots checked, %0d with an event in the sampling cycle",
             name, snapshots_checked, same_cycle_snapshots);
  endtask

  initial begin
    #(40.0e9);
    $display("FAIL host_interface: time-out");
    $finish;
  end

  initial begin
    void'($urandom(SEED));
    $timeformat(-9, 3, " ns", 12);
    foreach (event_percent[i]) event_percent[i] = 0;
    repeat (20) @(negedge clk);
    reset = 1'b0;
    @(posedge clk);

    $display("host_interface_tb: reset values");
    defaults("after reset");

    for (int p = AFTER; p <= RANDOM; p++) begin
      phase = phase_t'(p);
      $display("host_interface_tb: register sweep, SCK phase %s", phase.name());
      register_sweep(phase.name());
    end

    $display("host_interface_tb: key rotation");
    phase = RANDOM;
    key_rotation();
    pll_interrupt();

    counter_traffic(60, "counters under random events");

    // Every counter every cycle, for many scan revolutions
    foreach (event_percent[i]) event_percent[i] = 100;
    events_on = 1'b1;
    repeat (3000) @(posedge clk);
    events_on = 1'b0;
    repeat (4) @(posedge clk);
    for (int i = 0; i < COUNTERS; i++)
      check_counter(i, 1'b1);
    $display("host_interface_tb: every counter every cycle done");

    // Reset in mid-transaction and a transaction as soon as it ends, with events running
    $display("host_interface_tb: reset in mid-transaction");
    foreach (event_percent[i]) event_percent[i] = 50;
    events_on = 1'b1;
    fork
      begin
        logic [31:0] ignored;
        spi_transaction(8'h02, REG_SCRATCH, 32'hDEAD_BEEF, ignored);
      end
      begin
        repeat (200) @(negedge clk);
        reset = 1'b1;
        repeat (3) @(negedge clk);
        reset = 1'b0;
      end
    join
    check_counter(1, 1'b0);
    defaults("after a reset in mid-transaction");
    events_on = 1'b0;
    repeat (4) @(posedge clk);
    for (int i = 0; i < COUNTERS; i++)
      check_counter(i, 1'b1);

    if (same_cycle_snapshots == 0)
      fail("no snapshot met an event in its sampling cycle");
    $display("host_interface_tb: %0d snapshots checked, %0d with an event in the sampling cycle",
             snapshots_checked, same_cycle_snapshots);
    if (errors == 0)
      $display("PASS host_interface");
    else
      $display("FAIL host_interface: %0d errors", errors);
    $finish;
  end

endmodule
