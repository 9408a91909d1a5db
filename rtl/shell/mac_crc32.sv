// Ethernet CRC-32 of one byte, reflected, without the final complement
module mac_crc32 (
  input  logic [31:0] crc,
  input  logic [7:0]  data,
  output logic [31:0] next_crc
);

  always_comb begin
    next_crc = crc;
    for (int i = 0; i < 8; i++)
      next_crc = (next_crc >> 1) ^ ((next_crc[0] ^ data[i]) ? 32'hEDB8_8320 : 32'h0);
  end

endmodule
