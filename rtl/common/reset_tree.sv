// Reset synchronizer whose last stage is repeated, one copy for each group of registers
//
// Every copy is asserted asynchronously and released at the same edge as the others, so the copies
// behave as one reset. Each copy drives only its own group, which keeps a reset that must reach a
// whole unit in one cycle off a single long net. Synthesis keeps the copies apart (the flow marks
// every register named copies under a reset instance), since they would otherwise be merged.
module reset_tree #(
  parameter int STAGES = 3,
  parameter int COPIES = 2
) (
  input  logic              clk,
  input  logic              async_reset,
  output logic [COPIES-1:0] reset
);

  /* verilator lint_off PROCASSINIT */
  logic [STAGES-2:0] chain = '1;
  logic [COPIES-1:0] copies = '1;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk or posedge async_reset) begin
    if (async_reset)
      chain <= '1;
    else
      chain <= {chain[STAGES-3:0], 1'b0};
  end

  always_ff @(posedge clk or posedge async_reset) begin
    if (async_reset)
      copies <= '1;
    else
      copies <= {COPIES{chain[STAGES-2]}};
  end

  assign reset = copies;

endmodule
