// Synchronous FIFO in LUT RAM with its head word shown ahead of the read
module sync_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH_LOG2 = 4
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  write_valid,
  output logic                  write_ready,
  input  logic [WIDTH-1:0]      write_data,
  output logic                  read_valid,
  input  logic                  read_ready,
  output logic [WIDTH-1:0]      read_data,
  output logic [DEPTH_LOG2:0]   level
);
  localparam int DEPTH = 1 << DEPTH_LOG2;

  if (DEPTH_LOG2 < 1) begin : g_depth_check
    $error("sync_fifo: DEPTH_LOG2 must be at least 1");
  end

  logic [WIDTH-1:0] memory [DEPTH];
  logic [DEPTH_LOG2-1:0] write_pointer, read_pointer;
  logic push, pop;

  assign write_ready = level != (DEPTH_LOG2 + 1)'(DEPTH) && !reset;
  assign read_valid = level != '0 && !reset;
  assign push = write_valid && write_ready;
  assign pop = read_valid && read_ready;
  assign read_data = memory[read_pointer];

  always_ff @(posedge clk) begin
    if (push) memory[write_pointer] <= write_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      level <= '0;
    end else begin
      if (push) write_pointer <= write_pointer + 1'b1;
      if (pop) read_pointer <= read_pointer + 1'b1;
      level <= level + (DEPTH_LOG2 + 1)'(push) - (DEPTH_LOG2 + 1)'(pop);
    end
  end

endmodule
