// Unit test of async_fifo across unrelated clocks with single-side resets
`timescale 1ps / 1ps

module async_fifo_harness #(
  parameter int WRITE_HALF_PS = 4000,
  parameter int READ_HALF_PS = 5555,
  parameter int DEPTH_LOG2 = 4,
  parameter int SEED = 1,
  parameter int RESET_EVENTS = 30
) (
  output logic done,
  output int   errors
);

  localparam int DEPTH = 2 ** DEPTH_LOG2;
  localparam int SYNC_EDGES = 3;

  logic        write_clk = 1'b0, read_clk = 1'b0;
  logic        write_reset = 1'b1, read_reset = 1'b1;
  logic        write_valid = 1'b0, read_ready = 1'b0;
  logic [31:0] write_data;
  logic        write_ready, read_valid;
  logic [31:0] read_data;
  logic [DEPTH_LOG2:0] write_level;

  async_fifo #(.WIDTH(32), .DEPTH_LOG2(DEPTH_LOG2)) dut (.*);

  // Clocks with a slow drift of up to 3 %
  initial begin
    void'($urandom(SEED));
    forever begin
      #(WRITE_HALF_PS + $urandom_range(0, WRITE_HALF_PS / 33));
      write_clk = ~write_clk;
    end
  end

  initial begin
    forever begin
      #(READ_HALF_PS + $urandom_range(0, READ_HALF_PS / 33));
      read_clk = ~read_clk;
    end
  end

  string name;
  initial name = $sformatf("%m");

  function automatic void fail(string message);
    if (errors < 10)
      $display("ERROR %s: %s", name, message);
    errors++;
  endfunction

  // Test phases
  typedef enum int { PHASE_START, PHASE_TRAFFIC, PHASE_RESETS, PHASE_DRAIN, PHASE_FINAL } phase_t;
  phase_t phase = PHASE_START;
  int     write_percent = 80, read_percent = 80;
  logic   level_check = 1'b0;
  int     reset_events_done = 0;

  // Writer
  int unsigned next_sequence = 0;
  int unsigned writes = 0, reads = 0;
  logic        write_stop = 1'b1;

  assign write_data = next_sequence;

  always @(posedge write_clk) begin
    if (write_valid && write_ready) begin
      next_sequence <= next_sequence + 1;
      writes <= writes + 1;
    end
    write_valid <= !write_stop && ($urandom_range(0, 99) < write_percent);
  end

  // Reader
  always @(posedge read_clk) begin
    if (read_valid && read_ready)
      reads <= reads + 1;
    read_ready <= $urandom_range(0, 99) < read_percent;
  end

  // Reset bookkeeping: the first sequence written after each writer release,
  // and the next sequence at the latest reset assertion
  int unsigned restart_sequence = 0;
  int unsigned reset_sequence = 0;
  time         reset_time = 0;
  logic        write_hold_seen = 1'b0, read_hold_since_word = 1'b0;
  logic        previous_write_hold = 1'b1;
  int          first_cycle_writes = 0, first_cycle_reads = 0;
  logic        previous_read_hold = 1'b1;

  always @(posedge write_clk) begin
    previous_write_hold <= dut.write_hold;
    if (previous_write_hold && !dut.write_hold) begin
      restart_sequence <= next_sequence;
      if (write_valid)
        first_cycle_writes <= first_cycle_writes + 1;
    end
  end

  always @(posedge read_clk) begin
    previous_read_hold <= dut.read_hold;
    if (dut.read_hold)
      read_hold_since_word <= 1'b1;
  end

  // Read data check
  int unsigned last_sequence;
  logic        have_last = 1'b0;
  int          restarts = 0;
  time         grace;

  initial grace = 2 * (SYNC_EDGES + 1) * (WRITE_HALF_PS + READ_HALF_PS);

  always @(posedge read_clk) begin
    if (read_valid && read_ready) begin
      if (have_last && read_data == last_sequence + 1) begin
        // continuation
      end else if (read_hold_since_word && read_data == restart_sequence) begin
        restarts <= restarts + 1;
      end else if (!have_last && read_data == restart_sequence) begin
        // first word
      end else begin
        fail($sformatf("read %0d after %0d (restart %0d)", read_data, last_sequence, restart_sequence));
      end
      if (reset_time != 0 && $time > reset_time + grace && read_data < reset_sequence) begin
        fail($sformatf("stale word %0d read after a reset at sequence %0d", read_data, reset_sequence));
      end
      last_sequence <= read_data;
      have_last <= 1'b1;
      read_hold_since_word <= 1'b0;
    end
  end

  // Handshake checks while either side is in reset. The far side may take one
  // edge of the resetting side and SYNC_EDGES of its own to stop.
  time read_reset_rise = 0, write_reset_rise = 0;
  int  level_after_write = 0;
  time writer_allowance, reader_allowance;

  initial begin
    writer_allowance = 2 * (2 * READ_HALF_PS + 1000) + SYNC_EDGES * 2 * (WRITE_HALF_PS + 1000);
    reader_allowance = 2 * (2 * WRITE_HALF_PS + 1000) + SYNC_EDGES * 2 * (READ_HALF_PS + 1000);
  end

  always @(posedge write_clk) begin
    if (write_reset && write_ready) begin
      fail("write_ready high during write_reset");
    end
    if (read_reset && $time > read_reset_rise + writer_allowance && write_ready) begin
      fail("write_ready high during read_reset");
    end
    if (write_level > DEPTH) begin
      fail($sformatf("write_level %0d above depth", write_level));
    end
    if (level_check && (int'(write_level) + 2 < int'(writes - reads) || int'(write_level) > int'(writes - reads) + 8)) begin
      fail($sformatf("write_level %0d with %0d entries in use", write_level, writes - reads));
    end
    // Full is registered from the previous synchronized read pointer, so it may
    // lag a level that has just dropped by one cycle.
    if (!write_ready && !dut.write_hold && write_level != DEPTH && level_after_write != DEPTH)
      fail($sformatf("not ready at level %0d", write_level));
    level_after_write <= int'(write_level) + int'(write_valid && write_ready);
  end

  always @(posedge read_clk) begin
    if (read_reset && read_valid) begin
      fail("read_valid high during read_reset");
    end
    if (write_reset && $time > write_reset_rise + reader_allowance && read_valid) begin
      fail("read_valid high during write_reset");
    end
  end

  // Resets, synchronous to their own clocks
  int write_reset_cycles = 0, read_reset_cycles = 0;

  always @(posedge write_clk) begin
    write_reset <= write_reset_cycles > 0;
    if (write_reset_cycles > 0)
      write_reset_cycles <= write_reset_cycles - 1;
  end

  always @(posedge read_clk) begin
    read_reset <= read_reset_cycles > 0;
    if (read_reset_cycles > 0)
      read_reset_cycles <= read_reset_cycles - 1;
  end

  // Sequence
  task automatic write_cycles(int count);
    repeat (count) @(posedge write_clk);
  endtask

  task automatic read_cycles(int count);
    repeat (count) @(posedge read_clk);
  endtask

  task automatic drain;
    write_stop = 1'b1;
    read_percent = 100;
    write_cycles(4 * DEPTH + 100);
    read_cycles(4 * DEPTH + 100);
  endtask

  initial begin
    done = 1'b0;
    errors = 0;
    write_reset_cycles = 10;
    read_reset_cycles = 3;
    write_cycles(12);
    read_cycles(5);
    write_cycles(40);

    // Traffic without resets, full and empty both reached
    phase = PHASE_TRAFFIC;
    write_stop = 1'b0;
    level_check = 1'b1;
    for (int round = 0; round < 6; round++) begin
      write_percent = (round % 2 == 0) ? 95 : 30;
      read_percent = (round % 2 == 0) ? 30 : 95;
      write_cycles(20 * DEPTH + 200);
    end
    level_check = 1'b0;

    // Resets of one side or both, mid-traffic
    phase = PHASE_RESETS;
    write_percent = 85;
    read_percent = 70;
    for (int event_index = 0; event_index < RESET_EVENTS; event_index++) begin
      automatic int side = $urandom_range(0, 2);
      automatic int length = $urandom_range(1, 20);
      write_cycles($urandom_range(20, 400));
      reset_sequence = next_sequence;
      reset_time = $time;
      if (side != 1) begin
        write_reset_rise = $time;
        write_reset_cycles = length;
      end
      if (side == 2)
        read_cycles(length / 2);
      if (side != 0) begin
        read_reset_rise = $time;
        read_reset_cycles = length;
      end
      write_cycles(length + 2);
      read_cycles(length + 2);
      reset_events_done++;
    end

    // Drain, then clean traffic with level checks
    write_cycles(300);
    phase = PHASE_DRAIN;
    drain();
    if (last_sequence + 1 != next_sequence) begin
      fail($sformatf("%0d written, last read %0d", next_sequence, last_sequence));
    end
    writes = 0;
    reads = 0;
    phase = PHASE_FINAL;
    write_stop = 1'b0;
    level_check = 1'b1;
    write_percent = 90;
    read_percent = 60;
    write_cycles(20 * DEPTH + 500);
    level_check = 1'b0;
    drain();
    if (last_sequence + 1 != next_sequence) begin
      fail($sformatf("%0d written, last read %0d", next_sequence, last_sequence));
    end
    if (restarts == 0 || first_cycle_writes == 0) begin
      fail($sformatf("coverage, %0d restarts, %0d writes in a first cycle", restarts, first_cycle_writes));
    end
    $display("%m: %0d words, %0d reset events, %0d restarts, %0d first-cycle writes, %0d errors",
             next_sequence, reset_events_done, restarts, first_cycle_writes, errors);
    done = 1'b1;
  end

endmodule

module async_fifo_tb;

  logic [3:0] done;
  int         errors [4];

  async_fifo_harness #(.WRITE_HALF_PS(4000), .READ_HALF_PS(5555), .DEPTH_LOG2(4), .SEED(11))
    fast_writer (.done(done[0]), .errors(errors[0]));
  async_fifo_harness #(.WRITE_HALF_PS(5555), .READ_HALF_PS(4000), .DEPTH_LOG2(4), .SEED(12))
    fast_reader (.done(done[1]), .errors(errors[1]));
  async_fifo_harness #(.WRITE_HALF_PS(4000), .READ_HALF_PS(3987), .DEPTH_LOG2(2), .SEED(13))
    near_equal (.done(done[2]), .errors(errors[2]));
  async_fifo_harness #(.WRITE_HALF_PS(3111), .READ_HALF_PS(20000), .DEPTH_LOG2(10), .SEED(14), .RESET_EVENTS(8))
    deep_slow_reader (.done(done[3]), .errors(errors[3]));

  initial begin
    wait (&done);
    if (errors[0] + errors[1] + errors[2] + errors[3] != 0)
      $fatal(1, "FAIL async_fifo");
    $display("PASS async_fifo");
    $finish;
  end

  initial begin
    #2s;
    $fatal(1, "async_fifo test timed out");
  end

endmodule
