// Transport delay for board traces, sampled on a fine grid
`timescale 1ps / 1ps

// The simulator takes the right-hand side of an intra-assignment delay when the delay ends, so a
// trace longer than a clock pulse is modelled as a shift register sampled every STEP_PS instead.
// The grid is offset by half a step so that it never samples on a clock edge.
module transport_delay #(
  parameter int WIDTH = 1,
  parameter int DELAY_PS = 1000,
  parameter int STEP_PS = 125
) (
  input  logic [WIDTH-1:0] in,
  output logic [WIDTH-1:0] out
);

  localparam int STEPS = DELAY_PS / STEP_PS;

  logic [WIDTH-1:0] history [STEPS];

  initial begin
    for (int i = 0; i < STEPS; i++) history[i] = '0;
    out = '0;
    #(STEP_PS / 2);
    forever begin
      out = history[STEPS - 1];
      for (int i = STEPS - 1; i > 0; i--) history[i] = history[i - 1];
      history[0] = in;
      #(STEP_PS);
    end
  end

endmodule
