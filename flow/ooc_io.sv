// Fabric stand-ins for the ECP5 I/O registers and delays, read only for out-of-context timing
//
// An out-of-context run has no pads, so nextpnr cannot place an IDDRX1F, ODDRX1F or DELAYG. These
// stand-ins put one fabric register where the I/O register would be, which times the paths into and
// out of it with ordinary routing, and drop the delay element.
/* verilator lint_off DECLFILENAME */
/* verilator lint_off UNUSEDSIGNAL */
module ODDRX1F (
  input  logic D0,
  input  logic D1,
  input  logic SCLK,
  input  logic RST,
  output logic Q
);
  always_ff @(posedge SCLK) Q <= D0 ^ D1;
endmodule

module IDDRX1F (
  input  logic D,
  input  logic SCLK,
  input  logic RST,
  output logic Q0,
  output logic Q1
);
  always_ff @(posedge SCLK) begin
    Q0 <= D;
    Q1 <= !D;
  end
endmodule

module DELAYG #(
  parameter DEL_MODE = "USER_DEFINED",
  parameter int DEL_VALUE = 0
) (
  input  logic A,
  output logic Z
);
  assign Z = A;
endmodule
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on DECLFILENAME */
