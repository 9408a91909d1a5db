// Frame buffer of one port: 1,024 words of 18 bits, one block RAM
module parser_frame_buffer (
  input  logic        clk,
  input  logic        write_enable,
  input  logic [9:0]  write_address,
  input  logic [17:0] write_data,
  input  logic        read_enable,
  input  logic [9:0]  read_address,
  output logic [17:0] read_data
);
  logic [17:0] memory [1024];

  always_ff @(posedge clk) begin
    if (write_enable) memory[write_address] <= write_data;
  end

  always_ff @(posedge clk) begin
    if (read_enable) read_data <= memory[read_address];
  end
endmodule
