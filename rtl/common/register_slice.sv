// Valid/ready register slice that breaks both the forward and the ready path
module register_slice #(
  parameter int WIDTH = 8,
  parameter bit FULL_RATE = 1'b1
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  if (FULL_RATE) begin : g_full_rate
    // The spare register takes the word that arrives in the cycle the output stalls, so in_ready
    // comes from a flip-flop and a continuous stream still moves one word a cycle.
    logic             spare_valid;
    logic [WIDTH-1:0] spare_data;

    assign in_ready = !spare_valid && !reset;

    always_ff @(posedge clk) begin
      if (reset) begin
        out_valid <= 1'b0;
        spare_valid <= 1'b0;
      end else begin
        if (out_valid && !out_ready && in_valid && in_ready) begin
          spare_valid <= 1'b1;
          spare_data <= in_data;
        end

        if (!out_valid || out_ready) begin
          if (spare_valid) begin
            out_valid <= 1'b1;
            out_data <= spare_data;
            spare_valid <= 1'b0;
          end else begin
            out_valid <= in_valid && in_ready;
            if (in_valid && in_ready) out_data <= in_data;
          end
        end
      end
    end
  end else begin : g_half_rate
    // One register and no spare: a word is taken only while the slice is empty, so a stream
    // moves one word every second cycle. This suits channels that carry one word a frame.
    assign in_ready = !out_valid && !reset;

    always_ff @(posedge clk) begin
      if (reset) begin
        out_valid <= 1'b0;
      end else if (out_valid) begin
        if (out_ready) out_valid <= 1'b0;
      end else begin
        out_valid <= in_valid;
      end
      if (in_valid && in_ready) out_data <= in_data;
    end
  end

endmodule
