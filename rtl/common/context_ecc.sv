// SECDED Hsiao code: encoder and decoder for one data width
//
// Data bit i owns the i-th odd-weight check column of weight three or more, taken in ascending
// order, so 135 data bits need nine check bits (SECDED(144,135)). A single flipped bit gives the
// odd-weight syndrome of its column and is corrected, and two flipped bits give an even non-zero
// syndrome, reported as uncorrectable. An all-zero word is a valid code word. The decoder takes
// two cycles: the first level of the syndrome trees is formed on the word as it leaves the RAM,
// in groups of four bits, and is registered with it. With WEIGHT_THREE set, only columns of
// weight three are used, which costs check bits but shortens every tree, and a data bit is
// corrected when the three syndrome bits of its column are set.
module context_ecc #(
  parameter int DATA_W = 135,
  parameter int CHECK_W = 9,
  parameter bit WEIGHT_THREE = 1'b0,
  localparam int CODE_W = DATA_W + CHECK_W,
  localparam int GROUPS = DATA_W / 4 + 2
) (
  input  logic [DATA_W-1:0]                 encode_data,
  output logic [CODE_W-1:0]                 encode_word,     // {check bits, data}
  input  logic [CODE_W-1:0]                 read_word,
  output logic [CHECK_W-1:0][GROUPS-1:0]    read_partial,
  input  logic [CODE_W-1:0]                 decode_word,     // read_word a cycle later
  input  logic [CHECK_W-1:0][GROUPS-1:0]    decode_partial,  // read_partial a cycle later
  output logic [DATA_W-1:0]                 decode_data,
  output logic                              decode_corrected,
  output logic                              decode_uncorrectable
);

  function automatic logic is_column(input int value);
    return WEIGHT_THREE ? $countones(value) == 3 : $countones(value) >= 3 && $countones(value) % 2 == 1;
  endfunction

  function automatic int column_count();
    int count = 0;
    for (int value = 0; value < (1 << CHECK_W); value++)
      if (is_column(value)) count++;
    return count;
  endfunction

  if (column_count() < DATA_W) begin : g_check_width
    $error("context_ecc: %0d check bits cannot cover %0d data bits", CHECK_W, DATA_W);
  end

  function automatic logic [DATA_W*CHECK_W-1:0] column_table();
    logic [DATA_W*CHECK_W-1:0] columns = '0;
    int count = 0;
    for (int value = 0; value < (1 << CHECK_W) && count < DATA_W; value++) begin
      if (is_column(value)) begin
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

  // Syndrome groups: for each check bit, the code word bits it covers, four to a group
  typedef logic [CHECK_W-1:0][GROUPS-1:0][CODE_W-1:0] group_masks_t;

  function automatic group_masks_t group_masks();
    group_masks_t masks;
    for (int k = 0; k < CHECK_W; k++) begin
      int count = 0;
      for (int g = 0; g < GROUPS; g++) masks[k][g] = '0;
      for (int i = 0; i < CODE_W; i++) begin
        logic covered = i < DATA_W ? COLUMNS[CHECK_W * i + k] : i - DATA_W == k;
        if (covered) begin
          masks[k][count / 4][i] = 1'b1;
          count++;
        end
      end
    end
    return masks;
  endfunction

  localparam group_masks_t GROUP_MASKS = group_masks();

  always_comb begin
    for (int k = 0; k < CHECK_W; k++)
      for (int g = 0; g < GROUPS; g++) read_partial[k][g] = ^(read_word & GROUP_MASKS[k][g]);
  end

  // Decoder: the syndrome is split in three parts, each decoded once and shared by every column,
  // so a column's hit is one LUT over three decoded bits and the data bit. A weight-three column
  // is hit when its three syndrome bits are set. Another column can be hit only by a syndrome of
  // even weight, that is by a double error, whose value is discarded.
  localparam int PART_W = (CHECK_W + 2) / 3;
  localparam int MIDDLE_W = (CHECK_W - PART_W + 1) / 2;
  localparam int HIGH_W = CHECK_W - PART_W - MIDDLE_W;

  logic [CHECK_W-1:0] syndrome;
  logic [(1 << PART_W)-1:0] low_hit;
  logic [(1 << MIDDLE_W)-1:0] middle_hit;
  logic [(1 << HIGH_W)-1:0] high_hit;

  always_comb begin
    for (int k = 0; k < CHECK_W; k++) syndrome[k] = ^decode_partial[k];
    for (int value = 0; value < (1 << PART_W); value++) low_hit[value] = syndrome[PART_W-1:0] == PART_W'(value);
    for (int value = 0; value < (1 << MIDDLE_W); value++)
      middle_hit[value] = syndrome[PART_W +: MIDDLE_W] == MIDDLE_W'(value);
    for (int value = 0; value < (1 << HIGH_W); value++)
      high_hit[value] = syndrome[CHECK_W-1 -: HIGH_W] == HIGH_W'(value);
    for (int i = 0; i < DATA_W; i++)
      if (WEIGHT_THREE)
        decode_data[i] = decode_word[i] ^ (&(syndrome | ~COLUMNS[CHECK_W * i +: CHECK_W]));
      else
        decode_data[i] = decode_word[i] ^ (low_hit[COLUMNS[CHECK_W * i +: PART_W]] &&
                                           middle_hit[COLUMNS[CHECK_W * i + PART_W +: MIDDLE_W]] &&
                                           high_hit[COLUMNS[CHECK_W * i + PART_W + MIDDLE_W +: HIGH_W]]);

    // Every column has odd weight, so an even non-zero syndrome is a double error.
    decode_corrected = ^syndrome;
    decode_uncorrectable = syndrome != '0 && !(^syndrome);
  end

endmodule
