// erhu-synproxy top level
module synproxy_top
  import synproxy_pkg::*;
#(
  parameter bit IPV6_ENABLE = 1'b0
) (
  // Reference clocks, one per PLL
  input  logic        clk25_left,
  input  logic        clk25_right,
  input  logic        clk25_top,

  // RGMII, ports 0 to 3 client side, 4 to 7 server side
  input  logic [7:0]  rgmii_rxc,
  input  logic [7:0]  rgmii_rx_ctl,
  input  logic [31:0] rgmii_rxd,
  output logic [7:0]  rgmii_txc,
  output logic [7:0]  rgmii_tx_ctl,
  output logic [31:0] rgmii_txd,

  // PHY management, one bus a side
  output logic [1:0]  phy_mdc,
  inout  wire  [1:0]  phy_mdio,
  output logic [7:0]  phy_reset_n,
  input  logic [7:0]  phy_interrupt_n,

  // Splice SRAM pair
  output logic [20:0] splice_sram_address,
  inout  wire  [71:0] splice_sram_dq,
  output logic        splice_sram_ce_n,
  output logic        splice_sram_we_n,
  output logic        splice_sram_adv_ld,
  output logic [1:0]  splice_sram_clk,

  // Hold SRAM
  output logic [20:0] hold_sram_address,
  inout  wire  [35:0] hold_sram_dq,
  output logic [3:0]  hold_sram_bw_n,
  output logic        hold_sram_ce_n,
  output logic        hold_sram_we_n,
  output logic        hold_sram_oe_n,
  output logic        hold_sram_adv_ld,
  output logic        hold_sram_clk,

  // Host
  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        host_irq_n,
  input  logic        system_reset_n,
  output logic [7:0]  led_n
);

  // Clocks and resets
  logic tx_clk, tx_clk_90, tx_reset;
  logic core_clk, core_reset;
  logic sram_clk, sram_capture_clk;
  logic [1:0] sram_reset;
  logic [2:0] pll_locked;

  clock_reset clocks (
    .clk25_left, .clk25_right, .clk25_top, .system_reset_n,
    .tx_clk, .tx_clk_90, .tx_reset,
    .core_clk, .core_reset,
    .sram_clk, .sram_capture_clk, .sram_reset,
    .pll_locked
  );

  // Configuration and timebase
  link_config_t [LINKS-1:0] link_config;
  aging_config_t            aging_config;
  logic [31:0]  tick_cycles;
  logic         time_load, slot_load;
  logic [31:0]  time_load_value, slot_load_value;
  logic         tick;
  logic [31:0]  time_ticks, slot_counter, slot_retired;
  logic         slot_epoch;
  logic [LINKS-1:0] slot_opened, slot_opened_epoch, slot_checking;
  slot_report_t slot_report;
  logic [127:0] key_current, key_previous;
  logic         key_id_current;
  logic [COUNTERS-1:0] counter_events;
  logic [31:0]  status;

  // Core reset bridges
  // Each core unit releases its own copy of the core reset, so no release path
  // crosses the device from the clock and reset block.
  logic time_reset, lookup_reset, host_reset, monitor_reset;

  reset_sync time_reset_bridge (.clk(core_clk), .async_reset(core_reset), .reset(time_reset));
  reset_sync lookup_reset_bridge (.clk(core_clk), .async_reset(core_reset), .reset(lookup_reset));
  reset_sync host_reset_bridge (.clk(core_clk), .async_reset(core_reset), .reset(host_reset));
  reset_sync monitor_reset_bridge (.clk(core_clk), .async_reset(core_reset), .reset(monitor_reset));

  timebase #(.IPV6_ENABLE(IPV6_ENABLE)) time_source (
    .clk(core_clk), .reset(time_reset),
    .tick_cycles, .time_load, .time_load_value, .slot_load, .slot_load_value,
    .slot_opened, .slot_opened_epoch, .slot_checking,
    .tick, .time_ticks, .slot_counter, .slot_retired, .slot_epoch, .slot_report
  );

  // Ports
  logic [PORTS-1:0] rx_valid, rx_ready;
  lane_t [PORTS-1:0] rx_word;
  logic [PORTS-1:0] tx_valid, tx_ready;
  lane_t [PORTS-1:0] tx_word;
  logic [PORTS-1:0] tx_backlog_high, tx_backlog_empty;
  logic [PORTS-1:0] rx_clock_ok;
  logic [PORTS-1:0][5:0] mac_events;

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    rgmii_port #(.PORT(p)) mac (
      .rgmii_rxc(rgmii_rxc[p]), .rgmii_rx_ctl(rgmii_rx_ctl[p]), .rgmii_rxd(rgmii_rxd[4*p +: 4]),
      .rgmii_txc(rgmii_txc[p]), .rgmii_tx_ctl(rgmii_tx_ctl[p]), .rgmii_txd(rgmii_txd[4*p +: 4]),
      .tx_clk, .tx_clk_90, .tx_reset,
      .core_clk, .core_reset,
      .rx_valid(rx_valid[p]), .rx_ready(rx_ready[p]), .rx_word(rx_word[p]),
      .tx_valid(tx_valid[p]), .tx_ready(tx_ready[p]), .tx_word(tx_word[p]),
      .tx_backlog_high(tx_backlog_high[p]), .tx_backlog_empty(tx_backlog_empty[p]),
      .rx_clock_ok(rx_clock_ok[p]),
      .events(mac_events[p])
    );
  end

  // Splice SRAM
  logic            splice_request_valid, splice_request_ready;
  sram_request_t   splice_request;
  logic            splice_response_valid;
  sram_response_t  splice_response;
  logic            splice_sram_in_reset;
  logic [3:0]      splice_unused_bw_n;
  logic            splice_unused_oe_n;

  zbt_controller #(.DATA_W(72), .CLOCK_OUTPUTS(2)) splice_memory (
    .sram_clk, .sram_capture_clk, .sram_reset(sram_reset[0]),
    .core_clk, .core_reset,
    .request_valid(splice_request_valid), .request_ready(splice_request_ready), .request(splice_request),
    .response_valid(splice_response_valid), .response(splice_response),
    .sram_in_reset(splice_sram_in_reset),
    .sram_address(splice_sram_address), .sram_dq(splice_sram_dq),
    .sram_bw_n(splice_unused_bw_n), .sram_ce_n(splice_sram_ce_n), .sram_we_n(splice_sram_we_n),
    .sram_oe_n(splice_unused_oe_n), .sram_adv_ld(splice_sram_adv_ld), .sram_clk_out(splice_sram_clk)
  );

  // Hold SRAM
  logic            hold_request_valid, hold_request_ready;
  sram_request_t   hold_request;
  logic            hold_response_valid;
  sram_response_t  hold_response;
  logic            hold_sram_in_reset;

  zbt_controller #(.DATA_W(36)) hold_memory (
    .sram_clk, .sram_capture_clk, .sram_reset(sram_reset[1]),
    .core_clk, .core_reset,
    .request_valid(hold_request_valid), .request_ready(hold_request_ready), .request(hold_request),
    .response_valid(hold_response_valid), .response(hold_response),
    .sram_in_reset(hold_sram_in_reset),
    .sram_address(hold_sram_address), .sram_dq(hold_sram_dq),
    .sram_bw_n(hold_sram_bw_n), .sram_ce_n(hold_sram_ce_n), .sram_we_n(hold_sram_we_n),
    .sram_oe_n(hold_sram_oe_n), .sram_adv_ld(hold_sram_adv_ld), .sram_clk_out(hold_sram_clk)
  );

  // Splice table requesters
  // The lookup channels cross the device like the lanes. Each request passes a half-rate register
  // slice in its requester's reset bridge, inside the lookup engine's wrapper, which is enough
  // because a requester holds one request until it is answered. The shared response is registered
  // once at the engine's output.
  logic [REQUESTERS-1:0] lookup_request_valid, lookup_request_ready;
  splice_request_t [REQUESTERS-1:0] lookup_request;
  logic [REQUESTERS-1:0] lookup_response_valid;
  splice_response_t lookup_response;
  logic [REQUESTERS-1:0] engine_response_valid;
  splice_response_t engine_response;
  logic [REQUESTERS-1:0] requester_reset;
  logic [LOOKUP_COUNTERS-1:0] lookup_events;

  always_ff @(posedge core_clk) begin
    if (lookup_reset) lookup_response_valid <= '0;
    else lookup_response_valid <= engine_response_valid;
    lookup_response <= engine_response;
  end

  splice_lookup_channels #(.IPV6_ENABLE(IPV6_ENABLE)) lookup (
    .clk(core_clk), .reset(lookup_reset), .requester_reset,
    .request_valid(lookup_request_valid), .request_ready(lookup_request_ready), .request(lookup_request),
    .response_valid(engine_response_valid), .response(engine_response),
    .sram_request_valid(splice_request_valid), .sram_request_ready(splice_request_ready),
    .sram_request(splice_request),
    .sram_response_valid(splice_response_valid), .sram_response(splice_response),
    .sram_in_reset(splice_sram_in_reset),
    .tick, .aging_config,
    .events(lookup_events)
  );

  // Port parsers and egress arbiters
  // A register slice sits on every lane and segment channel between units, since those
  // channels cross the device (a parser forwards to its twin's arbiter on the far side)
  // and a ready signal must not travel there and back in one cycle.
  logic [PORTS-1:0] forward_valid, forward_ready;
  lane_t [PORTS-1:0] forward_word;
  logic [PORTS-1:0] segment_valid, segment_ready;
  segment_t [PORTS-1:0] segment;
  logic [PORTS-1:0] verdict_valid, verdict_forward, verdict_hold;
  logic [LINKS-1:0] link_holds_data;
  logic [LINKS-1:0] held_valid, held_ready;
  lane_t [LINKS-1:0] held_word;
  logic [LINKS-1:0] replay_valid, replay_ready, replay_taken;
  lane_t [LINKS-1:0] replay_word;
  logic [PORTS-1:0] local_valid, local_ready;
  lane_t [PORTS-1:0] local_word;
  logic [PORTS-1:0] link_local_valid, link_local_ready;
  lane_t [PORTS-1:0] link_local_word;
  logic [PORTS-1:0][8:0] parser_events;
  logic [PORTS-1:0][1:0] egress_events;

  for (genvar p = 0; p < PORTS; p++) begin : g_path
    // Copies of the path reset by load
    localparam int RESET_REQUESTER = 0, RESET_RX = 1, RESET_HELD = 2, RESET_FORWARD = 3,
                   RESET_SEGMENT = 4, RESET_LOCAL = 5, RESET_REPLAY = 6, RESET_MERGE = 7,
                   RESET_ARBITER = 8, RESET_TX = 9, RESET_FORWARD_ARRIVAL = 10,
                   RESET_LOCAL_ARRIVAL = 11, RESET_COPIES = 12;
    logic [RESET_COPIES-1:0] path_reset;
    logic parser_rx_valid, parser_rx_ready;
    lane_t parser_rx_word;
    logic parser_forward_valid, parser_forward_ready;
    lane_t parser_forward_word;
    logic parser_segment_valid, parser_segment_ready;
    segment_t parser_segment;
    logic arbiter_tx_valid, arbiter_tx_ready;
    lane_t arbiter_tx_word;
    logic parser_hold_valid, parser_hold_ready;
    lane_t parser_hold_word;
    logic merged_valid, merged_ready, merged_replay;
    lane_t merged_word;
    logic arrival_forward_valid, arrival_forward_ready;
    lane_t arrival_forward_word;
    logic link_arrival_valid, link_arrival_ready;
    lane_t link_arrival_word;

    // The parser has a bridge of its own, so that it can be placed with the parser. Its three
    // copies reset the parse and decision logic, the egress, and the ready. The path bridge gives
    // each slice and the arbiter a copy of its own, since a slice's ready is gated by its reset
    // and a single copy was placed up to 60 tiles from the slices on the other side of the die.
    logic [2:0] parser_reset;

    reset_tree #(.COPIES(RESET_COPIES)) path_reset_bridge (
      .clk(core_clk), .async_reset(core_reset), .reset(path_reset)
    );
    reset_tree #(.COPIES(3)) parser_reset_bridge (.clk(core_clk), .async_reset(core_reset), .reset(parser_reset));
    assign requester_reset[p] = path_reset[RESET_REQUESTER];

    register_slice #(.WIDTH($bits(lane_t))) rx_slice (
      .clk(core_clk), .reset(path_reset[RESET_RX]),
      .in_valid(rx_valid[p]), .in_ready(rx_ready[p]), .in_data(rx_word[p]),
      .out_valid(parser_rx_valid), .out_ready(parser_rx_ready), .out_data(parser_rx_word)
    );

    port_parser #(.PORT(p), .IPV6_ENABLE(IPV6_ENABLE)) parser (
      .clk(core_clk), .reset(parser_reset[0]), .egress_reset(parser_reset[1]), .ready_reset(parser_reset[2]),
      .proxy_enable(link_config[p % LINKS].proxy_enable),
      .pass_unchecked(link_config[p % LINKS].pass_unchecked_tcp),
      .rx_valid(parser_rx_valid), .rx_ready(parser_rx_ready), .rx_word(parser_rx_word),
      .forward_valid(parser_forward_valid), .forward_ready(parser_forward_ready),
      .forward_word(parser_forward_word),
      .splice_request_valid(lookup_request_valid[p]), .splice_request_ready(lookup_request_ready[p]),
      .splice_request(lookup_request[p]),
      .splice_response_valid(lookup_response_valid[p]), .splice_response(lookup_response),
      .segment_valid(parser_segment_valid), .segment_ready(parser_segment_ready),
      .segment(parser_segment),
      .verdict_valid(verdict_valid[p]), .verdict_forward(verdict_forward[p]),
      .verdict_hold(verdict_hold[p]), .link_holds_data(p < LINKS ? link_holds_data[p % LINKS] : 1'b0),
      .hold_valid(parser_hold_valid), .hold_ready(parser_hold_ready), .hold_word(parser_hold_word),
      .events(parser_events[p])
    );

    // Held frames of a client port go to the hold manager; a server port holds none.
    if (p < LINKS) begin : g_held
      register_slice #(.WIDTH($bits(lane_t))) held_slice (
        .clk(core_clk), .reset(path_reset[RESET_HELD]),
        .in_valid(parser_hold_valid), .in_ready(parser_hold_ready), .in_data(parser_hold_word),
        .out_valid(held_valid[p]), .out_ready(held_ready[p]), .out_data(held_word[p])
      );
    end else begin : g_no_held
      // A server port never holds a frame.
      /* verilator lint_off UNUSEDSIGNAL */
      logic unused_hold;
      assign unused_hold = ^{parser_hold_valid, parser_hold_word};
      /* verilator lint_on UNUSEDSIGNAL */
      assign parser_hold_ready = 1'b1;
    end

    register_slice #(.WIDTH($bits(lane_t))) forward_slice (
      .clk(core_clk), .reset(path_reset[RESET_FORWARD]),
      .in_valid(parser_forward_valid), .in_ready(parser_forward_ready), .in_data(parser_forward_word),
      .out_valid(forward_valid[p]), .out_ready(forward_ready[p]), .out_data(forward_word[p])
    );

    // Segments come at most one a frame, so their slice runs at half rate and saves the spare
    // register and its multiplexer on every bit.
    register_slice #(.WIDTH($bits(segment_t)), .FULL_RATE(1'b0)) segment_slice (
      .clk(core_clk), .reset(path_reset[RESET_SEGMENT]),
      .in_valid(parser_segment_valid), .in_ready(parser_segment_ready), .in_data(parser_segment),
      .out_valid(segment_valid[p]), .out_ready(segment_ready[p]), .out_data(segment[p])
    );

    // A lane that crosses the device has a slice at each end, so that the long wires run from
    // flip-flop to flip-flop in both directions. With one slice, the egress's ready came back
    // across the die into the slice's enables in the same cycle.
    register_slice #(.WIDTH($bits(lane_t))) local_slice (
      .clk(core_clk), .reset(path_reset[RESET_LOCAL]),
      .in_valid(link_local_valid[p]), .in_ready(link_local_ready[p]), .in_data(link_local_word[p]),
      .out_valid(link_arrival_valid), .out_ready(link_arrival_ready), .out_data(link_arrival_word)
    );

    register_slice #(.WIDTH($bits(lane_t))) local_arrival_slice (
      .clk(core_clk), .reset(path_reset[RESET_LOCAL_ARRIVAL]),
      .in_valid(link_arrival_valid), .in_ready(link_arrival_ready), .in_data(link_arrival_word),
      .out_valid(local_valid[p]), .out_ready(local_ready[p]), .out_data(local_word[p])
    );

    register_slice #(.WIDTH($bits(lane_t))) forward_arrival_slice (
      .clk(core_clk), .reset(path_reset[RESET_FORWARD_ARRIVAL]),
      .in_valid(forward_valid[p ^ 4]), .in_ready(forward_ready[p ^ 4]), .in_data(forward_word[p ^ 4]),
      .out_valid(arrival_forward_valid), .out_ready(arrival_forward_ready), .out_data(arrival_forward_word)
    );

    // A server port's built frames and the link's replayed segments share its local input.
    if (p >= LINKS) begin : g_merge
      logic segment_valid_in, segment_ready_in;
      lane_t segment_word_in;

      register_slice #(.WIDTH($bits(lane_t))) replay_slice (
        .clk(core_clk), .reset(path_reset[RESET_REPLAY]),
        .in_valid(replay_valid[p % LINKS]), .in_ready(replay_ready[p % LINKS]), .in_data(replay_word[p % LINKS]),
        .out_valid(segment_valid_in), .out_ready(segment_ready_in), .out_data(segment_word_in)
      );

      local_merge merge (
        .clk(core_clk), .reset(path_reset[RESET_MERGE]),
        .built_valid(local_valid[p]), .built_ready(local_ready[p]), .built_word(local_word[p]),
        .replay_valid(segment_valid_in), .replay_ready(segment_ready_in), .replay_word(segment_word_in),
        .out_valid(merged_valid), .out_ready(merged_ready), .out_word(merged_word),
        .out_replay(merged_replay), .replay_taken(replay_taken[p % LINKS])
      );
    end else begin : g_no_merge
      assign merged_valid = local_valid[p];
      assign local_ready[p] = merged_ready;
      assign merged_word = local_word[p];
      assign merged_replay = 1'b0;
    end

    egress_arbiter arbiter (
      .clk(core_clk), .reset(path_reset[RESET_ARBITER]),
      .forward_valid(arrival_forward_valid), .forward_ready(arrival_forward_ready),
      .forward_word(arrival_forward_word),
      .local_valid(merged_valid), .local_ready(merged_ready), .local_word(merged_word),
      .local_replay(merged_replay),
      .tx_valid(arbiter_tx_valid), .tx_ready(arbiter_tx_ready), .tx_word(arbiter_tx_word),
      .tx_backlog_high(tx_backlog_high[p]), .tx_backlog_empty(tx_backlog_empty[p]),
      .events(egress_events[p])
    );

    register_slice #(.WIDTH($bits(lane_t))) tx_slice (
      .clk(core_clk), .reset(path_reset[RESET_TX]),
      .in_valid(arbiter_tx_valid), .in_ready(arbiter_tx_ready), .in_data(arbiter_tx_word),
      .out_valid(tx_valid[p]), .out_ready(tx_ready[p]), .out_data(tx_word[p])
    );
  end

  // Link controllers and the hold manager
  logic [LINKS-1:0][LINK_COUNTERS-1:0] link_events;
  logic [LINKS-1:0] admit_valid, admit_ready, grant_valid;
  hold_admit_t [LINKS-1:0] admit;
  hold_grant_t grant;
  logic [LINKS-1:0] chain_valid, chain_ready;
  chain_op_t [LINKS-1:0] chain_op;
  logic [LINKS-1:0] frame_done;
  logic [1:0] frame_done_cells;
  logic [LINKS-1:0] write_settled, write_lost;
  logic [LINKS-1:0] replay_busy;
  logic [LINKS-1:0][14:0] link_cells;
  logic [14:0] hold_free_cells;
  logic [16:0] hold_tokens;
  logic [15:0] hold_rate;
  logic [16:0] hold_burst;
  logic [1:0] hold_timeout;
  logic [LINKS-1:0][16:0] hold_link_status;
  logic [HOLD_COUNTERS-1:0] hold_events;

  for (genvar l = 0; l < LINKS; l++) begin : g_link
    logic [4:0] link_reset;

    reset_tree #(.COPIES(5)) link_reset_bridge (.clk(core_clk), .async_reset(core_reset), .reset(link_reset));
    assign requester_reset[PORTS + l] = link_reset[4];

    link_controller #(.LINK(l), .IPV6_ENABLE(IPV6_ENABLE)) control (
      .clk(core_clk), .reset_copies(link_reset[3:0]),
      .link_config(link_config[l]),
      .tick, .time_ticks, .slot_counter, .slot_retired, .slot_epoch,
      .slot_opened(slot_opened[l]), .slot_opened_epoch(slot_opened_epoch[l]), .slot_checking(slot_checking[l]),
      .key_current, .key_previous, .key_id_current,
      .client_segment_valid(segment_valid[l]), .client_segment_ready(segment_ready[l]),
      .client_segment(segment[l]),
      .server_segment_valid(segment_valid[l + 4]), .server_segment_ready(segment_ready[l + 4]),
      .server_segment(segment[l + 4]),
      .verdict_valid(verdict_valid[l]), .verdict_forward(verdict_forward[l]),
      .splice_request_valid(lookup_request_valid[PORTS + l]),
      .splice_request_ready(lookup_request_ready[PORTS + l]),
      .splice_request(lookup_request[PORTS + l]),
      .splice_response_valid(lookup_response_valid[PORTS + l]), .splice_response(lookup_response),
      .client_local_valid(link_local_valid[l]), .client_local_ready(link_local_ready[l]),
      .client_local_word(link_local_word[l]),
      .server_local_valid(link_local_valid[l + 4]), .server_local_ready(link_local_ready[l + 4]),
      .server_local_word(link_local_word[l + 4]),
      .verdict_hold(verdict_hold[l]), .link_holds_data(link_holds_data[l]), .hold_timeout,
      .admit_valid(admit_valid[l]), .admit_ready(admit_ready[l]), .admit(admit[l]),
      .grant_valid(grant_valid[l]), .grant,
      .chain_valid(chain_valid[l]), .chain_ready(chain_ready[l]), .chain_op(chain_op[l]),
      .frame_done(frame_done[l]), .frame_done_cells,
      .write_settled(write_settled[l]), .write_lost(write_lost[l]),
      .replay_busy(replay_busy[l]), .link_cells(link_cells[l]),
      .events(link_events[l])
    );

    assign hold_link_status[l] = {link_holds_data[l], 1'b0, link_cells[l]};

    // Server ports take no verdicts.
    assign verdict_valid[l + 4] = 1'b0;
    assign verdict_forward[l + 4] = 1'b0;
    assign verdict_hold[l + 4] = 1'b0;
  end

  logic hold_reset;
  reset_sync hold_reset_bridge (.clk(core_clk), .async_reset(core_reset), .reset(hold_reset));

  hold_manager #(.IPV6_ENABLE(IPV6_ENABLE)) hold (
    .clk(core_clk), .reset(hold_reset),
    .hold_rate, .hold_burst,
    .cell_quota({link_config[3].cell_quota, link_config[2].cell_quota, link_config[1].cell_quota,
                 link_config[0].cell_quota}),
    .admit_valid, .admit_ready, .admit, .grant_valid, .grant,
    .chain_valid, .chain_ready, .chain_op, .frame_done, .frame_done_cells,
    .write_settled, .write_lost,
    .hold_valid(held_valid), .hold_ready(held_ready), .hold_word(held_word),
    .replay_valid, .replay_ready, .replay_word, .replay_taken, .replay_busy,
    .link_cells, .free_cells(hold_free_cells), .tokens(hold_tokens),
    .request_valid(hold_request_valid), .request_ready(hold_request_ready), .request(hold_request),
    .response_valid(hold_response_valid), .response(hold_response), .sram_in_reset(hold_sram_in_reset),
    .events(hold_events)
  );

  // Counter events
  for (genvar p = 0; p < PORTS; p++) begin : g_port_events
    always_comb begin
      counter_events[p * PORT_COUNTERS +: PORT_COUNTERS] = '0;
      counter_events[p * PORT_COUNTERS + PC_RX_FRAMES +: 6] = mac_events[p];
      counter_events[p * PORT_COUNTERS + PC_BRIDGED +: 6] = parser_events[p][5:0];
      counter_events[p * PORT_COUNTERS + PC_RUNT_DROPS] = parser_events[p][6];
      counter_events[p * PORT_COUNTERS + PC_UNCHECKED_TCP] = parser_events[p][7];
      counter_events[p * PORT_COUNTERS + PC_EGRESS_DROPS +: 2] = egress_events[p];
    end
  end

  // Both parsers of a link raise LC_ICMP_REWRITTEN, so a pulse that meets the other waits a cycle. A
  // replayed segment is counted on its link when the server port's egress takes its last word.
  for (genvar l = 0; l < LINKS; l++) begin : g_link_events
    logic [1:0] icmp_pending;
    logic       icmp_event;

    assign icmp_event = icmp_pending != 2'd0 || parser_events[l][8] || parser_events[l + 4][8];

    always_ff @(posedge core_clk) begin
      icmp_pending <= icmp_pending + 2'(parser_events[l][8]) + 2'(parser_events[l + 4][8]) - 2'(icmp_event);
      if (host_reset) icmp_pending <= 2'd0;
    end

`ifndef SYNTHESIS
    always_ff @(posedge core_clk) begin
      if (!host_reset && icmp_pending == 2'd3 && (parser_events[l][8] || parser_events[l + 4][8]))
        $error("synproxy_top: ICMP rewrite pulses of link %0d overflow their count", l);
    end
`endif

    always_comb begin
      counter_events[LINK_COUNTER_BASE + l * LINK_COUNTERS +: LINK_COUNTERS] = link_events[l];
      counter_events[LINK_COUNTER_BASE + l * LINK_COUNTERS + LC_ICMP_REWRITTEN] = icmp_event;
      counter_events[LINK_COUNTER_BASE + l * LINK_COUNTERS + LC_REPLAY_SEGMENTS] = replay_taken[l];
    end
  end

  assign counter_events[LOOKUP_COUNTER_BASE +: LOOKUP_COUNTERS] = lookup_events;
  assign counter_events[HOLD_COUNTER_BASE +: HOLD_COUNTERS] = hold_events;

  // Host interface
  assign status = {13'd0, hold_sram_in_reset, splice_sram_in_reset, 1'b0, rx_clock_ok, 5'd0, pll_locked};

  host_interface #(.IPV6_ENABLE(IPV6_ENABLE)) host (
    .clk(core_clk), .reset(host_reset),
    .spi_sck, .spi_cs_n, .spi_mosi, .spi_miso, .irq_n(host_irq_n),
    .tick, .time_ticks, .slot_counter,
    .link_config, .aging_config, .tick_cycles,
    .time_load, .time_load_value, .slot_load, .slot_load_value, .slot_report,
    .key_current, .key_previous, .key_id_current,
    .counter_events, .status,
    .hold_rate, .hold_burst, .hold_timeout, .hold_free_cells, .hold_tokens, .hold_link_status
  );

  // PHY management
  link_monitor monitor (
    .clk(core_clk), .reset(monitor_reset),
    .tick, .rx_clock_ok,
    .phy_mdc, .phy_mdio, .phy_reset_n, .phy_interrupt_n
  );

  // Status LEDs, active low
  assign led_n = ~{rx_clock_ok[7:4] != 4'd0, rx_clock_ok[3:0] != 4'd0, splice_sram_in_reset, hold_sram_in_reset,
                   1'b0, pll_locked};

endmodule
