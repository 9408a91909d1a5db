// CRC-32C (Castagnoli, reflected) advanced over DATA_W bits, the earliest byte in the top bits
module crc32c_update #(
  parameter int DATA_W = 16
) (
  input  logic [31:0]       crc,
  input  logic [DATA_W-1:0] data,
  output logic [31:0]       crc_next
);
  localparam logic [31:0] POLYNOMIAL = 32'h82F6_3B78;

  function automatic logic [31:0] bitwise_step(input logic [31:0] crc_in, input logic [DATA_W-1:0] data_in);
    bitwise_step = crc_in;
    for (int byte_index = DATA_W / 8 - 1; byte_index >= 0; byte_index--) begin
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        bitwise_step = (bitwise_step >> 1) ^ (POLYNOMIAL & {32{bitwise_step[0] ^ data_in[8 * byte_index + bit_index]}});
      end
    end
  endfunction

  // The step is linear, so each result bit is the parity of the inputs under a constant mask. A
  // parity tree is three or four LUTs deep, where the bitwise loop mapped to a chain of eight or nine.
  typedef logic [31:0][31 + DATA_W:0] masks_t;

  function automatic masks_t step_masks();
    logic [31:0] column;
    for (int input_bit = 0; input_bit < 32 + DATA_W; input_bit++) begin
      if (input_bit < 32) column = bitwise_step(32'd1 << input_bit, '0);
      else column = bitwise_step('0, DATA_W'(1) << (input_bit - 32));
      for (int output_bit = 0; output_bit < 32; output_bit++)
        step_masks[output_bit][input_bit] = column[output_bit];
    end
  endfunction

  localparam masks_t MASKS = step_masks();

  always_comb begin
    for (int output_bit = 0; output_bit < 32; output_bit++)
      crc_next[output_bit] = ^({data, crc} & MASKS[output_bit]);
  end
endmodule
