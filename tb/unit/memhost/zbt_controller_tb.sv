// Unit test of zbt_controller against a pin-level ZBT SRAM model
`timescale 1ps / 1ps

module zbt_controller_tb;
  import synproxy_pkg::*;

  parameter int DATA_W = 72;
  parameter int SEED = 1;
  parameter int REQUESTS_PER_PHASE = 3000;
  parameter int SHORT_CORE_RESETS = 64;

  // Clocks and board
  // The capture clock lags sram_clk by a quarter cycle. An output takes 4.0 ns through its I/O
  // cell and 0.5 ns on the board, the forwarded clock the same, and an input 0.5 ns on the board
  // and 1.0 ns through its buffer, so the controller sees its own DQ drive 5.0 ns after the edge.
  localparam int SRAM_HALF_PS = 3750;
  localparam int CORE_HALF_PS = 5556;
  localparam int CAPTURE_LAG_PS = 1875;
  localparam int OUTPUT_DELAY_PS = 4500;
  localparam int INPUT_DELAY_PS = 1500;
  localparam int LOOPBACK_DELAY_PS = 5000;
  localparam int STORED_LOG2 = 12;
  localparam int STORED = 2 ** STORED_LOG2;

  logic sram_clk = 1'b0, sram_capture_clk, core_clk = 1'b0;
  logic sram_reset = 1'b1, core_reset = 1'b1;

  always #(SRAM_HALF_PS) sram_clk = ~sram_clk;
  always #(CORE_HALF_PS) core_clk = ~core_clk;
  initial begin
    sram_capture_clk = 1'b0;
    #(CAPTURE_LAG_PS);
    forever #(SRAM_HALF_PS) sram_capture_clk = ~sram_capture_clk;
  end

  // Controller
  logic           request_valid = 1'b0, request_ready;
  sram_request_t  request = '0;
  logic           response_valid;
  sram_response_t response;
  logic           sram_in_reset;
  logic [SPLICE_ADDR_W-1:0] sram_address;
  wire  [DATA_W-1:0] fpga_dq;
  logic [3:0]     sram_bw_n;
  logic           sram_ce_n, sram_we_n, sram_oe_n, sram_adv_ld, sram_clk_out;

  zbt_controller #(.DATA_W(DATA_W)) dut (
    .sram_clk, .sram_capture_clk, .sram_reset, .core_clk, .core_reset,
    .request_valid, .request_ready, .request, .response_valid, .response, .sram_in_reset,
    .sram_address, .sram_dq(fpga_dq), .sram_bw_n, .sram_ce_n, .sram_we_n, .sram_oe_n,
    .sram_adv_ld, .sram_clk_out
  );

  // Board traces
  // The pair has OE# and its byte write enables tied active on the board.
  logic [SPLICE_ADDR_W-1:0] memory_address;
  logic [3:0] memory_bw_n;
  logic memory_clk, memory_ce_n, memory_we_n, memory_oe_n, memory_adv_ld, memory_controller_drive;
  logic [DATA_W-1:0] memory_write_data, model_dq, returned_dq, own_dq, input_dq;
  logic model_drive, returned_drive, own_drive;

  transport_delay #(.WIDTH(1), .DELAY_PS(OUTPUT_DELAY_PS)) clock_trace (.in(sram_clk_out), .out(memory_clk));
  transport_delay #(.WIDTH(SPLICE_ADDR_W + 9), .DELAY_PS(OUTPUT_DELAY_PS)) control_trace (
    .in({sram_address, DATA_W == 72 ? 4'b0000 : sram_bw_n, sram_ce_n, sram_we_n,
         DATA_W == 72 ? 1'b0 : sram_oe_n, sram_adv_ld, dut.dq_output_enable[0]}),
    .out({memory_address, memory_bw_n, memory_ce_n, memory_we_n, memory_oe_n, memory_adv_ld,
          memory_controller_drive})
  );
  transport_delay #(.WIDTH(DATA_W), .DELAY_PS(OUTPUT_DELAY_PS)) write_trace (
    .in(dut.dq_output), .out(memory_write_data)
  );
  transport_delay #(.WIDTH(DATA_W + 1), .DELAY_PS(INPUT_DELAY_PS)) read_trace (
    .in({model_dq, model_drive}), .out({returned_dq, returned_drive})
  );
  transport_delay #(.WIDTH(DATA_W + 1), .DELAY_PS(LOOPBACK_DELAY_PS)) own_trace (
    .in({dut.dq_output, dut.dq_output_enable[0]}), .out({own_dq, own_drive})
  );

  // DQ as the controller's input buffers see it
  // The input path is forced from this model, because a tristate net would show the controller
  // its own drive with no delay. Both drivers at once give a corrupted word. The force is renewed
  // on every change, since a standing force does not follow a value computed in always_comb.
  always_comb begin
    if (returned_drive && own_drive)
      input_dq = returned_dq ^ own_dq ^ {DATA_W{1'b1}};
    else if (returned_drive)
      input_dq = returned_dq;
    else if (own_drive)
      input_dq = own_dq;
    else
      input_dq = '0;
  end

  always @(input_dq) force dut.dq_input = input_dq;

  always @(posedge sram_capture_clk) begin
    if (returned_drive && own_drive)
      fail("the controller drives DQ while read data arrives at a capture edge");
  end

  logic reset_window = 1'b0;
  logic read_edge, write_edge;
  int   model_reads, model_writes, model_errors, undriven_writes, longest_overlap_ps;

  zbt_sram_model #(.WIDTH(DATA_W), .STORED_LOG2(STORED_LOG2), .BYTE_WRITES(DATA_W != 72)) model (
    .clk(memory_clk), .address(memory_address), .dq_in(memory_write_data), .bw_n(memory_bw_n),
    .ce_n(memory_ce_n), .we_n(memory_we_n), .oe_n(memory_oe_n), .adv_ld(memory_adv_ld),
    .controller_drive(memory_controller_drive), .reset_window,
    .dq_out(model_dq), .dq_drive(model_drive), .read_data_edge(read_edge), .write_data_edge(write_edge),
    .reads(model_reads), .writes(model_writes), .errors(model_errors),
    .undriven_writes, .longest_overlap_ps
  );

  // Reference
  logic [DATA_W-1:0] reference [STORED];
  bit                uncertain [STORED];
  int errors = 0;

  function automatic void fail(string message);
    if (errors < 20)
      $display("ERROR zbt_controller_tb at %t: %s", $realtime, message);
    errors++;
    if ($test$plusargs("stop_on_first_error")) begin
      $display("FAIL zbt_controller: stopped at the first error");
      $finish;
    end
  endfunction

  // Both sides must never drive DQ at once, not even between clock edges, with the assumed figures.
  always @(longest_overlap_ps) begin
    if (longest_overlap_ps > 0)
      fail($sformatf("the controller and the SRAM both drove DQ for %0d ps", longest_overlap_ps));
  end

  function automatic int stored_index(input logic [SPLICE_ADDR_W-1:0] address);
    return int'(address) % STORED;
  endfunction

  // Requests in flight, in request order
  logic [SPLICE_ADDR_W-1:0] read_address [$];
  bit                       read_pair [$];
  int                       read_sequence [$];
  logic [DATA_W-1:0]        read_expected_0 [$], read_expected_1 [$];
  bit                       read_uncertain_0 [$], read_uncertain_1 [$];
  int                       write_index [$];
  int                       write_sequence [$];
  int sequence_number = 0;
  int responses = 0, reads_taken = 0, writes_taken = 0, pairs_taken = 0;

  // Traffic shape, set by the phases below
  int  valid_percent = 70;
  int  write_percent = 40;
  int  pair_percent = 30;
  bit  alternate = 1'b0;
  bit  hold_requests = 1'b0;
  bit  last_was_write = 1'b0;
  logic [SPLICE_ADDR_W-1:0] forced_address;
  int  forced_kind = 0;

  function automatic logic [SPLICE_ADDR_W-1:0] random_address();
    logic [SPLICE_ADDR_W-1:0] offset;
    offset = SPLICE_ADDR_W'($urandom_range(0, 23));
    // Low words and the top of the address space, so that pairs wrap and words collide
    return $urandom_range(0, 3) == 0 ? SPLICE_ADDR_W'(0) - 1'b1 - offset : offset;
  endfunction

  function automatic sram_request_t next_request();
    sram_request_t next;
    next = '0;
    next.address = random_address();
    next.pair = $urandom_range(0, 99) < pair_percent;
    next.write = alternate ? !last_was_write : $urandom_range(0, 99) < write_percent;
    if (forced_kind != 0) begin
      next.address = forced_address;
      next.pair = 1'b1;
      next.write = forced_kind == 1;
    end
    next.data[0 +: DATA_W] = DATA_W'({$urandom, $urandom, $urandom});
    next.data[72 +: DATA_W] = DATA_W'({$urandom, $urandom, $urandom});
    return next;
  endfunction

  task automatic check_response();
    logic [SPLICE_ADDR_W-1:0] address;
    logic [DATA_W-1:0] expected [2];
    bit uncertain_word [2];
    bit pair;
    int read_order;
    address = read_address.pop_front();
    pair = read_pair.pop_front();
    read_order = read_sequence.pop_front();
    expected[0] = read_expected_0.pop_front();
    expected[1] = read_expected_1.pop_front();
    uncertain_word[0] = read_uncertain_0.pop_front();
    uncertain_word[1] = read_uncertain_1.pop_front();
    responses++;
    if (response.error)
      fail("error bit set in a response");
    for (int word = 0; word < 2; word++) begin
      if (word == 1 && !pair) begin
        if (response.data[72 +: DATA_W] != '0)
          fail("second word of a single read is not zero");
      end else if (!uncertain_word[word] && response.data[72 * word +: DATA_W] !== expected[word])
        fail($sformatf("read of %h word %0d: got %h, expected %h", address, word,
                       response.data[72 * word +: DATA_W], expected[word]));
    end

    // Every write taken before this read is done.
    while (write_sequence.size() > 0 && write_sequence[0] < read_order) begin
      void'(write_sequence.pop_front());
      void'(write_index.pop_front());
    end
  endtask

  function automatic void forget_reads();
    read_address.delete();
    read_pair.delete();
    read_sequence.delete();
    read_expected_0.delete();
    read_expected_1.delete();
    read_uncertain_0.delete();
    read_uncertain_1.delete();
  endfunction

  // Driver and scoreboard, on core_clk
  int cycle = 0;
  int in_reset_fell_cycle = -1, first_take_cycle = -1;
  bit watch_first_take = 1'b0;
  int first_takes = 0;
  bit previous_in_reset = 1'b1;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;

    // A core reset drops everything outstanding in the engine.
    if (core_reset) begin
      forget_reads();
      foreach (write_index[i])
        uncertain[write_index[i]] = 1'b1;
      write_index.delete();
      write_sequence.delete();
      request_valid <= 1'b0;
    end

    // Port rules
    if (sram_in_reset && request_ready)
      fail("request_ready while sram_in_reset");
    if (sram_in_reset && response_valid)
      fail("response while sram_in_reset");
    if (core_reset && request_ready)
      fail("request_ready during core reset");

    // sram reset seen by the engine: retire reads, distrust writes still in flight
    if (sram_in_reset && !previous_in_reset) begin
      forget_reads();
      foreach (write_index[i])
        uncertain[write_index[i]] = 1'b1;
      write_index.delete();
      write_sequence.delete();
    end
    if (!sram_in_reset && previous_in_reset && request_valid) begin
      in_reset_fell_cycle = cycle;
      watch_first_take = 1'b1;
      first_takes++;
    end
    previous_in_reset <= sram_in_reset;

    // Responses
    if (response_valid && !core_reset) begin
      if (read_address.size() == 0)
        fail("response with no read outstanding");
      else
        check_response();
    end

    // Transfer
    if (request_valid && request_ready && !core_reset) begin
      sequence_number++;
      if ($test$plusargs("trace"))
        $display("%t take %s%s %h", $realtime, request.write ? "write" : "read", request.pair ? " pair" : "",
                 request.address);
      if (watch_first_take) begin
        first_take_cycle = cycle;
        watch_first_take = 1'b0;
        if (first_take_cycle != in_reset_fell_cycle)
          fail($sformatf("first request after reset taken %0d cycles late", first_take_cycle - in_reset_fell_cycle));
      end
      last_was_write = request.write;
      if (request.pair)
        pairs_taken++;
      if (request.write) begin
        writes_taken++;
        for (int word = 0; word <= int'(request.pair); word++) begin
          int index;
          index = stored_index(request.address + SPLICE_ADDR_W'(word));
          reference[index] = request.data[72 * word +: DATA_W];
          uncertain[index] = 1'b0;
          write_index.push_back(index);
          write_sequence.push_back(sequence_number);
        end
      end else begin
        reads_taken++;
        read_address.push_back(request.address);
        read_pair.push_back(request.pair);
        read_sequence.push_back(sequence_number);
        read_expected_0.push_back(reference[stored_index(request.address)]);
        read_expected_1.push_back(reference[stored_index(request.address + 1'b1)]);
        read_uncertain_0.push_back(uncertain[stored_index(request.address)]);
        read_uncertain_1.push_back(uncertain[stored_index(request.address + 1'b1)]);
      end
      if (forced_kind == 1)
        forced_kind = 2;
      else if (forced_kind == 2)
        forced_kind = 0;
      request_valid <= 1'b0;
    end

    // Next request: once presented, a request stays until taken.
    if ((!request_valid || request_ready) && !core_reset && !hold_requests
        && ($urandom_range(0, 99) < valid_percent || forced_kind != 0)) begin
      request <= next_request();
      request_valid <= 1'b1;
    end
  end

  // Response FIFO overrun
  always @(posedge sram_clk) begin
    if (dut.response_write_valid && !dut.response_write_ready && dut.response_level != 0)
      fail("read response written into a full response FIFO");
  end

  // Phases
  task automatic run_requests(input int count);
    int target;
    target = sequence_number + count;
    while (sequence_number < target)
      @(posedge core_clk);
  endtask

  // Resets change at falling edges, so that the design and the scoreboard take them at one edge.
  task automatic sram_reset_pulse(input int sram_cycles);
    // The write then read of one pair waits across the reset and must go in the first cycle after.
    forced_address = random_address();
    forced_kind = 1;
    @(negedge sram_clk);
    reset_window = 1'b1;
    sram_reset = 1'b1;
    repeat (sram_cycles) @(negedge sram_clk);
    sram_reset = 1'b0;
    repeat (4) @(posedge sram_clk);
    reset_window = 1'b0;
  endtask

  task automatic core_reset_pulse(input int core_cycles);
    @(negedge core_clk);
    reset_window = 1'b1;
    core_reset = 1'b1;
    repeat (core_cycles) @(negedge core_clk);
    core_reset = 1'b0;
    repeat (8) @(posedge sram_clk);
    reset_window = 1'b0;
  endtask

  // SRAM cycles carrying an access, over a phase
  // An idle cycle between a write and a read is the turnaround that the SRAM interface requires, so
  // it is counted apart and the busy share is taken over the other cycles.
  int sram_cycles = 0, turnarounds = 0;
  logic [1:0] previous_access = '0;  // valid, write of the last address cycle at the pins
  logic       turnaround_open = 1'b0;

  always @(posedge sram_clk) sram_cycles <= sram_cycles + 1;

  always @(posedge memory_clk) begin
    if (!memory_ce_n) begin
      if (turnaround_open && memory_we_n)
        turnarounds++;
      turnaround_open = 1'b0;
      previous_access = {1'b1, !memory_we_n};
    end else begin
      turnaround_open = previous_access == 2'b11;
      previous_access = '0;
    end
  end

  task automatic run_busy(input int count, input string name, input int minimum_percent);
    int start_accesses, start_cycles, start_turnarounds, accesses, percent;
    start_accesses = model_reads + model_writes;
    start_cycles = sram_cycles;
    start_turnarounds = turnarounds;
    run_requests(count);
    accesses = model_reads + model_writes - start_accesses;
    percent = 100 * accesses / (sram_cycles - start_cycles - (turnarounds - start_turnarounds));
    $display("zbt_controller_tb: %s kept the SRAM busy %0d %% of its cycles outside %0d turnarounds (%0d %% of all)",
             name, percent, turnarounds - start_turnarounds, 100 * accesses / (sram_cycles - start_cycles));
    if (percent < minimum_percent)
      fail($sformatf("%s: SRAM busy %0d %%, expected at least %0d %%", name, percent, minimum_percent));
  endtask

  task automatic drain();
    hold_requests = 1'b1;
    repeat (200) @(posedge core_clk);
    if (read_address.size() != 0)
      fail($sformatf("%0d reads never answered", read_address.size()));
    hold_requests = 1'b0;
  endtask

  initial begin
    void'($urandom(SEED));
    $timeformat(-9, 3, " ns", 12);
    #1;
    for (int i = 0; i < STORED; i++) begin
      reference[i] = model.memory[i];
      uncertain[i] = 1'b0;
    end

    repeat (10) @(posedge core_clk);
    sram_reset = 1'b0;
    core_reset = 1'b0;
    wait (!sram_in_reset);

    $display("zbt_controller_tb: DATA_W %0d, random mix", DATA_W);
    run_requests(REQUESTS_PER_PHASE);
    drain();

    $display("zbt_controller_tb: back-to-back single reads");
    valid_percent = 100; write_percent = 0; pair_percent = 0;
    run_busy(REQUESTS_PER_PHASE / 2, "single reads at one a core cycle", 64);
    drain();

    $display("zbt_controller_tb: back-to-back pairs");
    valid_percent = 100; write_percent = 50; pair_percent = 100;
    run_busy(REQUESTS_PER_PHASE / 2, "back-to-back pairs", 95);
    drain();

    $display("zbt_controller_tb: alternating reads and writes");
    valid_percent = 100; pair_percent = 25; alternate = 1'b1;
    run_busy(REQUESTS_PER_PHASE / 2, "alternating reads and writes", 64);
    drain();
    alternate = 1'b0;

    $display("zbt_controller_tb: sram resets in mid-traffic");
    valid_percent = 90; write_percent = 40; pair_percent = 30;
    for (int i = 0; i < 6; i++) begin
      run_requests(200 + $urandom_range(0, 100));
      sram_reset_pulse(i == 0 ? 1 : $urandom_range(2, 40));
      run_requests(20);
    end
    if (first_takes == 0)
      fail("no request was waiting when an sram reset ended");
    run_requests(500);
    drain();

    $display("zbt_controller_tb: core resets in mid-traffic");
    for (int i = 0; i < 4; i++) begin
      run_requests(200 + $urandom_range(0, 100));
      core_reset_pulse(i == 0 ? 1 : $urandom_range(2, 20));
      run_requests(20);
    end
    run_requests(500);
    drain();

    // A core reset of one cycle holds the sram side of the response FIFO for about six sram
    // cycles, one less than a read pair takes from its address to its second word's response. A
    // pair issued just before the hold must not answer into the emptied FIFO, where the engine,
    // which forgot its reads at the reset, would take it for the answer to a later read.
    $display("zbt_controller_tb: shortest core resets under back-to-back read pairs");
    valid_percent = 100; write_percent = 0; pair_percent = 100;
    for (int i = 0; i < SHORT_CORE_RESETS; i++) begin
      run_requests($urandom_range(4, 24));
      core_reset_pulse(1);
      run_requests(8);
    end
    run_requests(100);
    drain();

    errors += model_errors;
    $display("zbt_controller_tb: %0d requests (%0d reads, %0d writes, %0d pairs), %0d responses",
             sequence_number, reads_taken, writes_taken, pairs_taken, responses);
    $display("zbt_controller_tb: SRAM saw %0d reads and %0d writes, %0d write data cycles cut by resets",
             model_reads, model_writes, undriven_writes);
    $display("zbt_controller_tb: %0d requests waited across a reset end and went in its first cycle", first_takes);
    $display("zbt_controller_tb: longest sub-cycle DQ overlap at a turnaround %0d ps", longest_overlap_ps);
    if (errors == 0)
      $display("PASS zbt_controller DATA_W %0d", DATA_W);
    else
      $display("FAIL zbt_controller DATA_W %0d: %0d errors", DATA_W, errors);
    $finish;
  end

  initial begin
    #(400_000_000);
    $display("FAIL zbt_controller: time-out");
    $finish;
  end

endmodule
