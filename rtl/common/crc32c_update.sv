// CRC-32C (Castagnoli, reflected) advanced over DATA_W bits, the earliest byte in the top bits
module crc32c_update #(
  parameter int DATA_W = 16
) (
  input  logic [31:0]       crc,
  input  logic [DATA_W-1:0] data,
  output logic [31:0]       crc_next
);
  localparam logic [31:0] POLYNOMIAL = 32'h82F6_3B78;

  always_comb begin
    crc_next = crc;
    for (int byte_index = DATA_W / 8 - 1; byte_index >= 0; byte_index--) begin
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        crc_next = (crc_next >> 1) ^ (POLYNOMIAL & {32{crc_next[0] ^ data[8 * byte_index + bit_index]}});
      end
    end
  end
endmodule
