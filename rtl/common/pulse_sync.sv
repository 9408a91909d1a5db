// Toggle synchronizer for single-cycle pulses
//
// Each source pulse flips a toggle, and the destination turns every change it
// sees into one pulse. A source reset clears the toggle, which the destination
// sees as a change unless it is in reset too, so hold the destination in reset
// whenever the source is reset. A destination reset only tracks the toggle.
module pulse_sync (
  input  logic source_clk,
  input  logic source_reset,
  input  logic pulse,
  input  logic destination_clk,
  input  logic destination_reset,
  output logic pulse_out
);

  // Source toggle
  logic toggle;

  always_ff @(posedge source_clk) begin
    if (source_reset)
      toggle <= 1'b0;
    else if (pulse)
      toggle <= ~toggle;
  end

  // Destination edge detect
  logic toggle_meta, toggle_sync, toggle_seen;

  always_ff @(posedge destination_clk) begin
    toggle_meta <= toggle;
    toggle_sync <= toggle_meta;
  end

  always_ff @(posedge destination_clk) begin
    toggle_seen <= toggle_sync;
    if (destination_reset)
      pulse_out <= 1'b0;
    else
      pulse_out <= toggle_sync ^ toggle_seen;
  end

endmodule
