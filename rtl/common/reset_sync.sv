// Reset synchronizer: asserted asynchronously, released after STAGES clock edges
module reset_sync #(
  parameter int STAGES = 3
) (
  input  logic clk,
  input  logic async_reset,
  output logic reset
);

  // Starts in reset, so the first cycles after configuration are covered
  // before any clock edge has seen the asynchronous input.
  /* verilator lint_off PROCASSINIT */
  logic [STAGES-1:0] chain = '1;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk or posedge async_reset) begin
    if (async_reset)
      chain <= '1;
    else
      chain <= {chain[STAGES-2:0], 1'b0};
  end

  assign reset = chain[STAGES-1];

endmodule
