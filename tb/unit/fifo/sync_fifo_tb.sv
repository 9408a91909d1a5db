// Unit test of sync_fifo against a queue model, with resets in mid-traffic
`timescale 1ns / 1ps

module sync_fifo_check #(
  parameter int WIDTH = 8,
  parameter int DEPTH_LOG2 = 4,
  parameter int SEED = 1,
  parameter int CYCLES = 20000
) (
  output logic done,
  output int   errors
);
  localparam int DEPTH = 1 << DEPTH_LOG2;

  logic clk = 1'b0, reset = 1'b1;
  logic write_valid = 1'b0, read_ready = 1'b0;
  logic [WIDTH-1:0] write_data = '0;
  logic write_ready, read_valid;
  logic [WIDTH-1:0] read_data;
  logic [DEPTH_LOG2:0] level;

  sync_fifo #(.WIDTH(WIDTH), .DEPTH_LOG2(DEPTH_LOG2)) dut (.*);

  always #5 clk = ~clk;

  string name;
  initial name = $sformatf("%m");

  function automatic void fail(string message);
    if (errors < 10) $display("FAIL %s, cycle %0d: %s", name, cycle, message);
    errors++;
  endfunction

  logic [WIDTH-1:0] model [$];
  int cycle = 0;
  int written = 0, read = 0;
  int full_cycles = 0, both_cycles = 0, blocked_writes = 0, busy_resets = 0, first_cycle_writes = 0;
  logic reset_previous = 1'b1;

  function automatic logic [WIDTH-1:0] random_word();
    logic [WIDTH-1:0] word = '0;
    for (int i = 0; i < WIDTH; i += 32) word = (word << 32) | WIDTH'($urandom());
    return word;
  endfunction

  // Outputs against the model, just before each rising edge
  task automatic check_outputs();
    logic expect_read_valid = !reset && model.size() != 0;
    logic expect_write_ready = !reset && model.size() < DEPTH;
    if (read_valid !== expect_read_valid)
      fail($sformatf("read_valid %b with %0d words held, reset %b", read_valid, model.size(), reset));
    if (write_ready !== expect_write_ready)
      fail($sformatf("write_ready %b with %0d words held, reset %b", write_ready, model.size(), reset));
    if (level !== (DEPTH_LOG2 + 1)'(model.size()))
      fail($sformatf("level %0d with %0d words held", level, model.size()));
    if (read_valid && model.size() != 0 && read_data !== model[0])
      fail($sformatf("head word %h, expected %h", read_data, model[0]));
  endtask

  // The model takes this cycle's transfers at the edge, or empties in reset.
  task automatic update_model();
    if (reset) begin
      if (model.size() != 0) busy_resets++;
      model.delete();
      return;
    end
    if (write_valid && write_ready && reset_previous) first_cycle_writes++;
    if (write_valid && !write_ready) blocked_writes++;
    if (model.size() == DEPTH) full_cycles++;
    if (write_valid && write_ready && read_valid && read_ready) both_cycles++;
    if (read_valid && read_ready) begin
      void'(model.pop_front());
      read++;
    end
    if (write_valid && write_ready) begin
      model.push_back(write_data);
      written++;
    end
  endtask

  task automatic step(input int write_percent, input int read_percent, input logic in_reset);
    @(negedge clk);
    reset = in_reset;
    write_valid = $urandom_range(99) < write_percent;
    write_data = random_word();
    read_ready = $urandom_range(99) < read_percent;
    #1;
    check_outputs();
    @(posedge clk);
    update_model();
    reset_previous = reset;
    cycle++;
  endtask

  initial begin
    done = 1'b0;
    errors = 0;
    void'($urandom(SEED));
    repeat (3) step(100, 100, 1'b1);

    // Fill until the writer is refused, then drain
    repeat (DEPTH + 4) step(100, 0, 1'b0);
    if (written != DEPTH) fail($sformatf("%0d words taken by an empty FIFO that is never read, not %0d", written, DEPTH));
    repeat (DEPTH + 4) step(0, 100, 1'b0);
    if (read != DEPTH) fail($sformatf("%0d words read back, not %0d", read, DEPTH));

    // Random traffic at changing rates, with short resets in mid-traffic; a write is offered in
    // the first cycle after each reset
    for (int block = 0; block < CYCLES / 200; block++) begin
      automatic int write_percent = $urandom_range(10, 100);
      automatic int read_percent = $urandom_range(10, 100);
      for (int i = 0; i < 200; i++) step(write_percent, read_percent, 1'b0);
      if (block % 7 == 3) begin
        repeat ($urandom_range(1, 3)) step(write_percent, read_percent, 1'b1);
        step(100, read_percent, 1'b0);
      end
    end

    // Every case of the specification was reached
    if (full_cycles == 0) fail("never full");
    if (blocked_writes == 0) fail("no write refused");
    if (both_cycles == 0) fail("never written and read in one cycle");
    if (busy_resets == 0) fail("no reset with words held");
    if (first_cycle_writes == 0) fail("no write in the first cycle after a reset");

    $display("%s: %0d cycles, %0d words written, %0d read, %0d resets with words held, %0d errors",
             name, cycle, written, read, busy_resets, errors);
    done = 1'b1;
  end
endmodule

module sync_fifo_tb;
  localparam int CONFIGURATIONS = 3;
  logic [CONFIGURATIONS-1:0] done;
  int errors [CONFIGURATIONS];

  sync_fifo_check #(.WIDTH(5),  .DEPTH_LOG2(1), .SEED(11)) narrow_two_words (.done(done[0]), .errors(errors[0]));
  sync_fifo_check #(.WIDTH(24), .DEPTH_LOG2(3), .SEED(12)) eight_words (.done(done[1]), .errors(errors[1]));
  sync_fifo_check #(.WIDTH(70), .DEPTH_LOG2(4), .SEED(13)) wide_sixteen_words (.done(done[2]), .errors(errors[2]));

  initial begin
    automatic int failed = 0;
    wait (&done);
    for (int i = 0; i < CONFIGURATIONS; i++) failed += int'(errors[i] != 0);
    $display("%0d passed, %0d failed", CONFIGURATIONS - failed, failed);
    if (failed != 0) $fatal(1, "sync_fifo_tb: FAIL");
    $display("PASS sync_fifo_tb");
    $finish;
  end

  initial begin
    #100ms;
    $fatal(1, "sync_fifo_tb: FAIL, time-out");
  end
endmodule
