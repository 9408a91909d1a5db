// Round-robin arbiter: one-hot grant, the pointer moves past the winner when advance is set
module splice_round_robin #(
  parameter int N = 4
) (
  input  logic         clk,
  input  logic         reset,
  input  logic [N-1:0] request,
  input  logic         advance,
  output logic [N-1:0] grant
);

  logic [N-1:0] pointer_mask;

  splice_pointer_pick #(.N(N)) pick (.request, .above(pointer_mask), .grant);

  // The pointer follows the last winner one cycle late, which keeps the grant path short.
  logic [N-1:0] last_grant;

  always_ff @(posedge clk) begin
    if (reset) begin
      last_grant <= '0;
      pointer_mask <= '1;
    end else begin
      if (advance && grant != '0) last_grant <= grant;
      pointer_mask <= last_grant == '0 ? '1 : ~((last_grant << 1) - N'(1));
    end
  end

endmodule
