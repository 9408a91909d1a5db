// Host registers, counters and key rotation behind the SPI slave
//
// The SPI slave turns each transaction into one register write or read. Plain registers answer
// a read two cycles later, the registers that the host writes from a copy in block RAM; the low
// word of a counter is answered when the counter bank has taken its snapshot, a few cycles later
// and well within the dummy byte. A key commit is refused within the hold-off after the previous
// commit, counted in ticks, so that cookies of both keys stay checkable for their whole life. The
// timebase decides whether a slot counter write is taken, and its outcome is kept here.
module host_interface
  import synproxy_pkg::*;
#(
  parameter bit IPV6_ENABLE = 1'b0
) (
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     spi_sck,
  input  logic                     spi_cs_n,
  input  logic                     spi_mosi,
  output logic                     spi_miso,
  output logic                     irq_n,
  input  logic                     tick,
  input  logic [31:0]              time_ticks,
  input  logic [31:0]              slot_counter,
  output link_config_t [LINKS-1:0] link_config,
  output aging_config_t            aging_config,
  output logic [31:0]              tick_cycles,
  output logic                     time_load,
  output logic [31:0]              time_load_value,
  output logic                     slot_load,
  output logic [31:0]              slot_load_value,
  input  slot_report_t             slot_report,
  output logic [127:0]             key_current,
  output logic [127:0]             key_previous,
  output logic                     key_id_current,
  input  logic [COUNTERS-1:0]      counter_events,
  input  logic [31:0]              status,
  output logic [15:0]              hold_rate,
  output logic [16:0]              hold_burst,
  output logic [1:0]               hold_timeout,
  input  logic [14:0]              hold_free_cells,
  input  logic [16:0]              hold_tokens,
  input  logic [LINKS-1:0][16:0]   hold_link_status
);

  localparam int COUNTER_INDEX_W = $clog2(COUNTERS);
  localparam int MINIMUM_TICK_CYCLES = 16;
  localparam int HOLD_OFF_W = $clog2(KEY_HOLD_OFF_TICKS + 1);
  localparam logic [17:0] TABLE_BUCKETS = IPV6_ENABLE ? 18'd65536 : 18'd131072;

  localparam int IRQ_PLL_LOST = 0;
  localparam int IRQ_COMMIT_REFUSED = 1;
  localparam int IRQ_SLOT_REFUSED = 2;
  localparam int IRQ_BITS = 3;

  // Register bus from SPI
  logic        write_valid, read_valid, read_done;
  logic [15:0] address;
  logic [31:0] write_data, read_data;

  spi_slave spi (
    .clk, .reset, .spi_sck, .spi_cs_n, .spi_mosi, .spi_miso,
    .write_valid, .read_valid, .address, .write_data, .read_done, .read_data
  );

  // Address decode
  // Links sit at 0x0100 + 0x10 L, counters at 0x1000 + 2n (low word) and 0x1001 + 2n (high word).
  logic                       link_hit, counter_hit;
  logic [1:0]                 link;
  logic [3:0]                 link_offset;
  logic [COUNTER_INDEX_W-1:0] counter_index;

  assign link_hit = address[15:6] == REG_LINK_BASE[15:6];
  assign link = address[5:4];
  assign link_offset = address[3:0];
  assign counter_hit = address[15:12] == REG_COUNTER_BASE[15:12] && int'(address[11:1]) < COUNTERS;
  assign counter_index = COUNTER_INDEX_W'(address[11:1]);

  function automatic logic writes(input logic [15:0] register);
    return write_valid && address == register;
  endfunction

  // Stored forms of the written values that are clamped
  function automatic logic [31:0] tick_cycles_of(input logic [31:0] value);
    return value < 32'(MINIMUM_TICK_CYCLES) ? 32'(MINIMUM_TICK_CYCLES) : value;
  endfunction

  function automatic logic [17:0] sweep_buckets_of(input logic [31:0] value);
    return value == '0 || value > 32'(TABLE_BUCKETS) ? TABLE_BUCKETS : value[17:0];
  endfunction

  // General registers
  logic [IRQ_BITS-1:0] irq_status, irq_enable, irq_set;
  logic [2:0]          pll_locked_previous;

  always_ff @(posedge clk) begin
    if (reset) begin
      tick_cycles <= 32'(DEFAULT_TICK_CYCLES);
      irq_enable <= '0;
      hold_rate <= 16'd426;
      hold_burst <= 17'd65536;
      hold_timeout <= 2'd1;
      time_load <= 1'b0;
      slot_load <= 1'b0;
    end else begin
      if (writes(REG_TICK_CYCLES))
        tick_cycles <= tick_cycles_of(write_data);
      if (writes(REG_IRQ_ENABLE))
        irq_enable <= write_data[IRQ_BITS-1:0];
      if (writes(REG_HOLD_RATE))
        hold_rate <= write_data[15:0];
      if (writes(REG_HOLD_BURST))
        hold_burst <= write_data[16:0];
      if (writes(REG_HOLD_TIMEOUT))
        hold_timeout <= write_data[1:0];
      time_load <= writes(REG_TIME_TICKS);
      slot_load <= writes(REG_SLOT_COUNTER);
    end
    if (writes(REG_TIME_TICKS))
      time_load_value <= write_data;
    if (writes(REG_SLOT_COUNTER))
      slot_load_value <= write_data;
  end

  // Interrupts
  // A new event wins over a write that clears its bit in the same cycle.
  logic commit_refused;

  always_comb begin
    irq_set = '0;
    irq_set[IRQ_PLL_LOST] = (pll_locked_previous & ~status[2:0]) != '0;
    irq_set[IRQ_COMMIT_REFUSED] = commit_refused;
    irq_set[IRQ_SLOT_REFUSED] = slot_report.refused;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      irq_status <= '0;
      pll_locked_previous <= '0;
      irq_n <= 1'b1;
    end else begin
      irq_status <= (irq_status & ~(writes(REG_IRQ_STATUS) ? write_data[IRQ_BITS-1:0] : '0)) | irq_set;
      pll_locked_previous <= status[2:0];
      irq_n <= (irq_status & irq_enable) == '0;
    end
  end

  // Keys
  logic [3:0][31:0]      key_staged;
  logic                  committed, commit_allowed, last_commit_refused;
  logic [HOLD_OFF_W-1:0] hold_off_ticks;

  assign commit_allowed = !committed || hold_off_ticks == HOLD_OFF_W'(KEY_HOLD_OFF_TICKS);
  assign commit_refused = writes(REG_KEY_COMMIT) && !commit_allowed;

  always_ff @(posedge clk) begin
    if (reset) begin
      key_staged <= '0;
      key_current <= '0;
      key_previous <= '0;
      key_id_current <= 1'b0;
      committed <= 1'b0;
      last_commit_refused <= 1'b0;
      hold_off_ticks <= '0;
    end else begin
      for (int k = 0; k < 4; k++)
        if (writes(REG_KEY_0 + 16'(k)))
          key_staged[k] <= write_data;

      if (tick && hold_off_ticks != HOLD_OFF_W'(KEY_HOLD_OFF_TICKS))
        hold_off_ticks <= hold_off_ticks + 1'b1;

      if (writes(REG_KEY_COMMIT)) begin
        last_commit_refused <= !commit_allowed;
        if (commit_allowed) begin
          key_previous <= key_current;
          key_current <= key_staged;
          key_id_current <= !key_id_current;
          committed <= 1'b1;
          hold_off_ticks <= '0;
        end
      end
    end
  end

  // Slot counter writes
  logic        last_slot_refused;
  logic [15:0] slot_refusals;

  always_ff @(posedge clk) begin
    if (reset) begin
      last_slot_refused <= 1'b0;
      slot_refusals <= '0;
    end else if (slot_report.refused) begin
      last_slot_refused <= 1'b1;
      if (slot_refusals != '1) slot_refusals <= slot_refusals + 1'b1;
    end else if (slot_report.accepted) begin
      last_slot_refused <= 1'b0;
    end
  end

  // Aging registers
  // Zero is stored as one, and a sweep longer than the table as the whole table.
  function automatic logic [15:0] at_least_one(input logic [15:0] value);
    return value == '0 ? 16'd1 : value;
  endfunction

  always_ff @(posedge clk) begin
    if (reset) begin
      aging_config.sweep_ticks <= 16'(SWEEP_TICKS_DEFAULT);
      aging_config.sweep_buckets <= TABLE_BUCKETS;
      aging_config.step_closed <= 16'(AGE_STEP_CLOSED_DEFAULT);
      aging_config.step_server <= 16'(AGE_STEP_SERVER_DEFAULT);
      aging_config.step_open <= 16'(AGE_STEP_OPEN_DEFAULT);
    end else begin
      if (writes(REG_SWEEP_TICKS))
        aging_config.sweep_ticks <= at_least_one(write_data[15:0]);
      if (writes(REG_SWEEP_BUCKETS))
        aging_config.sweep_buckets <= sweep_buckets_of(write_data);
      if (writes(REG_AGE_STEP_CLOSED))
        aging_config.step_closed <= at_least_one(write_data[15:0]);
      if (writes(REG_AGE_STEP_SERVER))
        aging_config.step_server <= at_least_one(write_data[15:0]);
      if (writes(REG_AGE_STEP_OPEN))
        aging_config.step_open <= at_least_one(write_data[15:0]);
    end
  end

  // Link configuration
  always_ff @(posedge clk) begin
    for (int l = 0; l < LINKS; l++) begin
      if (reset) begin
        link_config[l].mss_table <= {16'd1460, 16'd1440, 16'd1220, 16'd536};
        link_config[l].synack_window <= 16'd16384;
        link_config[l].syn_window <= 16'd65535;
        link_config[l].proxy_enable <= 1'b0;
        link_config[l].pass_unchecked_tcp <= 1'b0;
        link_config[l].cell_quota <= 14'd4096;
        link_config[l].flow_cell_limit <= 4'd3;
      end else if (write_valid && link_hit && link == 2'(l)) begin
        case (link_offset)
          LINK_MSS_01: link_config[l].mss_table[1:0] <= write_data;
          LINK_MSS_23: link_config[l].mss_table[3:2] <= write_data;
          LINK_WINDOW: {link_config[l].syn_window, link_config[l].synack_window} <= write_data;
          LINK_POLICY: {link_config[l].pass_unchecked_tcp, link_config[l].proxy_enable} <= write_data[1:0];
          LINK_HOLD_LIMITS: begin
            link_config[l].cell_quota <= write_data[13:0];
            link_config[l].flow_cell_limit <= write_data[19:16];
          end
          default: ;
        endcase
      end
    end
  end

  // Counters
  // The high word returns the upper bits of the last snapshot, whichever counter it came from.
  logic        snapshot_valid;
  logic [47:0] snapshot;
  logic [15:0] snapshot_high;

  // The counters are split over two banks of at most 144, so that a scan visits every counter
  // within 144 cycles. That keeps a visit inside one LFSR period at any event rate and ends the
  // first pass after a reset (1.6 us) before the first SPI read can ask for a count (2.4 us).
  localparam int BANK_COUNT = (COUNTERS + 1) / 2;
  localparam int BANK_INDEX_W = $clog2(BANK_COUNT);

  logic [1:0]  bank_snapshot_valid;
  logic [47:0] bank_snapshot [2];
  logic        upper_bank;

  assign upper_bank = int'(counter_index) >= BANK_COUNT;

  counter_bank #(.COUNT(BANK_COUNT), .WIDTH(48)) lower_counters (
    .clk, .reset, .events(counter_events[BANK_COUNT-1:0]),
    .read_valid(read_valid && counter_hit && !address[0] && !upper_bank),
    .read_index(BANK_INDEX_W'(counter_index)),
    .snapshot_valid(bank_snapshot_valid[0]), .snapshot(bank_snapshot[0])
  );

  counter_bank #(.COUNT(COUNTERS - BANK_COUNT), .WIDTH(48)) upper_counters (
    .clk, .reset, .events(counter_events[COUNTERS-1:BANK_COUNT]),
    .read_valid(read_valid && counter_hit && !address[0] && upper_bank),
    .read_index(BANK_INDEX_W'(int'(counter_index) - BANK_COUNT)),
    .snapshot_valid(bank_snapshot_valid[1]), .snapshot(bank_snapshot[1])
  );

  assign snapshot_valid = bank_snapshot_valid != '0;
  assign snapshot = bank_snapshot_valid[1] ? bank_snapshot[1] : bank_snapshot[0];

  always_ff @(posedge clk) begin
    if (reset)
      snapshot_high <= '0;
    else if (snapshot_valid)
      snapshot_high <= snapshot[47:32];
  end

  // Read-back copy of the written registers
  // Each register that the host writes is written a second time into block RAM, in the form it
  // reads back, so that a read chooses among a few live values and one RAM word. The copy is at
  // {0, address[5:0]} for the general registers and {1, link, offset} for the link registers.
  // After a core reset the RAM is loaded with the reset values, 128 cycles, which end long before
  // an SPI read can be issued.
  logic       copy_hit;
  logic [6:0] copy_index;

  assign copy_index = link_hit ? {1'b1, link, link_offset} : {1'b0, address[5:0]};

  always_comb begin
    copy_hit = 1'b0;
    if (link_hit)
      copy_hit = link_offset <= LINK_HOLD_LIMITS;
    else if (address[15:6] == '0)
      case (address)
        REG_TICK_CYCLES, REG_SCRATCH, REG_IRQ_ENABLE, REG_KEY_0, REG_KEY_0 + 16'd1, REG_KEY_0 + 16'd2,
        REG_KEY_0 + 16'd3, REG_SWEEP_TICKS, REG_SWEEP_BUCKETS, REG_AGE_STEP_CLOSED, REG_AGE_STEP_SERVER,
        REG_AGE_STEP_OPEN, REG_HOLD_RATE, REG_HOLD_BURST, REG_HOLD_TIMEOUT: copy_hit = 1'b1;
        default: ;
      endcase
  end

  function automatic logic [31:0] stored_of(input logic [6:0] index, input logic [31:0] value);
    if (index[6]) begin
      case (index[3:0])
        LINK_POLICY:      return {30'd0, value[1:0]};
        LINK_HOLD_LIMITS: return {12'd0, value[19:16], 2'd0, value[13:0]};
        default:          return value;
      endcase
    end
    case (16'(index[5:0]))
      REG_TICK_CYCLES:     return tick_cycles_of(value);
      REG_IRQ_ENABLE:      return 32'(value[IRQ_BITS-1:0]);
      REG_SWEEP_TICKS, REG_AGE_STEP_CLOSED, REG_AGE_STEP_SERVER, REG_AGE_STEP_OPEN:
                           return 32'(at_least_one(value[15:0]));
      REG_SWEEP_BUCKETS:   return 32'(sweep_buckets_of(value));
      REG_HOLD_RATE:       return 32'(value[15:0]);
      REG_HOLD_BURST:      return 32'(value[16:0]);
      REG_HOLD_TIMEOUT:    return 32'(value[1:0]);
      default:             return value;
    endcase
  endfunction

  function automatic logic [31:0] reset_value_of(input logic [6:0] index);
    if (index[6]) begin
      case (index[3:0])
        LINK_MSS_01:      return {16'd1220, 16'd536};
        LINK_MSS_23:      return {16'd1460, 16'd1440};
        LINK_WINDOW:      return {16'd65535, 16'd16384};
        LINK_HOLD_LIMITS: return {12'd0, 4'd3, 2'd0, 14'd4096};
        default:          return '0;
      endcase
    end
    case (16'(index[5:0]))
      REG_TICK_CYCLES:     return 32'(DEFAULT_TICK_CYCLES);
      REG_SWEEP_TICKS:     return 32'(SWEEP_TICKS_DEFAULT);
      REG_SWEEP_BUCKETS:   return 32'(TABLE_BUCKETS);
      REG_AGE_STEP_CLOSED: return 32'(AGE_STEP_CLOSED_DEFAULT);
      REG_AGE_STEP_SERVER: return 32'(AGE_STEP_SERVER_DEFAULT);
      REG_AGE_STEP_OPEN:   return 32'(AGE_STEP_OPEN_DEFAULT);
      REG_HOLD_RATE:       return 32'd426;
      REG_HOLD_BURST:      return 32'd65536;
      REG_HOLD_TIMEOUT:    return 32'd1;
      default:             return '0;
    endcase
  endfunction

  (* ram_style = "block" *) logic [31:0] copy_memory [128];
  logic        copy_loading, copy_write;
  logic [6:0]  copy_load_index, copy_write_index;
  logic [31:0] copy_write_data, copy_word;

  assign copy_write = copy_loading || (write_valid && copy_hit);
  assign copy_write_index = copy_loading ? copy_load_index : copy_index;
  assign copy_write_data = copy_loading ? reset_value_of(copy_load_index) : stored_of(copy_index, write_data);

  always_ff @(posedge clk) begin
    if (reset) begin
      copy_loading <= 1'b1;
      copy_load_index <= '0;
    end else if (copy_loading) begin
      copy_load_index <= copy_load_index + 1'b1;
      if (copy_load_index == '1) copy_loading <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (copy_write) copy_memory[copy_write_index] <= copy_write_data;
    copy_word <= copy_memory[copy_index];
  end

  // Read data
  // The address is held from the read's issue, so the RAM word read in the issue cycle is the
  // register's, and the read is answered a cycle later than the word.
  logic plain_read, plain_copy;

  always_ff @(posedge clk) begin
    if (reset)
      plain_read <= 1'b0;
    else
      plain_read <= read_valid && !(counter_hit && !address[0]);
    plain_copy <= copy_hit;
  end

  always_ff @(posedge clk) begin
    if (reset)
      read_done <= 1'b0;
    else
      read_done <= plain_read || snapshot_valid;

    if (snapshot_valid)
      read_data <= snapshot[31:0];
    else if (counter_hit)
      read_data <= {16'd0, snapshot_high};
    else if (plain_copy)
      read_data <= copy_word;
    else if (link_hit && link_offset == LINK_HOLD_CELLS)
      read_data <= 32'(hold_link_status[link]);
    else begin
      case (address)
        REG_ID:           read_data <= ID_VALUE;
        REG_VERSION:      read_data <= {15'd0, IPV6_ENABLE, 16'd1};
        REG_STATUS:       read_data <= status;
        REG_IRQ_STATUS:   read_data <= 32'(irq_status);
        REG_KEY_STATUS:   read_data <= {29'd0, commit_allowed, last_commit_refused, key_id_current};
        REG_TIME_TICKS:   read_data <= time_ticks;
        REG_SLOT_COUNTER: read_data <= slot_counter;
        REG_SLOT_STATUS:  read_data <= {slot_refusals, 11'd0, slot_report.epoch, slot_report.in_use,
                                        slot_report.in_use != 2'b11, last_slot_refused};
        REG_HOLD_FREE_CELLS: read_data <= 32'(hold_free_cells);
        REG_HOLD_TOKENS:  read_data <= 32'(hold_tokens);
        default:          read_data <= '0;
      endcase
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (!reset && copy_loading && (read_valid || write_valid))
      $error("host_interface: register access while the read-back copy is loaded after reset");
  end
`endif

endmodule
