// SECDED Hsiao code: encoder and decoder for one data width
//
// Data bit i owns the i-th odd-weight check column of weight three or more, taken in ascending
// order, so 135 data bits need nine check bits (SECDED(144,135)). A single flipped bit gives the
// odd-weight syndrome of its column and is corrected; any other non-zero syndrome is reported as
// uncorrectable. An all-zero word is a valid code word.
module context_ecc #(
  parameter int DATA_W = 135,
  parameter int CHECK_W = 9,
  localparam int CODE_W = DATA_W + CHECK_W
) (
  input  logic [DATA_W-1:0] encode_data,
  output logic [CODE_W-1:0] encode_word,    // {check bits, data}
  input  logic [CODE_W-1:0] decode_word,
  output logic [DATA_W-1:0] decode_data,
  output logic              decode_corrected,
  output logic              decode_uncorrectable
);

  function automatic int column_count();
    int count = 0;
    for (int value = 0; value < (1 << CHECK_W); value++)
      if ($countones(value) >= 3 && $countones(value) % 2 == 1) count++;
    return count;
  endfunction

  if (column_count() < DATA_W) begin : g_check_width
    $error("context_ecc: %0d check bits cannot cover %0d data bits", CHECK_W, DATA_W);
  end

  function automatic logic [DATA_W*CHECK_W-1:0] column_table();
    logic [DATA_W*CHECK_W-1:0] columns = '0;
    int count = 0;
    for (int value = 0; value < (1 << CHECK_W) && count < DATA_W; value++) begin
      if ($countones(value) >= 3 && $countones(value) % 2 == 1) begin
        columns[CHECK_W * count +: CHECK_W] = CHECK_W'(value);
        count++;
      end
    end
    return columns;
  endfunction

  localparam logic [DATA_W*CHECK_W-1:0] COLUMNS = column_table();

  function automatic logic [CHECK_W-1:0] check_bits(input logic [DATA_W-1:0] data);
    logic [CHECK_W-1:0] check = '0;
    for (int i = 0; i < DATA_W; i++)
      if (data[i]) check ^= COLUMNS[CHECK_W * i +: CHECK_W];
    return check;
  endfunction

  // Encoder
  assign encode_word = {check_bits(encode_data), encode_data};

  // Decoder
  logic [CHECK_W-1:0] syndrome;
  logic [DATA_W-1:0] flip;
  logic single;

  always_comb begin
    syndrome = decode_word[CODE_W-1:DATA_W] ^ check_bits(decode_word[DATA_W-1:0]);
    for (int i = 0; i < DATA_W; i++) flip[i] = syndrome == COLUMNS[CHECK_W * i +: CHECK_W];
    single = |flip || $countones(syndrome) == 1;
    decode_data = decode_word[DATA_W-1:0] ^ flip;
    decode_corrected = syndrome != '0 && single;
    decode_uncorrectable = syndrome != '0 && !single;
  end

endmodule
