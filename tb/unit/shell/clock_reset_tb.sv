// Unit test of clock_reset: PLL outputs, lock loss and reset sequencing
`timescale 1ps / 1ps

module clock_reset_tb;

  logic clk25_left = 1'b0, clk25_right = 1'b0, clk25_top = 1'b0;
  logic left_run = 1'b1, right_run = 1'b1, top_run = 1'b1;
  logic system_reset_n = 1'b0;
  logic tx_clk, tx_clk_90, tx_reset, core_clk, core_reset;
  logic sram_clk, sram_capture_clk;
  logic [1:0] sram_reset;
  logic sram_reset_first;
  logic [2:0] pll_locked;
  int   errors = 0;

  clock_reset dut (.*);

  always @(sram_reset) sram_reset_first = sram_reset[0];

  // References, each slightly off 25 MHz
  always #20001 if (left_run) clk25_left = ~clk25_left;
  always #19999 if (right_run) clk25_right = ~clk25_right;
  always #20000 if (top_run) clk25_top = ~clk25_top;

  function automatic void fail(string message);
    $display("ERROR: %s", message);
    errors++;
  endfunction

  // Period and phase of one output against its reference output
  task automatic measure(string name, ref logic clock, ref logic reference,
                         input realtime period, input realtime offset);
    realtime first, second, reference_edge;
    @(posedge reference);
    reference_edge = $realtime;
    @(posedge clock);
    first = $realtime;
    @(posedge clock);
    second = $realtime;
    if (second - first < period - 10 || second - first > period + 10)
      fail($sformatf("%s period %0t, expected %0t", name, second - first, period));
    if (first - reference_edge < offset - 10 || first - reference_edge > offset + 10)
      fail($sformatf("%s offset %0t, expected %0t", name, first - reference_edge, offset));
  endtask

  // Edges of a domain clock from the later of its lock and system reset to the
  // release of its reset
  task automatic release_edges(string name, ref logic clock, ref logic reset, input int minimum);
    int edges = 0;
    while (reset) begin
      @(posedge clock or negedge reset);
      if (reset)
        edges++;
    end
    if (edges < minimum)
      fail($sformatf("%s released after %0d edges", name, edges));
  endtask

  task automatic expect_resets(logic tx, logic core, logic sram, string when);
    if ({tx_reset, core_reset, sram_reset} !== {tx, core, {2{sram}}})
      fail($sformatf("%s: resets tx %b core %b sram %b", when, tx_reset, core_reset, sram_reset));
  endtask

  task automatic stop_reference(int which);
    case (which)
      0: left_run = 1'b0;
      1: right_run = 1'b0;
      default: top_run = 1'b0;
    endcase
    #1000000;
    case (which)
      0: begin
        expect_resets(1, 0, 0, "tx reference stopped");
        if (pll_locked !== 3'b110) fail($sformatf("pll_locked %b with tx unlocked", pll_locked));
      end
      1: expect_resets(0, 1, 0, "core reference stopped");
      default: begin
        expect_resets(0, 0, 1, "sram reference stopped");
        if (pll_locked !== 3'b011) fail($sformatf("pll_locked %b with sram unlocked", pll_locked));
      end
    endcase
    case (which)
      0: left_run = 1'b1;
      1: right_run = 1'b1;
      default: top_run = 1'b1;
    endcase
  endtask

  initial begin
    #100000;
    expect_resets(1, 1, 1, "system reset");
    system_reset_n = 1'b1;
    fork
      release_edges("tx", tx_clk, tx_reset, 2);
      release_edges("core", core_clk, core_reset, 2);
      release_edges("sram", sram_clk, sram_reset_first, 2);
    join
    #100000;
    expect_resets(0, 0, 0, "running");
    if (pll_locked !== 3'b111) fail($sformatf("pll_locked %b when running", pll_locked));

    measure("tx_clk", tx_clk, tx_clk, 8000, 8000);
    measure("tx_clk_90", tx_clk_90, tx_clk, 8000, 2000);
    measure("core_clk", core_clk, core_clk, 11111, 11111);
    measure("sram_clk", sram_clk, sram_clk, 7500, 7500);
    measure("sram_capture_clk", sram_capture_clk, sram_clk, 7500, 1875);

    // System reset asserts every domain at once, without a clock edge
    @(negedge tx_clk);
    #100;
    system_reset_n = 1'b0;
    #1;
    expect_resets(1, 1, 1, "system reset asserted");
    #200000;
    system_reset_n = 1'b1;
    #200000;
    expect_resets(0, 0, 0, "after system reset");

    // Lock loss of one PLL resets only its own domain
    for (int which = 0; which < 3; which++) begin
      stop_reference(which);
      #2000000;
      expect_resets(0, 0, 0, $sformatf("after reference %0d returned", which));
      if (pll_locked !== 3'b111) fail($sformatf("pll_locked %b after relock", pll_locked));
    end

    if (errors != 0)
      $fatal(1, "FAIL clock_reset");
    $display("PASS clock_reset");
    $finish;
  end

  initial begin
    #50ms;
    $fatal(1, "clock_reset test timed out");
  end

endmodule
