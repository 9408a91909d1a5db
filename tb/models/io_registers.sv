// ECP5 I/O registers, behavioural simulation models
`timescale 1ps / 1fs

// PD presets, asynchronous
module IFS1P3BX #(
  parameter GSR = "ENABLED"
) (
  input  D,
  input  SP,
  input  SCLK,
  input  PD,
  output logic Q
);

  initial Q = 1'b0;

  always @(posedge SCLK or posedge PD) begin
    if (PD) Q <= 1'b1;
    else if (SP) Q <= D;
  end

endmodule

// CD clears, asynchronous
module IFS1P3DX #(
  parameter GSR = "ENABLED"
) (
  input  D,
  input  SP,
  input  SCLK,
  input  CD,
  output logic Q
);

  initial Q = 1'b0;

  always @(posedge SCLK or posedge CD) begin
    if (CD) Q <= 1'b0;
    else if (SP) Q <= D;
  end

endmodule

// CD clears, synchronous, over the clock enable
module IFS1P3IX #(
  parameter GSR = "ENABLED"
) (
  input  D,
  input  SP,
  input  SCLK,
  input  CD,
  output logic Q
);

  initial Q = 1'b0;

  always @(posedge SCLK) begin
    if (CD) Q <= 1'b0;
    else if (SP) Q <= D;
  end

endmodule

// PD presets, synchronous, over the clock enable
module IFS1P3JX #(
  parameter GSR = "ENABLED"
) (
  input  D,
  input  SP,
  input  SCLK,
  input  PD,
  output logic Q
);

  initial Q = 1'b0;

  always @(posedge SCLK) begin
    if (PD) Q <= 1'b1;
    else if (SP) Q <= D;
  end

endmodule

// PD presets, asynchronous
module OFS1P3BX #(
  parameter GSR = "ENABLED"
) (
  input  D,
  input  SP,
  input  SCLK,
  input  PD,
  output logic Q
);

  initial Q = 1'b0;

  always @(posedge SCLK or posedge PD) begin
    if (PD) Q <= 1'b1;
    else if (SP) Q <= D;
  end

endmodule

// CD clears, asynchronous
module OFS1P3DX #(
  parameter GSR = "ENABLED"
) (
  input  D,
  input  SP,
  input  SCLK,
  input  CD,
  output logic Q
);

  initial Q = 1'b0;

  always @(posedge SCLK or posedge CD) begin
    if (CD) Q <= 1'b0;
    else if (SP) Q <= D;
  end

endmodule

// CD clears, synchronous, over the clock enable
module OFS1P3IX #(
  parameter GSR = "ENABLED"
) (
  input  D,
  input  SP,
  input  SCLK,
  input  CD,
  output logic Q
);

  initial Q = 1'b0;

  always @(posedge SCLK) begin
    if (CD) Q <= 1'b0;
    else if (SP) Q <= D;
  end

endmodule

// PD presets, synchronous, over the clock enable
module OFS1P3JX #(
  parameter GSR = "ENABLED"
) (
  input  D,
  input  SP,
  input  SCLK,
  input  PD,
  output logic Q
);

  initial Q = 1'b0;

  always @(posedge SCLK) begin
    if (PD) Q <= 1'b1;
    else if (SP) Q <= D;
  end

endmodule
