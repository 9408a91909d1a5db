// Tick, time and cookie slot counters
module timebase
  import synproxy_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic [31:0] tick_cycles,
  input  logic        time_load,
  input  logic [31:0] time_load_value,
  input  logic        slot_load,
  input  logic [31:0] slot_load_value,
  output logic        tick,
  output logic [31:0] time_ticks,
  output logic [31:0] slot_counter
);

  logic [31:0] cycle_count;
  logic [16:0] slot_ticks;

  always_ff @(posedge clk) begin
    tick <= 1'b0;
    if (reset) begin
      cycle_count <= '0;
      slot_ticks <= '0;
      time_ticks <= '0;
      slot_counter <= '0;
    end else begin
      // Tick divider
      if (cycle_count + 32'd1 >= tick_cycles) begin
        cycle_count <= '0;
        tick <= 1'b1;
      end else begin
        cycle_count <= cycle_count + 32'd1;
      end

      // Time and slot
      if (tick) begin
        time_ticks <= time_ticks + 32'd1;
        if (slot_ticks == 17'(COOKIE_SLOT_TICKS - 1)) begin
          slot_ticks <= '0;
          slot_counter <= slot_counter + 32'd1;
        end else begin
          slot_ticks <= slot_ticks + 17'd1;
        end
      end

      // Test loads
      if (time_load) time_ticks <= time_load_value;
      if (slot_load) begin
        slot_counter <= slot_load_value;
        slot_ticks <= '0;
      end
    end
  end

endmodule
