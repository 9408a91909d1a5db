// Ones-complement fold of a wide sum to 16 bits, two register stages
module checksum_fold #(
  parameter int SUM_W = 26
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             in_valid,
  input  logic [SUM_W-1:0] in_sum,
  output logic             out_valid,
  output logic [15:0]      out_sum
);
  logic        partial_valid;
  logic [16:0] partial;

  // The first fold leaves at most a 17-bit value, and the second absorbs its carry.
  always_ff @(posedge clk) begin
    partial_valid <= in_valid;
    out_valid <= partial_valid;
    partial <= 17'(in_sum[15:0]) + 17'(in_sum[SUM_W-1:16]);
    out_sum <= partial[15:0] + 16'(partial[16]);
    if (reset) begin
      partial_valid <= 1'b0;
      out_valid <= 1'b0;
    end
  end
endmodule
