// SECDED(72,64) Hsiao code for the splice SRAM words, with an optional register inside the decoder
//
// The code word is {check[7:0], data[63:0]}. Data bit i owns the i-th 8-bit column of odd weight
// three or more in ascending numeric order, and check[j] is the XOR of every data bit whose column
// has bit j set. A zero syndrome is clean, the syndrome of one column is corrected, any other
// non-zero syndrome is uncorrectable. The all-zero word is a valid code word (an empty header).
module secded_72_64 #(
  parameter bit REGISTERED = 1'b0
) (
  input  logic        clk,                    // only used when REGISTERED
  input  logic [63:0] encode_data,
  output logic [71:0] encode_word,
  input  logic [71:0] decode_word,
  output logic        decode_clean,           // same cycle as decode_word
  output logic [63:0] decode_data,            // one cycle later when REGISTERED
  output logic        decode_corrected,
  output logic        decode_uncorrectable
);

  function automatic logic [64*8-1:0] column_table();
    logic [64*8-1:0] columns = '0;
    int count = 0;
    for (int value = 0; value < 256 && count < 64; value++) begin
      if ($countones(value) >= 3 && $countones(value) % 2 == 1) begin
        columns[8 * count +: 8] = 8'(value);
        count++;
      end
    end
    return columns;
  endfunction

  localparam logic [64*8-1:0] COLUMNS = column_table();

  if (COLUMNS[8 * 63 +: 8] != 8'd143) begin : g_column_check
    $error("secded_72_64: the last column is not 143");
  end

  // Data bits of each check bit, so that a check bit is one reduction XOR, a balanced tree
  function automatic logic [8*64-1:0] row_table();
    logic [8*64-1:0] rows = '0;
    for (int j = 0; j < 8; j++)
      for (int i = 0; i < 64; i++) rows[64 * j + i] = COLUMNS[8 * i + j];
    return rows;
  endfunction

  localparam logic [8*64-1:0] ROWS = row_table();

  function automatic logic [7:0] check_bits(input logic [63:0] data);
    logic [7:0] check;
    for (int j = 0; j < 8; j++) check[j] = ^(data & ROWS[64 * j +: 64]);
    return check;
  endfunction

  // Encoder
  assign encode_word = {check_bits(encode_data), encode_data};

  // Syndrome
  logic [7:0] syndrome;
  assign syndrome = decode_word[71:64] ^ check_bits(decode_word[63:0]);
  assign decode_clean = syndrome == '0;

  // Correction stage, after the optional register
  logic [7:0] stage_syndrome;
  logic [63:0] stage_data;

  if (REGISTERED) begin : g_registered
    always_ff @(posedge clk) begin
      stage_syndrome <= syndrome;
      stage_data <= decode_word[63:0];
    end
  end else begin : g_direct
    assign stage_syndrome = syndrome;
    assign stage_data = decode_word[63:0];
  end

  // A flipped bit gives an odd syndrome: a single check bit, or a data column. The columns are
  // exactly the odd values of weight three or more up to 143, so an odd syndrome above 143 is
  // uncorrectable.
  logic [63:0] flip;
  logic single;

  always_comb begin
    for (int i = 0; i < 64; i++) flip[i] = stage_syndrome == COLUMNS[8 * i +: 8];
    single = ^stage_syndrome && (!stage_syndrome[7] || stage_syndrome[6:4] == 3'b000);
    decode_data = stage_data ^ flip;
    decode_corrected = single;
    decode_uncorrectable = stage_syndrome != '0 && !single;
  end

endmodule
