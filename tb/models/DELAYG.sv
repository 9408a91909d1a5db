// ECP5 input or output delay element, behavioural simulation model
`timescale 1ps / 1fs
module DELAYG #(
  parameter DEL_MODE = "USER_DEFINED",
  parameter DEL_VALUE = 0
) (
  input  A,
  output logic Z
);

  // A user-defined delay is DEL_VALUE steps of 25 ps. The factory-set modes carry no published
  // figure, so they are modelled without delay and reported once.
  localparam real STEP_PS = 25.0;
  localparam real DELAY_PS = (DEL_MODE == "USER_DEFINED") ? STEP_PS * real'(DEL_VALUE) : 0.0;

  initial begin
    Z = 1'b0;
    if (DEL_MODE != "USER_DEFINED") $display("DELAYG model %m: mode %s modelled as zero delay", DEL_MODE);
  end

  always @(A) Z <= #(DELAY_PS) A;

endmodule
