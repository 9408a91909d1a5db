// Insert placement of the splice table, one insert at a time
//
// The engine searches for the tuple first and hands over either the way that already holds it
// (its offset is overwritten and its close and age bits cleared) or a miss. A miss is placed by
// the specification's rules in order: a free way of the first bucket, of the second, one
// relocation of a resident to its own alternate bucket, the stash, or refusal. A relocation target
// is reserved through the engine's admission stage before its header is read, so the header
// cannot change before it is written.
module splice_insert
  import synproxy_pkg::*;
#(
  parameter int BUCKET_BITS = 17,
  parameter int WORD_BITS = 4,
  parameter int ENTRY_WORDS = 2,
  parameter int KEY_W = 96,
  localparam int ENTRY_BEATS = (ENTRY_WORDS + 1) / 2,
  localparam int ENTRY_W = 64 * ENTRY_WORDS
) (
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      flush,

  // Claim at admission, start when the search has ended
  input  logic                      claim,
  input  logic                      start,
  input  logic                      start_found,
  input  logic                      start_second,
  input  logic [2:0]                start_way,
  input  logic [BUCKET_BITS-1:0]    first_bucket,
  input  logic [BUCKET_BITS-1:0]    second_bucket,
  input  logic [TAG_W-1:0]          tag,

  // Headers read by the search
  input  logic                      header_valid,
  input  logic                      header_second,
  input  logic [63:0]               header,

  // Tuple and offset of the request
  output logic                      key_request,
  input  logic                      key_grant,
  input  logic [KEY_W-1:0]          key,
  input  logic [31:0]               offset,

  // Relocation target
  output logic                      reserve_request,
  output logic                      reserve_active,
  output logic [BUCKET_BITS-1:0]    reserve_bucket,
  input  logic                      reserve_granted,

  // SRAM requests
  output logic                      issue_valid,
  output logic                      issue_write,
  output logic                      issue_pair,
  output logic [SPLICE_ADDR_W-1:0]  issue_address,
  output logic [127:0]              issue_data,
  output logic                      issue_first,
  output logic                      issue_last,
  output logic                      issue_other_valid,
  output logic [BUCKET_BITS-1:0]    issue_bucket,
  output logic [BUCKET_BITS-1:0]    issue_other_bucket,
  input  logic                      issue_taken,
  input  logic                      written,

  // SRAM read data, corrected
  input  logic                      response_valid,
  input  logic [127:0]              response_data,
  input  logic                      response_uncorrectable,

  // Stash
  output logic                      stash_valid,
  output logic [BUCKET_BITS-1:0]    stash_bucket,
  output logic [TAG_W-1:0]          stash_tag,
  output logic [KEY_W-1:0]          stash_key,
  output logic [31:0]               stash_offset,
  input  logic                      stash_done,
  input  logic                      stash_placed,

  // Result
  output logic                      done,
  output splice_status_t            done_status,
  output logic                      relocated,
  output logic                      stashed
);

  typedef enum logic [4:0] {
    INSERT_IDLE,
    INSERT_KEY,
    INSERT_SECOND_HEADER,
    INSERT_SECOND_WAIT,
    INSERT_DECIDE,
    INSERT_OVERWRITE,
    INSERT_OVERWRITE_HEADER,
    INSERT_CANDIDATE,
    INSERT_RESERVE,
    INSERT_TARGET_HEADER,
    INSERT_TARGET_WAIT,
    INSERT_MOVED_READ,
    INSERT_MOVED_WAIT,
    INSERT_MOVE_ENTRY,
    INSERT_MOVE_HEADER,
    INSERT_PLACE_ENTRY,
    INSERT_PLACE_HEADER,
    INSERT_WRITTEN,
    INSERT_STASH,
    INSERT_FINISH
  } insert_state_t;

  insert_state_t state;

  function automatic logic [BUCKET_BITS-1:0] alternate(input logic [BUCKET_BITS-1:0] bucket,
                                                       input logic [TAG_W-1:0] way_tag);
    logic [BUCKET_W-1:0] wide;
    wide = alternate_bucket(BUCKET_W'(bucket), way_tag);
    return wide[BUCKET_BITS-1:0];
  endfunction

  function automatic logic [2:0] lowest_free(input logic [63:0] word);
    logic [2:0] way = 3'd0;
    for (int w = WAYS - 1; w >= 0; w--)
      if (!word[12 * w + 11]) way = 3'(w);
    return way;
  endfunction

  function automatic logic has_free(input logic [63:0] word);
    logic free = 1'b0;
    for (int w = 0; w < WAYS; w++)
      if (!word[12 * w + 11]) free = 1'b1;
    return free;
  endfunction

  function automatic logic [63:0] with_field(input logic [63:0] word, input logic [2:0] way,
                                             input logic [11:0] field);
    logic [63:0] result = word;
    result[12 * way +: 12] = field;
    return result;
  endfunction

  function automatic logic [SPLICE_ADDR_W-1:0] word_address(input logic [BUCKET_BITS-1:0] bucket,
                                                            input logic [WORD_BITS-1:0] word);
    return {bucket, word};
  endfunction

  // Headers of both buckets
  logic [63:0] first_header, second_header;
  logic second_header_valid;

  // Request
  logic [BUCKET_BITS-1:0] first, second;
  logic [TAG_W-1:0] new_tag;
  logic [ENTRY_W-1:0] new_entry;
  logic found;
  logic found_second;
  logic [2:0] found_way;

  // Placement
  logic target_second;           // bucket of the new flow's way
  logic [2:0] target_way;
  logic [3:0] candidate;         // residents of the first bucket, then of the second
  logic [BUCKET_BITS-1:0] destination;
  logic [63:0] destination_header;
  logic [2:0] destination_way;
  logic [ENTRY_W-1:0] moved_entry;
  logic [$clog2(ENTRY_BEATS + 1)-1:0] beat;
  logic moving;
  logic relocated_pending;

  logic [BUCKET_BITS-1:0] target_bucket;
  logic [63:0] target_header;
  logic [BUCKET_BITS-1:0] candidate_bucket;
  logic [63:0] candidate_header;
  logic [2:0] candidate_way;
  logic [TAG_W-1:0] candidate_tag;
  logic [BUCKET_BITS-1:0] candidate_destination;

  assign target_bucket = target_second ? second : first;
  assign target_header = target_second ? second_header : first_header;
  assign candidate_bucket = candidate < 4'd5 ? first : second;
  assign candidate_header = candidate < 4'd5 ? first_header : second_header;
  assign candidate_way = candidate < 4'd5 ? candidate[2:0] : 3'(candidate - 4'd5);
  assign candidate_tag = candidate_header[12 * candidate_way + 4 +: TAG_W];
  assign candidate_destination = alternate(candidate_bucket, candidate_tag);

  // Entry words, most significant first
  function automatic logic [63:0] entry_word(input logic [ENTRY_W-1:0] entry, input int word);
    return entry[ENTRY_W - 64 * word - 1 -: 64];
  endfunction

  logic [ENTRY_W-1:0] beat_source;
  logic [63:0] beat_word0, beat_word1;
  assign beat_source = moving ? moved_entry : new_entry;
  assign beat_word0 = entry_word(beat_source, 2 * int'(beat));
  assign beat_word1 = 2 * int'(beat) + 1 < ENTRY_WORDS ? entry_word(beat_source, 2 * int'(beat) + 1) : 64'd0;

  // Requests
  always_comb begin
    issue_valid = 1'b0;
    issue_write = 1'b0;
    issue_pair = 1'b0;
    issue_address = '0;
    issue_data = '0;
    issue_first = 1'b0;
    issue_last = 1'b0;
    issue_other_valid = 1'b0;
    issue_bucket = target_bucket;
    issue_other_bucket = target_bucket;
    unique case (state)
      INSERT_SECOND_HEADER: begin
        issue_valid = 1'b1;
        issue_address = word_address(second, WORD_BITS'(0));
        issue_bucket = second;
      end
      INSERT_OVERWRITE: begin
        issue_valid = 1'b1;
        issue_write = 1'b1;
        issue_address = word_address(target_bucket, WORD_BITS'(1 + ENTRY_WORDS * int'(target_way) + ENTRY_WORDS - 1));
        issue_data = {64'd0, entry_word(new_entry, ENTRY_WORDS - 1)};
        issue_first = 1'b1;
        issue_last = target_header[12 * target_way +: 4] == 4'd0;
      end
      INSERT_OVERWRITE_HEADER: begin
        issue_valid = 1'b1;
        issue_write = 1'b1;
        issue_address = word_address(target_bucket, WORD_BITS'(0));
        issue_data = {64'd0, with_field(target_header, target_way, {1'b1, new_tag, 4'd0})};
        issue_last = 1'b1;
      end
      INSERT_TARGET_HEADER: begin
        issue_valid = 1'b1;
        issue_address = word_address(destination, WORD_BITS'(0));
        issue_bucket = destination;
      end
      INSERT_MOVED_READ: begin
        issue_valid = 1'b1;
        issue_pair = 2 * int'(beat) + 1 < ENTRY_WORDS;
        issue_address = word_address(target_bucket, WORD_BITS'(1 + ENTRY_WORDS * int'(target_way) + 2 * int'(beat)));
      end
      INSERT_MOVE_ENTRY: begin
        issue_valid = 1'b1;
        issue_write = 1'b1;
        issue_pair = 2 * int'(beat) + 1 < ENTRY_WORDS;
        issue_address = word_address(destination, WORD_BITS'(1 + ENTRY_WORDS * int'(destination_way) + 2 * int'(beat)));
        issue_data = {beat_word1, beat_word0};
        issue_first = beat == '0;
        issue_bucket = destination;
        issue_other_valid = 1'b1;
      end
      INSERT_MOVE_HEADER: begin
        issue_valid = 1'b1;
        issue_write = 1'b1;
        issue_address = word_address(destination, WORD_BITS'(0));
        issue_data = {64'd0, with_field(destination_header, destination_way,
                                        target_header[12 * target_way +: 12])};
        issue_bucket = destination;
      end
      INSERT_PLACE_ENTRY: begin
        issue_valid = 1'b1;
        issue_write = 1'b1;
        issue_pair = 2 * int'(beat) + 1 < ENTRY_WORDS;
        issue_address = word_address(target_bucket, WORD_BITS'(1 + ENTRY_WORDS * int'(target_way) + 2 * int'(beat)));
        issue_data = {beat_word1, beat_word0};
        issue_first = beat == '0 && !relocated_pending;
      end
      INSERT_PLACE_HEADER: begin
        issue_valid = 1'b1;
        issue_write = 1'b1;
        issue_address = word_address(target_bucket, WORD_BITS'(0));
        issue_data = {64'd0, with_field(target_header, target_way, {1'b1, new_tag, 4'd0})};
        issue_last = 1'b1;
      end
      default: ;
    endcase
  end

  assign key_request = state == INSERT_KEY;
  assign reserve_request = state == INSERT_RESERVE;
  assign reserve_bucket = destination;
  assign stash_valid = state == INSERT_STASH;
  assign stash_bucket = first;
  assign stash_tag = new_tag;
  assign stash_key = new_entry[ENTRY_W-1 -: KEY_W];
  assign stash_offset = new_entry[31:0];

  always_ff @(posedge clk) begin
    done <= 1'b0;
    relocated <= 1'b0;
    stashed <= 1'b0;
    if (reset || flush) begin
      state <= INSERT_IDLE;
      reserve_active <= 1'b0;
      second_header_valid <= 1'b0;
      relocated_pending <= 1'b0;
      moving <= 1'b0;
      done_status <= STATUS_MISS;
    end else begin
      if (claim) begin
          second_header_valid <= 1'b0;
      end else if (header_valid) begin
        if (header_second) begin
          second_header <= header;
          second_header_valid <= 1'b1;
        end else begin
          first_header <= header;
        end
      end

      unique case (state)
        INSERT_IDLE: begin
          if (start) begin
            state <= INSERT_KEY;
            first <= first_bucket;
            second <= second_bucket;
            new_tag <= tag;
            found <= start_found;
            found_second <= start_second;
            found_way <= start_way;
            relocated_pending <= 1'b0;
            moving <= 1'b0;
            beat <= '0;
          end
        end

        INSERT_KEY: begin
          if (key_grant) begin
            new_entry <= {key, offset};
            if (found) begin
              target_second <= found_second;
              target_way <= found_way;
              state <= INSERT_OVERWRITE;
            end else begin
              state <= second_header_valid ? INSERT_DECIDE : INSERT_SECOND_HEADER;
            end
          end
        end

        // Present: new offset, then the header when close or age bits were set
        INSERT_OVERWRITE: begin
          if (issue_taken) state <= issue_last ? INSERT_WRITTEN : INSERT_OVERWRITE_HEADER;
        end

        INSERT_OVERWRITE_HEADER: begin
          if (issue_taken) state <= INSERT_WRITTEN;
        end

        INSERT_SECOND_HEADER: begin
          if (issue_taken) state <= INSERT_SECOND_WAIT;
        end

        INSERT_SECOND_WAIT: begin
          if (response_valid) begin
            second_header <= response_data[63:0];
            second_header_valid <= 1'b1;
            if (response_uncorrectable) begin
              done_status <= STATUS_ERROR;
              state <= INSERT_FINISH;
            end else begin
              state <= INSERT_DECIDE;
            end
          end
        end

        // Rules 1 and 2
        INSERT_DECIDE: begin
          if (has_free(first_header)) begin
            target_second <= 1'b0;
            target_way <= lowest_free(first_header);
            state <= INSERT_PLACE_ENTRY;
          end else if (has_free(second_header)) begin
            target_second <= 1'b1;
            target_way <= lowest_free(second_header);
            state <= INSERT_PLACE_ENTRY;
          end else begin
            candidate <= '0;
            state <= INSERT_CANDIDATE;
          end
        end

        // Rule 3: the first resident whose own alternate bucket has a free way
        INSERT_CANDIDATE: begin
          if (candidate == 4'd10) begin
            state <= INSERT_STASH;
          end else if (candidate_destination == first || candidate_destination == second) begin
            candidate <= candidate + 4'd1;
          end else begin
            destination <= candidate_destination;
            target_second <= candidate >= 4'd5;
            target_way <= candidate_way;
            reserve_active <= 1'b1;
            state <= INSERT_RESERVE;
          end
        end

        INSERT_RESERVE: begin
          if (reserve_granted) state <= INSERT_TARGET_HEADER;
        end

        INSERT_TARGET_HEADER: begin
          if (issue_taken) state <= INSERT_TARGET_WAIT;
        end

        INSERT_TARGET_WAIT: begin
          if (response_valid) begin
            destination_header <= response_data[63:0];
            destination_way <= lowest_free(response_data[63:0]);
            if (response_uncorrectable) begin
              done_status <= STATUS_ERROR;
              state <= INSERT_FINISH;
            end else if (has_free(response_data[63:0])) begin
              beat <= '0;
              state <= INSERT_MOVED_READ;
            end else begin
              reserve_active <= 1'b0;
              candidate <= candidate + 4'd1;
              state <= INSERT_CANDIDATE;
            end
          end
        end

        INSERT_MOVED_READ: begin
          if (issue_taken) begin
            beat <= beat + 1'b1;
            if (int'(beat) == ENTRY_BEATS - 1) begin
              beat <= '0;
              state <= INSERT_MOVED_WAIT;
            end
          end
        end

        INSERT_MOVED_WAIT: begin
          if (response_valid) begin
            moved_entry[ENTRY_W - 128 * int'(beat) - 1 -: 64] <= response_data[63:0];
            if (2 * int'(beat) + 1 < ENTRY_WORDS)
              moved_entry[ENTRY_W - 128 * int'(beat) - 65 -: 64] <= response_data[127:64];
            beat <= beat + 1'b1;
            if (response_uncorrectable) begin
              done_status <= STATUS_ERROR;
              state <= INSERT_FINISH;
            end else if (int'(beat) == ENTRY_BEATS - 1) begin
              beat <= '0;
              moving <= 1'b1;
              state <= INSERT_MOVE_ENTRY;
            end
          end
        end

        INSERT_MOVE_ENTRY: begin
          if (issue_taken) begin
            beat <= beat + 1'b1;
            if (int'(beat) == ENTRY_BEATS - 1) begin
              beat <= '0;
              state <= INSERT_MOVE_HEADER;
            end
          end
        end

        INSERT_MOVE_HEADER: begin
          if (issue_taken) begin
            moving <= 1'b0;
            relocated_pending <= 1'b1;
            state <= INSERT_PLACE_ENTRY;
          end
        end

        INSERT_PLACE_ENTRY: begin
          if (issue_taken) begin
            beat <= beat + 1'b1;
            if (int'(beat) == ENTRY_BEATS - 1) begin
              beat <= '0;
              state <= INSERT_PLACE_HEADER;
            end
          end
        end

        INSERT_PLACE_HEADER: begin
          if (issue_taken) state <= INSERT_WRITTEN;
        end

        INSERT_WRITTEN: begin
          if (written) begin
            done_status <= STATUS_HIT;
            relocated <= relocated_pending;
            state <= INSERT_FINISH;
          end
        end

        // Rules 4 and 5
        INSERT_STASH: begin
          if (stash_done) begin
            done_status <= stash_placed ? STATUS_HIT : STATUS_REFUSED;
            stashed <= stash_placed;
            state <= INSERT_FINISH;
          end
        end

        INSERT_FINISH: begin
          done <= 1'b1;
          reserve_active <= 1'b0;
          state <= INSERT_IDLE;
        end

        default: state <= INSERT_IDLE;
      endcase
    end
  end

endmodule
