// Unit test of rgmii_port: RGMII pins in and out, lane words, events and resets
`timescale 1ps / 1ps

module rgmii_port_tb;
  import synproxy_pkg::*;

  // Clocks
  int   rx_period = 8001;
  logic rx_stopped = 1'b0;
  logic rgmii_rxc = 1'b0, rgmii_rx_ctl = 1'b0;
  logic [3:0] rgmii_rxd = '0;
  logic tx_clk = 1'b0, tx_clk_90 = 1'b0, core_clk = 1'b0;
  logic tx_reset = 1'b1, core_reset = 1'b1;

  always #4000 tx_clk = ~tx_clk;
  always @(tx_clk) tx_clk_90 <= #2000 tx_clk;
  always #5555 core_clk = ~core_clk;

  // DUT
  logic       rgmii_txc, rgmii_tx_ctl;
  logic [3:0] rgmii_txd;
  logic       rx_valid, rx_ready = 1'b0;
  lane_t      rx_word;
  logic       tx_valid = 1'b0, tx_ready;
  lane_t      tx_word = '0;
  logic       tx_backlog_high, tx_backlog_empty, rx_clock_ok;
  logic [5:0] events;

  // A shorter clock check window keeps the run short; the limits scale with it.
  localparam int WINDOW_LOG2 = 12;

  rgmii_port #(.PORT(0), .CHECK_WINDOW_LOG2(WINDOW_LOG2)) dut (.*);

  int errors = 0;

  function automatic void fail(string message);
    if (errors < 20)
      $display("ERROR at %0t ns: %s", $time / 1000, message);
    errors++;
  endfunction

  // Ethernet FCS
  typedef byte unsigned bytes_t[$];

  function automatic logic [31:0] fcs_of(bytes_t data);
    logic [31:0] crc = '1;
    foreach (data[i])
      for (int bit_index = 0; bit_index < 8; bit_index++)
        crc = (crc >> 1) ^ ((crc[0] ^ data[i][bit_index]) ? 32'hEDB8_8320 : 32'h0);
    return ~crc;
  endfunction

  // Frames carry a serial number in their first four bytes
  int unsigned next_serial = 1;

  function automatic bytes_t make_frame(int length);
    bytes_t data;
    int unsigned serial = next_serial++;
    for (int i = 0; i < length; i++)
      data.push_back(i < 4 ? serial[31 - 8 * i -: 8] : 8'($urandom));
    return data;
  endfunction

  function automatic int unsigned serial_of(bytes_t data);
    return {data[0], data[1], data[2], data[3]};
  endfunction

  // PHY receive side: symbols {dv, er, byte}, centre-aligned to RXC
  typedef struct packed { logic dv; logic er; logic [7:0] data; } symbol_t;
  symbol_t rx_symbols[$];

  always begin
    symbol_t symbol;
    if (rx_stopped) begin
      rgmii_rxc = 1'b0;
      #1000;
    end else begin
      symbol = rx_symbols.size() != 0 ? rx_symbols.pop_front() : symbol_t'(0);
      rgmii_rxd = symbol.data[3:0];
      rgmii_rx_ctl = symbol.dv;
      #(rx_period / 4);
      rgmii_rxc = 1'b1;
      #(rx_period / 4);
      rgmii_rxd = symbol.data[7:4];
      rgmii_rx_ctl = symbol.dv ^ symbol.er;
      #(rx_period / 4);
      rgmii_rxc = 1'b0;
      #(rx_period - 3 * (rx_period / 4));
    end
  end

  // Expected lane frames, by serial
  typedef struct {
    bytes_t data;
    logic   good;
  } expected_t;
  expected_t rx_expected [int unsigned];
  int unsigned rx_last_serial = 0;
  logic        rx_cut_allowed = 1'b0;
  int          rx_lane_frames = 0, rx_lane_cut = 0;

  task automatic send_rx(bytes_t data, logic corrupt_fcs = 1'b0, int error_at = -1);
    logic [31:0] fcs = fcs_of(data);
    bytes_t line_bytes;
    if (corrupt_fcs)
      fcs ^= 32'h0000_0100;
    rx_expected[serial_of(data)] = '{data: data, good: !corrupt_fcs && error_at < 0};
    for (int i = 0; i < 7; i++)
      rx_symbols.push_back('{dv: 1'b1, er: 1'b0, data: 8'h55});
    rx_symbols.push_back('{dv: 1'b1, er: 1'b0, data: 8'hD5});
    foreach (data[i])
      rx_symbols.push_back('{dv: 1'b1, er: i == error_at, data: data[i]});
    for (int i = 0; i < 4; i++)
      rx_symbols.push_back('{dv: 1'b1, er: 1'b0, data: fcs[8 * i +: 8]});
    for (int i = 0; i < 12; i++)
      rx_symbols.push_back(symbol_t'(0));
  endtask

  // Lane sink, optionally looped into the TX lane
  logic   loopback = 1'b0;
  int     rx_ready_percent = 80;
  lane_t  tx_queue[$];
  bytes_t rx_frame;
  logic   rx_frame_open = 1'b0;

  task automatic check_rx_frame(bytes_t data, logic good);
    int unsigned serial;
    rx_lane_frames++;
    if (data.size() < 4) begin
      fail($sformatf("lane frame of %0d bytes", data.size()));
      return;
    end
    serial = serial_of(data);
    if (!rx_expected.exists(serial)) begin
      fail($sformatf("lane frame with unknown serial %0d", serial));
      return;
    end
    if (serial <= rx_last_serial)
      fail($sformatf("lane frame %0d after %0d", serial, rx_last_serial));
    if (serial != rx_last_serial + 1 && !rx_cut_allowed)
      fail($sformatf("lane frame %0d after %0d, frames lost", serial, rx_last_serial));
    rx_last_serial = serial;
    if (data == rx_expected[serial].data && good == rx_expected[serial].good) begin
      // exact
    end else if (rx_cut_allowed && !good && data.size() <= rx_expected[serial].data.size()
                 && data[0 : data.size() - 2] == rx_expected[serial].data[0 : data.size() - 2]) begin
      // A cut frame ends in a filler byte when the RX domain was reset under it.
      rx_lane_cut++;
    end else begin
      fail($sformatf("lane frame %0d: %0d bytes good %b, expected %0d bytes good %b", serial, data.size(),
                     good, rx_expected[serial].data.size(), rx_expected[serial].good));
    end
    rx_expected.delete(serial);
  endtask

  always @(posedge core_clk) begin
    rx_ready <= $urandom_range(0, 99) < rx_ready_percent;
    if (rx_valid && rx_ready) begin
      if (rx_word.sof != !rx_frame_open)
        fail($sformatf("lane sof %b with a frame %s", rx_word.sof, rx_frame_open ? "open" : "closed"));
      if (rx_word.sof)
        rx_frame = {};
      rx_frame.push_back(rx_word.data[15:8]);
      if (!(rx_word.eof && rx_word.odd))
        rx_frame.push_back(rx_word.data[7:0]);
      rx_frame_open = !rx_word.eof;
      if (rx_word.eof)
        check_rx_frame(rx_frame, rx_word.good);
      if (loopback)
        tx_queue.push_back(rx_word);
    end
  end

  // TX lane driver with an optional stall after a number of words
  int     stall_after = -1;
  int     stall_cycles = 0;
  int     words_sent = 0;
  int     tx_valid_percent = 100;

  // Expected TX frames in lane order, filled in as the lane takes their words
  typedef enum { EXACT, UNDERRUN, MAY_BE_CUT } tx_kind_t;
  bytes_t   tx_lane_data [int];
  logic     tx_lane_good [int];
  tx_kind_t tx_lane_kind [int];
  int       tx_lane_frames = 0, tx_checked = 0;
  tx_kind_t next_tx_kind = EXACT;

  always @(posedge core_clk) begin
    if (tx_valid && tx_ready) begin
      words_sent++;
      if (tx_word.sof) begin
        tx_lane_data[tx_lane_frames] = {};
        tx_lane_kind[tx_lane_frames] = next_tx_kind;
        tx_lane_frames++;
      end
      tx_lane_data[tx_lane_frames - 1].push_back(tx_word.data[15:8]);
      if (!(tx_word.eof && tx_word.odd))
        tx_lane_data[tx_lane_frames - 1].push_back(tx_word.data[7:0]);
      if (tx_word.eof)
        tx_lane_good[tx_lane_frames - 1] = tx_word.good;
    end
    if (stall_cycles > 0)
      stall_cycles--;
    if (!tx_valid || tx_ready) begin
      if (words_sent == stall_after && stall_cycles == 0 && stall_after >= 0) begin
        stall_cycles = 300;
        stall_after = -1;
      end
      if (tx_queue.size() != 0 && stall_cycles == 0 && $urandom_range(0, 99) < tx_valid_percent) begin
        tx_valid <= 1'b1;
        tx_word <= tx_queue.pop_front();
      end else begin
        tx_valid <= 1'b0;
      end
    end
  end

  task automatic queue_tx(bytes_t data, logic good);
    for (int i = 0; i < data.size(); i += 2)
      tx_queue.push_back('{sof: i == 0, eof: i + 2 >= data.size(), odd: i + 1 == data.size(),
                           good: good, data: {data[i], i + 1 < data.size() ? data[i + 1] : 8'h00}});
  endtask

  // PHY transmit side: sample at both TXC edges, check the data eye
  logic [3:0] txd_rise;
  logic       tx_ctl_rise;
  bytes_t     tx_wire;
  int         gap_bytes = 100, gaps_short = 0, gaps_normal = 0, tx_wire_frames = 0;
  int         tx_wire_bad = 0, tx_wire_cut = 0;
  logic       ignore_gaps = 1'b1;
  time        data_change = 0, txc_edge = 0;

  always @(rgmii_txd or rgmii_tx_ctl) begin
    if ($time - txc_edge < 1500 && $time > 1000000)
      fail($sformatf("TXD changed %0d ps after a TXC edge", $time - txc_edge));
    data_change = $time;
  end

  always @(rgmii_txc) begin
    if ($time - data_change < 1500 && $time > 1000000)
      fail($sformatf("TXC edge %0d ps after a TXD change", $time - data_change));
    txc_edge = $time;
  end

  always @(posedge rgmii_txc) begin
    txd_rise <= rgmii_txd;
    tx_ctl_rise <= rgmii_tx_ctl;
  end

  task automatic check_tx_frame(bytes_t line_bytes);
    bytes_t data, padded;
    logic good;
    tx_kind_t kind;
    logic [31:0] fcs, good_fcs;
    int length;
    logic preamble_ok;
    tx_wire_frames++;
    preamble_ok = line_bytes.size() >= 12 && line_bytes[7] == 8'hD5;
    for (int i = 0; i < 7 && preamble_ok; i++)
      preamble_ok = line_bytes[i] == 8'h55;
    if (!preamble_ok) begin
      fail($sformatf("TX frame of %0d bytes without preamble", line_bytes.size()));
      return;
    end
    length = line_bytes.size() - 12;
    data = line_bytes[8 : 8 + length - 1];
    fcs = {line_bytes[line_bytes.size() - 1], line_bytes[line_bytes.size() - 2], line_bytes[line_bytes.size() - 3], line_bytes[line_bytes.size() - 4]};
    good_fcs = fcs_of(data);
    if (tx_checked >= tx_lane_frames) begin
      fail($sformatf("unexpected TX frame of %0d bytes", length));
      return;
    end
    padded = tx_lane_data[tx_checked];
    kind = tx_lane_kind[tx_checked];
    good = tx_lane_good.exists(tx_checked) ? tx_lane_good[tx_checked] : 1'b0;
    tx_checked++;
    while (padded.size() < 60)
      padded.push_back(8'h00);
    if (kind == MAY_BE_CUT) begin
      tx_wire_cut++;
      return;
    end
    if (kind == UNDERRUN) begin
      if (fcs == good_fcs)
        fail("underrun frame with a good FCS");
      if (length < 60 || data[0 : 59] != padded[0 : 59])
        fail("underrun frame does not start with its lane data");
      tx_wire_bad++;
      return;
    end
    if (data != padded)
      fail($sformatf("TX frame of %0d bytes, expected %0d", length, padded.size()));
    if (fcs != (good ? good_fcs : ~good_fcs))
      fail($sformatf("TX FCS %h, expected %h", fcs, good ? good_fcs : ~good_fcs));
    if (!good)
      tx_wire_bad++;
  endtask

  always @(negedge rgmii_txc) begin
    logic en = tx_ctl_rise;
    if (en && (rgmii_tx_ctl != en))
      fail("TX_ER asserted");
    if (en) begin
      if (tx_wire.size() == 0 && !ignore_gaps) begin
        if (gap_bytes < 11)
          fail($sformatf("gap of %0d bytes", gap_bytes));
        else if (gap_bytes == 11)
          gaps_short++;
        else if (gap_bytes == 12)
          gaps_normal++;
      end
      tx_wire.push_back({rgmii_txd, txd_rise});
      gap_bytes = 0;
    end else begin
      if (tx_wire.size() != 0)
        check_tx_frame(tx_wire);
      tx_wire = {};
      gap_bytes++;
    end
  end

  // Event counters
  int event_count[6];

  always @(posedge core_clk)
    for (int i = 0; i < 6; i++)
      if (events[i] === 1'b1)
        event_count[i]++;
      else if (events[i] !== 1'b0 && !core_reset)
        fail($sformatf("events[%0d] unknown", i));

  task automatic expect_events(int rx_frames, int fcs_errors, int overflows, int tx_frames,
                               int underruns, int gaps_shortened, string phase);
    int expected[6] = '{rx_frames, fcs_errors, overflows, tx_frames, underruns, gaps_shortened};
    for (int i = 0; i < 6; i++)
      if (expected[i] >= 0 && event_count[i] != expected[i])
        fail($sformatf("%s: event %0d counted %0d, expected %0d", phase, i, event_count[i], expected[i]));
    event_count = '{default: 0};
  endtask

  // Reset checks: no transfer offered or accepted while a domain is in reset
  logic rx_hold_seen;

  always @(posedge core_clk) begin
    if (core_reset && (rx_valid || tx_ready))
      fail("transfer possible during core reset");
    if (!rx_clock_ok && dut.rx_reset_request && rx_valid && !rx_word.eof)
      fail("lane word other than the closing end while the RX domain is in reset");
  end

  // Helpers
  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_rx_idle;
    wait (rx_symbols.size() == 0);
    core_cycles(400);
  endtask

  task automatic wait_tx_idle;
    wait (tx_queue.size() == 0);
    wait (tx_checked == tx_lane_frames);
    core_cycles(200);
  endtask

  task automatic wait_clock_ok(logic expected, int windows);
    repeat (windows) core_cycles(2 ** WINDOW_LOG2);
    if (rx_clock_ok !== expected)
      fail($sformatf("rx_clock_ok %b at RXC period %0d ps", rx_clock_ok, rx_period));
  endtask

  // Sequence
  initial begin
    core_cycles(20);
    core_reset <= 1'b0;
    @(posedge tx_clk);
    tx_reset <= 1'b0;
    if (rx_clock_ok !== 1'b0)
      fail("rx_clock_ok before a window has passed");
    wait (rx_clock_ok === 1'b1);
    core_cycles(50);
    ignore_gaps = 1'b0;

    // Loopback of the frame set
    $display("loopback");
    loopback = 1'b1;
    rx_ready_percent = 80;
    send_rx(make_frame(60));
    send_rx(make_frame(1514));
    send_rx(make_frame(61));
    send_rx(make_frame(1513));
    send_rx(make_frame(60), 1'b1);
    send_rx(make_frame(1514), 1'b1);
    send_rx(make_frame(60), 1'b0, 30);
    send_rx(make_frame(42));
    send_rx(make_frame(60));
    send_rx(make_frame(1514));
    wait_rx_idle();
    wait_tx_idle();
    if (rx_expected.size() != 0)
      fail($sformatf("%0d frames missing from the lane", rx_expected.size()));
    if (tx_wire_bad != 3)
      fail($sformatf("%0d TX frames with a complemented FCS, expected 3", tx_wire_bad));
    if (gaps_short != 0)
      fail($sformatf("%0d gaps shortened without a backlog", gaps_short));
    expect_events(10, 3, 0, 10, 0, 0, "loopback");
    loopback = 1'b0;

    // Underrun mid-frame
    $display("underrun");
    tx_wire_bad = 0;
    words_sent = 0;
    stall_after = 60;
    next_tx_kind = UNDERRUN;
    queue_tx(make_frame(1514), 1'b1);
    wait (tx_queue.size() == 0);
    next_tx_kind = EXACT;
    queue_tx(make_frame(60), 1'b1);
    queue_tx(make_frame(1514), 1'b1);
    wait_tx_idle();
    if (tx_wire_bad != 1)
      fail("underrun frame not seen");
    expect_events(0, 0, 0, 3, 1, 0, "underrun");

    // Backlog: frames queued faster than the line_bytes, gaps shortened
    $display("backlog");
    gaps_short = 0;
    gaps_normal = 0;
    for (int i = 0; i < 12; i++)
      queue_tx(make_frame(1514), 1'b1);
    wait_tx_idle();
    if (gaps_short < 10)
      fail($sformatf("%0d short gaps in a backlog of 12 frames", gaps_short));
    if (tx_backlog_high)
      fail("backlog high after the queue drained");
    expect_events(0, 0, 0, 12, 0, gaps_short, "backlog");

    // RX overflow: the lane stalls for three long frames
    $display("overflow");
    rx_ready_percent = 0;
    rx_cut_allowed = 1'b1;
    send_rx(make_frame(1514));
    send_rx(make_frame(1514));
    send_rx(make_frame(1514));
    wait (rx_symbols.size() == 0);
    core_cycles(400);
    rx_ready_percent = 80;
    core_cycles(3000);
    if (rx_lane_cut != 1)
      fail($sformatf("%0d frames cut, expected 1", rx_lane_cut));
    rx_expected.delete();
    send_rx(make_frame(60));
    wait_rx_idle();
    rx_cut_allowed = 1'b0;
    if (rx_expected.size() != 0)
      fail("frame after the overflow lost");
    expect_events(4, 0, 2, 0, 0, 0, "overflow");

    // RX clock lost mid-frame
    $display("clock loss");
    rx_cut_allowed = 1'b1;
    rx_lane_cut = 0;
    send_rx(make_frame(1514));
    wait (rx_symbols.size() < 1000);
    rx_stopped = 1'b1;
    wait_clock_ok(1'b0, 2);
    if (rx_valid || rx_frame_open)
      fail("lane not closed after the RX clock stopped");
    if (rx_lane_cut != 1)
      fail("frame cut by the clock loss not closed with a bad end");
    rx_symbols.delete();
    rx_expected.delete();
    rx_stopped = 1'b0;
    wait (rx_clock_ok === 1'b1);
    send_rx(make_frame(60));
    send_rx(make_frame(1514));
    wait_rx_idle();
    rx_cut_allowed = 1'b0;
    if (rx_expected.size() != 0)
      fail("frames lost after the RX clock returned");
    expect_events(2, 0, 0, 0, 0, 0, "clock loss");

    // RXC frequency limits
    $display("frequency");
    rx_period = 7905;
    wait_clock_ok(1'b0, 3);
    rx_period = 8064;
    wait_clock_ok(1'b1, 3);
    rx_period = 40000;
    wait_clock_ok(1'b0, 3);
    rx_period = 8001;
    wait_clock_ok(1'b1, 3);
    send_rx(make_frame(60));
    wait_rx_idle();
    expect_events(1, 0, 0, 0, 0, 0, "frequency");

    // tx reset alone during a frame
    $display("tx reset");
    next_tx_kind = MAY_BE_CUT;
    queue_tx(make_frame(1514), 1'b1);
    wait (tx_wire.size() > 300);
    @(posedge tx_clk);
    tx_reset <= 1'b1;
    repeat (30) @(posedge tx_clk);
    if (tx_ready)
      fail("tx_ready high during tx reset");
    tx_reset <= 1'b0;
    wait (tx_queue.size() == 0);
    core_cycles(200);
    wait (!dut.transmitter.tx_en);
    tx_checked = tx_lane_frames;
    next_tx_kind = EXACT;
    queue_tx(make_frame(60), 1'b1);
    queue_tx(make_frame(1514), 1'b0);
    wait_tx_idle();
    expect_events(0, 0, 0, 2, 0, 0, "tx reset");

    if (errors != 0)
      $fatal(1, "FAIL rgmii_port with %0d errors", errors);
    $display("PASS rgmii_port");
    $finish;
  end

  initial begin
    #20ms;
    $fatal(1, "rgmii_port test timed out");
  end

endmodule
