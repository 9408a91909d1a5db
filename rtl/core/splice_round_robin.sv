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

  // Requests at or above the pointer win first, then the rest from the bottom.
  logic [N-1:0] pointer_mask;
  logic [N-1:0] masked;
  logic [N-1:0] masked_grant;
  logic [N-1:0] plain_grant;

  assign masked = request & pointer_mask;
  assign masked_grant = masked & (~masked + N'(1));
  assign plain_grant = request & (~request + N'(1));
  assign grant = masked != '0 ? masked_grant : plain_grant;

  always_ff @(posedge clk) begin
    if (reset) begin
      pointer_mask <= '1;
    end else if (advance && grant != '0) begin
      pointer_mask <= ~((grant << 1) - N'(1));
    end
  end

endmodule
