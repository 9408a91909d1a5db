// ECP5 generic x1 DDR input register, behavioural simulation model
`timescale 1ps / 1fs
module IDDRX1F #(
  parameter GSR = "ENABLED"
) (
  input  D,
  input  SCLK,
  input  RST,
  output logic Q0,
  output logic Q1
);

  // Q0 carries the bit taken at a rising edge and Q1 the bit taken at the falling edge after it.
  // Both are presented together from the next rising edge.
  logic rising_bit, falling_bit;

  initial {rising_bit, falling_bit, Q0, Q1} = '0;

  always @(posedge SCLK or posedge RST) begin
    if (RST) begin
      rising_bit <= 1'b0;
      Q0 <= 1'b0;
      Q1 <= 1'b0;
    end else begin
      rising_bit <= D;
      Q0 <= rising_bit;
      Q1 <= falling_bit;
    end
  end

  always @(negedge SCLK or posedge RST) begin
    if (RST) falling_bit <= 1'b0;
    else falling_bit <= D;
  end

endmodule
