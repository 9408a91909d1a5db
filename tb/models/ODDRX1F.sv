// ECP5 generic x1 DDR output register, behavioural simulation model
`timescale 1ps / 1fs
module ODDRX1F #(
  parameter GSR = "ENABLED"
) (
  input  SCLK,
  input  RST,
  input  D0,
  input  D1,
  output Q
);

  // D0 and D1 are taken at a rising edge. D0 is driven for the high half of that cycle and D1 for
  // the low half, so D0 leaves first.
  logic first_bit, second_bit;

  initial {first_bit, second_bit} = '0;

  always @(posedge SCLK or posedge RST) begin
    if (RST) begin
      first_bit <= 1'b0;
      second_bit <= 1'b0;
    end else begin
      first_bit <= D0;
      second_bit <= D1;
    end
  end

  assign Q = SCLK ? first_bit : second_bit;

endmodule
