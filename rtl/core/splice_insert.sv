// Insert placement of the splice table, one insert at a time
//
// The engine searches for the tuple first and hands over either the way that already holds it
// (its offset is overwritten and its close and age bits cleared) or a miss. A miss is placed by
// the specification's rules in order: a free way of the first bucket, of the second, one
// relocation step, two relocation steps, the stash, or refusal. Every further bucket that a
// relocation reads (the middle bucket m, and the destination d of the second step) is reserved
// through the engine's admission stage before its header is read, so it cannot change before it
// is written. The engine keeps a copy of each of the unit's four headers, and a header write
// names its copy, the way and the way's new field, which the engine merges as it does for a
// context's header write.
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
  input  logic [3:0]                start_ages,       // age and close bits of the way found
  input  logic [BUCKET_BITS-1:0]    first_bucket,
  input  logic [BUCKET_BITS-1:0]    second_bucket,
  input  logic [TAG_W-1:0]          tag,

  // Headers read by the search
  input  logic                      header_valid,
  input  logic                      header_second,
  input  logic [63:0]               header,

  // A header read of the unit's own is answered: its copy in the engine (1 second, 2 middle,
  // 3 destination)
  output logic                      header_wanted,
  output logic [1:0]                header_copy,

  // Tuple and offset of the request
  output logic                      key_request,
  input  logic                      key_grant,
  input  logic [KEY_W-1:0]          key,
  input  logic [31:0]               offset,

  // Reservations: A holds the middle bucket, B the destination of a second step
  output logic                      reserve_request,
  output logic [BUCKET_BITS-1:0]    reserve_bucket,
  input  logic                      reserve_granted,
  output logic                      reserve_a_active,
  output logic [BUCKET_BITS-1:0]    reserve_a_bucket,
  output logic                      reserve_b_active,
  output logic [BUCKET_BITS-1:0]    reserve_b_bucket,

  // SRAM requests; a first write names every bucket the insert will write. A header write
  // replaces one way's field of a header copy (0 first, 1 second, 2 middle, 3 destination).
  output logic                      issue_valid,
  output logic                      issue_write,
  output logic                      issue_pair,
  output logic [SPLICE_ADDR_W-1:0]  issue_address,
  output logic [127:0]              issue_data,
  output logic                      issue_header,
  output logic [1:0]                issue_header_copy,
  output logic [2:0]                issue_way,
  output logic [11:0]               issue_field,
  output logic                      issue_first,
  output logic                      issue_last,
  output logic [2:0]                issue_buckets,
  output logic [BUCKET_BITS-1:0]    issue_bucket_0,
  output logic [BUCKET_BITS-1:0]    issue_bucket_1,
  output logic [BUCKET_BITS-1:0]    issue_bucket_2,
  input  logic                      issue_taken,      // in the cycle after the request was taken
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
  output logic [31:0]               done_offset,
  output logic                      relocated,
  output logic                      stashed
);

  typedef enum logic [4:0] {
    INSERT_IDLE,
    INSERT_KEY,
    INSERT_OVERWRITE,
    INSERT_OVERWRITE_HEADER,
    INSERT_SECOND_HEADER,
    INSERT_SECOND_WAIT,
    INSERT_SECOND_TAKE,
    INSERT_DECIDE,
    INSERT_CANDIDATE,
    INSERT_CANDIDATE_CHECK,
    INSERT_RESERVE_MIDDLE,
    INSERT_MIDDLE_HEADER,
    INSERT_MIDDLE_WAIT,
    INSERT_ONWARD,
    INSERT_ONWARD_CHECK,
    INSERT_RESERVE_DESTINATION,
    INSERT_DESTINATION_HEADER,
    INSERT_DESTINATION_WAIT,
    INSERT_ONWARD_READ,
    INSERT_ONWARD_READ_WAIT,
    INSERT_RESIDENT_READ,
    INSERT_RESIDENT_READ_WAIT,
    INSERT_MOVE_ONWARD_ENTRY,
    INSERT_MOVE_ONWARD_HEADER,
    INSERT_MOVE_RESIDENT_ENTRY,
    INSERT_MOVE_RESIDENT_HEADER,
    INSERT_PLACE_ENTRY,
    INSERT_PLACE_HEADER,
    INSERT_WRITTEN,
    INSERT_STASH,
    INSERT_FINISH
  } insert_state_t;

  insert_state_t state;

  function automatic logic [BUCKET_BITS-1:0] alternate(input logic [BUCKET_BITS-1:0] bucket,
                                                       input logic [TAG_W-1:0] way_tag);
    return BUCKET_BITS'(alternate_bucket(BUCKET_W'(bucket), way_tag));
  endfunction

  function automatic logic [2:0] lowest_free(input logic [63:0] word);
    logic [2:0] way = 3'd0;
    logic below = 1'b0;
    for (int w = 0; w < WAYS; w++) begin
      way |= !word[12 * w + 11] && !below ? 3'(w) : 3'd0;
      below = below || !word[12 * w + 11];
    end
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
    for (int w = 0; w < WAYS; w++)
      if (way == 3'(w)) result[12 * w +: 12] = field;
    return result;
  endfunction

  function automatic logic [11:0] field_of(input logic [63:0] word, input logic [2:0] way);
    logic [11:0] field = '0;
    for (int w = 0; w < WAYS; w++)
      field |= way == 3'(w) ? word[12 * w +: 12] : '0;
    return field;
  endfunction

  // Address of beat b of the entry in a way, or of the last entry word
  function automatic logic [SPLICE_ADDR_W-1:0] entry_address(input logic [BUCKET_BITS-1:0] bucket,
                                                             input logic [2:0] way, input int word);
    logic [WORD_BITS-1:0] position = '0;
    for (int w = 0; w < WAYS; w++)
      position |= way == 3'(w) ? WORD_BITS'(1 + ENTRY_WORDS * w + word) : '0;
    return {bucket, position};
  endfunction

  function automatic logic [SPLICE_ADDR_W-1:0] header_address(input logic [BUCKET_BITS-1:0] bucket);
    return {bucket, WORD_BITS'(0)};
  endfunction

  // Request
  logic [BUCKET_BITS-1:0] first, second;
  logic [TAG_W-1:0] new_tag;
  logic [ENTRY_W-1:0] new_entry;
  logic found, found_second;
  logic [2:0] found_way;

  // Headers of both buckets
  logic [63:0] first_header, second_header;
  logic second_header_valid;

  // Placement: the new flow takes way target_way of bucket target (the way that resident r
  // leaves when it moves). The middle bucket m takes r, and in a second step the resident q of
  // its way onward moves on to the destination d.
  logic target_second;
  logic [2:0] target_way;
  logic [3:0] candidate;
  logic deep;
  logic [BUCKET_BITS-1:0] middle, destination;
  logic [63:0] middle_header;
  logic [2:0] middle_way, onward, destination_way;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [ENTRY_W-1:0] resident_entry, onward_entry;   // IPv4 variant; dual-stack in LUT RAM below
  /* verilator lint_on UNUSEDSIGNAL */
  logic [$clog2(ENTRY_BEATS + 1)-1:0] beat;
  logic relocated_pending;

  logic [BUCKET_BITS-1:0] target_bucket;
  logic [11:0] resident_field;      // field of the way that the new flow takes, kept with it
  logic [11:0] onward_field;
  logic [BUCKET_BITS-1:0] candidate_bucket;
  logic [63:0] candidate_header;
  logic [2:0] candidate_way;
  logic [11:0] candidate_field;

  assign target_bucket = target_second ? second : first;
  assign onward_field = field_of(middle_header, onward);
  assign candidate_bucket = candidate < 4'd5 ? first : second;
  assign candidate_header = candidate < 4'd5 ? first_header : second_header;
  assign candidate_way = candidate < 4'd5 ? candidate[2:0] : 3'(candidate - 4'd5);
  assign candidate_field = field_of(candidate_header, candidate_way);

  // Entry beats: a beat carries words 2b and 2b + 1, most significant word first
  function automatic logic [127:0] beat_of(input logic [ENTRY_W-1:0] entry, input int b);
    logic [127:0] words = '0;
    words[63:0] = entry[ENTRY_W - 128 * b - 1 -: 64];
    if (2 * b + 1 < ENTRY_WORDS) words[127:64] = entry[ENTRY_W - 128 * b - 65 -: 64];
    return words;
  endfunction

  logic beat_pair;
  logic last_beat;

  always_comb begin
    beat_pair = 1'b0;
    for (int b = 0; b < ENTRY_BEATS; b++)
      if (int'(beat) == b && 2 * b + 1 < ENTRY_WORDS) beat_pair = 1'b1;
  end

  assign last_beat = int'(beat) == ENTRY_BEATS - 1;

  // Entry write data is an OR of the sources that the state selects. The selects are registered a
  // cycle behind the state and beat, which keeps each data bit a short tree over its own sources.
  // The engine registers a request and then its grant, so a request is taken two cycles after its
  // state or beat begins at the earliest, when the selects have settled; an assertion checks it.
  logic [ENTRY_BEATS-1:0] take_new;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [ENTRY_BEATS-1:0] take_resident, take_onward;   // read by the checks alone in the dual-stack variant
  /* verilator lint_on UNUSEDSIGNAL */
  logic take_overwrite;
  logic [ENTRY_BEATS-1:0] select_new, select_resident, select_onward;
  logic select_overwrite;
  logic [127:0] write_entry;

  always_comb begin
    for (int b = 0; b < ENTRY_BEATS; b++) begin
      select_new[b] = state == INSERT_PLACE_ENTRY && int'(beat) == b;
      select_resident[b] = state == INSERT_MOVE_RESIDENT_ENTRY && int'(beat) == b;
      select_onward[b] = state == INSERT_MOVE_ONWARD_ENTRY && int'(beat) == b;
    end
    select_overwrite = state == INSERT_OVERWRITE;
  end

  always_ff @(posedge clk) begin
    take_new <= select_new;
    take_resident <= select_resident;
    take_onward <= select_onward;
    take_overwrite <= select_overwrite;
  end

  // Header writes: the new flow's field over the way it takes, resident r over the way of m that
  // it moves to, and resident q over the way of d
  always_comb begin
    logic onward_write, resident_write;
    onward_write = state == INSERT_MOVE_ONWARD_HEADER;
    resident_write = state == INSERT_MOVE_RESIDENT_HEADER;
    issue_header = state == INSERT_OVERWRITE_HEADER || state == INSERT_PLACE_HEADER || onward_write || resident_write;
    issue_header_copy = onward_write ? 2'd3 : resident_write ? 2'd2 : {1'b0, target_second};
    issue_way = onward_write ? destination_way : resident_write ? (deep ? onward : middle_way) : target_way;
    issue_field = onward_write ? onward_field : resident_write ? resident_field : {1'b1, new_tag, 4'd0};
  end

  assign header_wanted = state == INSERT_SECOND_WAIT || state == INSERT_MIDDLE_WAIT || state == INSERT_DESTINATION_WAIT;
  assign header_copy = state == INSERT_SECOND_WAIT ? 2'd1 : state == INSERT_MIDDLE_WAIT ? 2'd2 : 2'd3;

  // Entries that move. A dual-stack entry is 320 bits, so in that variant r and q are kept in LUT
  // RAM, one row for each beat as it was read, and a write of a moved entry reads the row of its
  // beat. The last beat's row keeps the read's unused upper word, which its single-word write
  // leaves out.
  logic [127:0] moved_beat;

  if (ENTRY_BEATS > 1) begin : g_moved_memory
    logic [127:0] moved_memory [8];
    logic moved_write;
    logic [2:0] moved_write_row, take_moved_row;
    logic take_moved;

    assign moved_write = !reset && !flush && response_valid &&
                         (state == INSERT_ONWARD_READ_WAIT || state == INSERT_RESIDENT_READ_WAIT);
    assign moved_write_row = {state == INSERT_ONWARD_READ_WAIT, 2'(beat)};

    always_ff @(posedge clk) begin
      if (moved_write) moved_memory[moved_write_row] <= response_data;
      take_moved <= select_resident != '0 || select_onward != '0;
      take_moved_row <= {select_onward != '0, 2'(beat)};
    end

    assign moved_beat = take_moved ? moved_memory[take_moved_row] : '0;
  end else begin : g_moved_registers
    assign moved_beat = (take_resident[0] ? beat_of(resident_entry, 0) : '0) |
                        (take_onward[0] ? beat_of(onward_entry, 0) : '0);
  end

  always_comb begin
    write_entry = (take_overwrite ? {64'd0, new_entry[63:0]} : '0) | moved_beat;
    for (int b = 0; b < ENTRY_BEATS; b++) write_entry |= take_new[b] ? beat_of(new_entry, b) : '0;
  end

  // Requests
  always_comb begin
    issue_valid = 1'b1;
    issue_write = 1'b1;
    issue_pair = beat_pair;
    issue_address = '0;
    issue_data = write_entry;
    issue_first = 1'b0;
    issue_last = 1'b0;
    issue_buckets = 3'b001;
    issue_bucket_0 = target_bucket;
    issue_bucket_1 = middle;
    issue_bucket_2 = destination;
    unique case (state)
      INSERT_SECOND_HEADER: begin
        issue_write = 1'b0;
        issue_pair = 1'b0;
        issue_address = header_address(second);
      end
      INSERT_OVERWRITE: begin
        issue_pair = 1'b0;
        issue_address = entry_address(target_bucket, target_way, ENTRY_WORDS - 1);
        issue_first = 1'b1;
        issue_last = resident_field[3:0] == 4'd0;
      end
      INSERT_OVERWRITE_HEADER: begin
        issue_pair = 1'b0;
        issue_address = header_address(target_bucket);
        issue_last = 1'b1;
      end
      INSERT_MIDDLE_HEADER: begin
        issue_write = 1'b0;
        issue_pair = 1'b0;
        issue_address = header_address(middle);
      end
      INSERT_DESTINATION_HEADER: begin
        issue_write = 1'b0;
        issue_pair = 1'b0;
        issue_address = header_address(destination);
      end
      INSERT_ONWARD_READ: begin
        issue_write = 1'b0;
        issue_address = entry_address(middle, onward, 2 * int'(beat));
      end
      INSERT_RESIDENT_READ: begin
        issue_write = 1'b0;
        issue_address = entry_address(target_bucket, target_way, 2 * int'(beat));
      end
      INSERT_MOVE_ONWARD_ENTRY: begin
        issue_address = entry_address(destination, destination_way, 2 * int'(beat));
        issue_first = beat == '0;
        issue_buckets = 3'b111;
      end
      INSERT_MOVE_ONWARD_HEADER: begin
        issue_pair = 1'b0;
        issue_address = header_address(destination);
      end
      INSERT_MOVE_RESIDENT_ENTRY: begin
        issue_address = entry_address(middle, deep ? onward : middle_way, 2 * int'(beat));
        issue_first = beat == '0 && !deep;
        issue_buckets = 3'b011;
      end
      INSERT_MOVE_RESIDENT_HEADER: begin
        issue_pair = 1'b0;
        issue_address = header_address(middle);
      end
      INSERT_PLACE_ENTRY: begin
        issue_address = entry_address(target_bucket, target_way, 2 * int'(beat));
        issue_first = beat == '0 && !relocated_pending;
      end
      INSERT_PLACE_HEADER: begin
        issue_pair = 1'b0;
        issue_address = header_address(target_bucket);
        issue_last = 1'b1;
      end
      default: issue_valid = 1'b0;
    endcase
  end

  assign key_request = state == INSERT_KEY;
  assign reserve_request = state == INSERT_RESERVE_MIDDLE || state == INSERT_RESERVE_DESTINATION;
  assign reserve_bucket = state == INSERT_RESERVE_DESTINATION ? destination : middle;
  assign reserve_a_bucket = middle;
  assign reserve_b_bucket = destination;
  assign stash_valid = state == INSERT_STASH;
  assign done_offset = new_entry[31:0];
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
      reserve_a_active <= 1'b0;
      reserve_b_active <= 1'b0;
      second_header_valid <= 1'b0;
      relocated_pending <= 1'b0;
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
            resident_field <= {8'd0, start_ages};
            relocated_pending <= 1'b0;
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

        // The header port carries every corrected header a cycle after the response, so the
        // second header is taken from there, as the search's headers are.
        INSERT_SECOND_WAIT: begin
          if (response_valid) begin
            if (response_uncorrectable) begin
              done_status <= STATUS_ERROR;
              state <= INSERT_FINISH;
            end else begin
              state <= INSERT_SECOND_TAKE;
            end
          end
        end

        INSERT_SECOND_TAKE: begin
          second_header <= header;
          second_header_valid <= 1'b1;
          state <= INSERT_DECIDE;
        end

        // Rules 1 and 2
        INSERT_DECIDE: begin
          candidate <= '0;
          deep <= 1'b0;
          if (has_free(first_header)) begin
            target_second <= 1'b0;
            target_way <= lowest_free(first_header);
            state <= INSERT_PLACE_ENTRY;
          end else if (has_free(second_header)) begin
            target_second <= 1'b1;
            target_way <= lowest_free(second_header);
            state <= INSERT_PLACE_ENTRY;
          end else begin
            state <= INSERT_CANDIDATE;
          end
        end

        // Rules 3 and 4: residents of the first bucket, then of the second, with m the
        // resident's own alternate bucket
        INSERT_CANDIDATE: begin
          if (candidate == 4'd10) begin
            candidate <= '0;
            deep <= 1'b1;
            if (deep) state <= INSERT_STASH;
          end else begin
            middle <= alternate(candidate_bucket, candidate_field[10:4]);
            resident_field <= candidate_field;
            target_second <= candidate >= 4'd5;
            target_way <= candidate_way;
            state <= INSERT_CANDIDATE_CHECK;
          end
        end

        INSERT_CANDIDATE_CHECK: begin
          if (middle == first || middle == second) begin
            candidate <= candidate + 4'd1;
            state <= INSERT_CANDIDATE;
          end else begin
            reserve_a_active <= 1'b1;
            state <= INSERT_RESERVE_MIDDLE;
          end
        end

        INSERT_RESERVE_MIDDLE: begin
          if (reserve_granted) state <= INSERT_MIDDLE_HEADER;
        end

        INSERT_MIDDLE_HEADER: begin
          if (issue_taken) state <= INSERT_MIDDLE_WAIT;
        end

        INSERT_MIDDLE_WAIT: begin
          if (response_valid) begin
            middle_header <= response_data[63:0];
            middle_way <= lowest_free(response_data[63:0]);
            onward <= '0;
            if (response_uncorrectable) begin
              done_status <= STATUS_ERROR;
              state <= INSERT_FINISH;
            end else if (deep) begin
              state <= INSERT_ONWARD;
            end else if (has_free(response_data[63:0])) begin
              beat <= '0;
              state <= INSERT_RESIDENT_READ;
            end else begin
              reserve_a_active <= 1'b0;
              candidate <= candidate + 4'd1;
              state <= INSERT_CANDIDATE;
            end
          end
        end

        // Rule 4: the residents q of m in ascending way order, with d q's own alternate bucket.
        // m is full here, since rule 3 found it so and it has been reserved again.
        INSERT_ONWARD: begin
          if (onward == 3'(WAYS)) begin
            reserve_a_active <= 1'b0;
            candidate <= candidate + 4'd1;
            state <= INSERT_CANDIDATE;
          end else if (!onward_field[11]) begin
            onward <= onward + 3'd1;
          end else begin
            destination <= alternate(middle, onward_field[10:4]);
            state <= INSERT_ONWARD_CHECK;
          end
        end

        INSERT_ONWARD_CHECK: begin
          if (destination == first || destination == second) begin
            onward <= onward + 3'd1;
            state <= INSERT_ONWARD;
          end else begin
            reserve_b_active <= 1'b1;
            state <= INSERT_RESERVE_DESTINATION;
          end
        end

        INSERT_RESERVE_DESTINATION: begin
          if (reserve_granted) state <= INSERT_DESTINATION_HEADER;
        end

        INSERT_DESTINATION_HEADER: begin
          if (issue_taken) state <= INSERT_DESTINATION_WAIT;
        end

        INSERT_DESTINATION_WAIT: begin
          if (response_valid) begin
            destination_way <= lowest_free(response_data[63:0]);
            if (response_uncorrectable) begin
              done_status <= STATUS_ERROR;
              state <= INSERT_FINISH;
            end else if (has_free(response_data[63:0])) begin
              beat <= '0;
              state <= INSERT_ONWARD_READ;
            end else begin
              reserve_b_active <= 1'b0;
              onward <= onward + 3'd1;
              state <= INSERT_ONWARD;
            end
          end
        end

        // Entries that move: q (second step only), then r
        INSERT_ONWARD_READ: begin
          if (issue_taken) begin
            beat <= last_beat ? '0 : beat + 1'b1;
            if (last_beat) state <= INSERT_ONWARD_READ_WAIT;
          end
        end

        INSERT_ONWARD_READ_WAIT: begin
          if (response_valid) begin
            for (int b = 0; b < ENTRY_BEATS; b++) begin
              if (int'(beat) == b) begin
                onward_entry[ENTRY_W - 128 * b - 1 -: 64] <= response_data[63:0];
                if (2 * b + 1 < ENTRY_WORDS) onward_entry[ENTRY_W - 128 * b - 65 -: 64] <= response_data[127:64];
              end
            end
            beat <= last_beat ? '0 : beat + 1'b1;
            if (response_uncorrectable) begin
              done_status <= STATUS_ERROR;
              state <= INSERT_FINISH;
            end else if (last_beat) begin
              state <= INSERT_RESIDENT_READ;
            end
          end
        end

        INSERT_RESIDENT_READ: begin
          if (issue_taken) begin
            beat <= last_beat ? '0 : beat + 1'b1;
            if (last_beat) state <= INSERT_RESIDENT_READ_WAIT;
          end
        end

        INSERT_RESIDENT_READ_WAIT: begin
          if (response_valid) begin
            for (int b = 0; b < ENTRY_BEATS; b++) begin
              if (int'(beat) == b) begin
                resident_entry[ENTRY_W - 128 * b - 1 -: 64] <= response_data[63:0];
                if (2 * b + 1 < ENTRY_WORDS) resident_entry[ENTRY_W - 128 * b - 65 -: 64] <= response_data[127:64];
              end
            end
            beat <= last_beat ? '0 : beat + 1'b1;
            if (response_uncorrectable) begin
              done_status <= STATUS_ERROR;
              state <= INSERT_FINISH;
            end else if (last_beat) begin
              state <= deep ? INSERT_MOVE_ONWARD_ENTRY : INSERT_MOVE_RESIDENT_ENTRY;
            end
          end
        end

        // Writes: q to d, r to m, then the new flow into r's way
        INSERT_MOVE_ONWARD_ENTRY: begin
          if (issue_taken) begin
            beat <= last_beat ? '0 : beat + 1'b1;
            if (last_beat) state <= INSERT_MOVE_ONWARD_HEADER;
          end
        end

        INSERT_MOVE_ONWARD_HEADER: begin
          if (issue_taken) state <= INSERT_MOVE_RESIDENT_ENTRY;
        end

        INSERT_MOVE_RESIDENT_ENTRY: begin
          if (issue_taken) begin
            beat <= last_beat ? '0 : beat + 1'b1;
            if (last_beat) state <= INSERT_MOVE_RESIDENT_HEADER;
          end
        end

        INSERT_MOVE_RESIDENT_HEADER: begin
          if (issue_taken) begin
            relocated_pending <= 1'b1;
            state <= INSERT_PLACE_ENTRY;
          end
        end

        INSERT_PLACE_ENTRY: begin
          if (issue_taken) begin
            beat <= last_beat ? '0 : beat + 1'b1;
            if (last_beat) state <= INSERT_PLACE_HEADER;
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

        // Rules 5 and 6
        INSERT_STASH: begin
          if (stash_done) begin
            done_status <= stash_placed ? STATUS_HIT : STATUS_REFUSED;
            stashed <= stash_placed;
            state <= INSERT_FINISH;
          end
        end

        INSERT_FINISH: begin
          done <= 1'b1;
          reserve_a_active <= 1'b0;
          reserve_b_active <= 1'b0;
          state <= INSERT_IDLE;
        end

        default: state <= INSERT_IDLE;
      endcase
    end
  end

`ifdef ASSERTIONS
  // The registered selects belong to the request being taken.
  always_ff @(posedge clk) begin
    if (!reset && !flush && issue_valid && issue_taken)
      assert (take_new == select_new && take_resident == select_resident && take_onward == select_onward &&
              take_overwrite == select_overwrite)
        else $error("splice_insert: write data selects of state %0d not settled when taken", state);
  end
`endif

endmodule
