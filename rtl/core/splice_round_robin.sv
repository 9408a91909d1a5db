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

  function automatic logic [N-1:0] lowest_one(input logic [N-1:0] vector);
    logic [N-1:0] result = '0;
    logic below = 1'b0;
    for (int i = 0; i < N; i++) begin
      result[i] = vector[i] && !below;
      below = below || vector[i];
    end
    return result;
  endfunction

  assign masked = request & pointer_mask;
  assign masked_grant = lowest_one(masked);
  assign plain_grant = lowest_one(request);
  assign grant = masked != '0 ? masked_grant : plain_grant;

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
