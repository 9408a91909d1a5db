// Hold-buffer manager: held client frames in the hold SRAM, their chains and their replay
//
// The link engine owns the link RAM, in which free cells form one linear list and each flow's
// cells a circular chain whose tail the flow's context keeps. It admits frames (token bucket,
// link quota, free cells) and takes their cells, and it carries out each link's chain operations
// one at a time in the order the link controller issued them. Each client port has a writer,
// which streams the port's appended frames into their cells and confirms each with a read. The
// replay engine copies the head frame of a replaying chain into its link's buffer, with the fields
// that each payload chunk's segment changes, and the link's sender builds the segments from it, so
// the four server ports replay side by side.
module hold_manager
  import synproxy_pkg::*;
#(
  // IPv6 frames are replayed unless the top level builds the IPv4 variant, whose link controllers
  // never hold one.
  parameter bit IPV6_ENABLE = 1'b1
) (
  input  logic                          clk,
  input  logic                          reset,
  input  logic [15:0]                   hold_rate,
  input  logic [16:0]                   hold_burst,
  input  logic [LINKS-1:0][13:0]        cell_quota,
  input  logic [LINKS-1:0]              admit_valid,
  output logic [LINKS-1:0]              admit_ready,
  input  hold_admit_t [LINKS-1:0]       admit,
  output logic [LINKS-1:0]              grant_valid,
  output hold_grant_t                   grant,
  input  logic [LINKS-1:0]              chain_valid,
  output logic [LINKS-1:0]              chain_ready,
  input  chain_op_t [LINKS-1:0]         chain_op,
  output logic [LINKS-1:0]              frame_done,
  output logic [1:0]                    frame_done_cells,
  output logic [LINKS-1:0]              write_settled,
  output logic [LINKS-1:0]              write_lost,
  input  logic [LINKS-1:0]              hold_valid,
  output logic [LINKS-1:0]              hold_ready,
  input  lane_t [LINKS-1:0]             hold_word,
  output logic [LINKS-1:0]              replay_valid,
  input  logic [LINKS-1:0]              replay_ready,
  output lane_t [LINKS-1:0]             replay_word,
  input  logic [LINKS-1:0]              replay_taken,
  output logic [LINKS-1:0]              replay_busy,
  output logic [LINKS-1:0][14:0]        link_cells,
  output logic [14:0]                   free_cells,
  output logic [16:0]                   tokens,
  output logic                          request_valid,
  input  logic                          request_ready,
  output sram_request_t                 request,
  input  logic                          response_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  sram_response_t                response,   // an sram reset is seen on sram_in_reset
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                          sram_in_reset,
  output logic [HOLD_COUNTERS-1:0]      events
);
  localparam int LINK_W = $clog2(LINKS);
  localparam int EARLY_WORDS = 50;      // frame words 0 to 49 are written after the frame's end
  localparam int TAG_DEPTH_LOG2 = 4;
  localparam int READS_MAX = 12;        // a read registered by each writer and the replay engine may join, 16 of 16 tags

  typedef logic [LINK_W-1:0] link_t;

  // First requesting link at or after the turn
  function automatic link_t round_robin_pick(input logic [LINKS-1:0] wanted, input link_t turn);
    link_t pick;
    pick = turn;
    for (int i = LINKS - 1; i >= 0; i--)
      if (wanted[turn + link_t'(i)]) pick = turn + link_t'(i);
    return pick;
  endfunction

  function automatic logic [20:0] word_address(input cell_t cell_number, input logic [6:0] word);
    return {cell_number, word};
  endfunction

  // One's-complement fold of a wide sum to 16 bits
  function automatic logic [15:0] fold(input logic [23:0] sum);
    logic [16:0] once;
    once = 17'(sum[15:0]) + 17'(sum[23:16]);
    return once[15:0] + 16'(once[16]);
  endfunction

  // Token bucket, in 1/256 byte
  logic [24:0] bucket;
  logic [24:0] bucket_limit;
  logic        bucket_take;
  logic [10:0] bucket_take_bytes;

  assign bucket_limit = {hold_burst, 8'd0};
  assign tokens = bucket[24:8];

  // A take is applied a cycle after it is granted, as a negative gain, so each cycle has one add
  // and one compare. The bucket shows a take two cycles after the grant, so no admission is taken
  // in the cycle after a grant, or its check would miss the take.
  logic signed [26:0] bucket_gain;
  logic signed [26:0] bucket_next;

  assign bucket_next = 27'(bucket) + bucket_gain;

  always_ff @(posedge clk) begin
    bucket_gain <= bucket_take ? 27'(hold_rate) - 27'({bucket_take_bytes, 8'd0}) : 27'(hold_rate);
    if (reset) begin
      bucket <= 25'(65536) << 8;
      bucket_gain <= '0;
    end else begin
      if (bucket >= bucket_limit) bucket <= bucket_next > $signed({2'b00, bucket}) ? bucket : bucket_next[24:0];
      else bucket <= bucket_next > $signed({2'b00, bucket_limit}) ? bucket_limit : bucket_next[26] ? '0 : bucket_next[24:0];
    end
  end

  // Link RAM
  // The engine never reads and writes one entry in the same cycle, so no bypass is needed.
  (* no_rw_check *) cell_t link_memory [HOLD_CELLS];
  logic  link_read, link_write;
  cell_t link_read_address, link_write_address, link_write_data, link_data;

  always_ff @(posedge clk) begin
    if (link_write) link_memory[link_write_address] <= link_write_data;
    if (link_read) link_data <= link_memory[link_read_address];
  end

  // Free list
  cell_t       free_head, free_tail;
  logic [14:0] free_count;

  assign free_cells = free_count;

  // Write jobs, pushed at an append into its link's queue and taken by the link's writer in order
  typedef struct packed {
    logic [2:0][CELL_W-1:0] cell_list;
    logic [10:0]            length;
    logic [7:0]             payload_offset;
    logic [6:0]             tcp_offset;
  } write_job_t;

  localparam int JOB_DEPTH = 4;
  logic             job_push;
  write_job_t       job_in;
  logic [LINKS-1:0] job_full;
  logic [LINKS-1:0][7:0] jobs_pushed, jobs_settled;

  // Replay jobs, one a link, set by a replay operation and cleared when the frame is done
  typedef struct packed {
    logic [2:0][CELL_W-1:0] cell_list;
    logic [31:0]            offset;
    logic [7:0]             barrier;   // write jobs that must settle first
  } replay_job_t;

  logic [LINKS-1:0] replay_job_valid;
  replay_job_t [LINKS-1:0] replay_job;

  // Cells of the frame each link last replayed, for its pop
  logic [LINKS-1:0][2:0][CELL_W-1:0] popped_cell;
  logic [LINKS-1:0][1:0] popped_count;

  // Cells events: cells taken and freed are counted one a cycle from pending totals.
  logic [15:0] cells_taken_pending, cells_freed_pending;
  logic [1:0] cells_taken_now;
  logic [4:0] cells_freed_now;

  // Link engine
  typedef enum logic [4:0] {
    LINK_INIT,
    LINK_IDLE,
    LINK_DISPATCH,
    LINK_ADMIT,
    LINK_TAKE_READ,
    LINK_TAKE_WAIT,
    LINK_APPEND_READ,
    LINK_APPEND_WAIT,
    LINK_APPEND_LAST,
    LINK_APPEND_TAIL,
    LINK_FREE_READ,
    LINK_FREE_WAIT,
    LINK_REPLAY_READ,
    LINK_REPLAY_WAIT,
    LINK_POP_READ,
    LINK_POP_WAIT,
    LINK_POP_TAIL,
    LINK_JOIN
  } link_state_t;

  link_state_t link_state;
  link_t       op_link;
  /* verilator lint_off UNUSEDSIGNAL */
  chain_op_t   op;                  // held whole, its kind is decoded at dispatch
  /* verilator lint_on UNUSEDSIGNAL */
  hold_admit_t admission;
  logic [14:0] admission_link_cells;  // the link's cells in use and quota, taken with the admission
  logic [13:0] admission_quota;
  logic [1:0]  step;
  cell_t       walk;
  logic [2:0][CELL_W-1:0] walk_cells;
  cell_t       join_head, join_tail;
  logic [4:0]  join_count;
  logic        join_return;         // the cells come back from the link's use
  link_t       chain_turn, admit_turn;
  logic        chain_pick_valid, admit_pick_valid;
  link_t       chain_pick, admit_pick;
  logic        chain_choice_valid;
  logic [7:0]  replay_barrier_next;

  // An append waits for room in its link's write job queue, and a replay for its link's job slot,
  // without holding up the other links.
  logic [LINKS-1:0] chain_wanted;

  always_comb
    for (int l = 0; l < LINKS; l++)
      chain_wanted[l] = chain_valid[l] && !(chain_op[l].kind == CHAIN_APPEND && job_full[l]) &&
                        !(chain_op[l].kind == CHAIN_REPLAY && replay_job_valid[l]);

  assign chain_pick_valid = chain_wanted != '0;

  // The round-robin choice is registered, and the engine takes the chosen operation a cycle later
  // if it is still wanted.
  always_ff @(posedge clk) begin
    chain_pick <= round_robin_pick(chain_wanted, chain_turn);
    chain_choice_valid <= chain_pick_valid && !reset;
  end
  assign admit_pick_valid = admit_valid != '0;
  assign admit_pick = round_robin_pick(admit_valid, admit_turn);

  logic chain_take, admit_take;
  assign chain_take = link_state == LINK_IDLE && chain_choice_valid && chain_wanted[chain_pick] && !reset;
  assign admit_take = link_state == LINK_IDLE && !chain_pick_valid && admit_pick_valid && !bucket_take && !reset &&
                      !sram_in_reset;

  always_comb begin
    chain_ready = '0;
    admit_ready = '0;
    if (chain_take) chain_ready[chain_pick] = 1'b1;
    if (admit_take) admit_ready[admit_pick] = 1'b1;
  end

  assign replay_barrier_next = jobs_pushed[op_link];

  always_comb begin
    link_read = 1'b0;
    link_write = 1'b0;
    link_read_address = walk;
    link_write_address = walk;
    link_write_data = walk + 1'b1;
    unique case (link_state)
      LINK_INIT: link_write = 1'b1;
      LINK_TAKE_READ, LINK_REPLAY_READ, LINK_FREE_READ, LINK_APPEND_READ, LINK_POP_READ: link_read = 1'b1;
      LINK_APPEND_LAST: begin
        // The last taken cell names the head, or the first taken cell in a new chain.
        link_write = 1'b1;
        link_write_address = op.cell_list[op.cells - 2'd1];
        link_write_data = op.count == 5'd0 ? op.cell_list[0] : link_data;
      end
      LINK_APPEND_TAIL: begin
        link_write = 1'b1;
        link_write_address = op.tail;
        link_write_data = op.cell_list[0];
      end
      LINK_POP_TAIL: begin
        link_write = 1'b1;
        link_write_address = op.tail;
        link_write_data = link_data;
      end
      LINK_JOIN: begin
        link_write = free_count != 15'd0;
        link_write_address = free_tail;
        link_write_data = join_head;
      end
      default: ;
    endcase
  end

  always_ff @(posedge clk) begin
    grant_valid <= '0;
    bucket_take <= 1'b0;
    cells_taken_now <= 2'd0;
    cells_freed_now <= 5'd0;
    job_push <= 1'b0;
    if (reset) begin
      link_state <= LINK_INIT;
      walk <= '0;
      chain_turn <= '0;
      admit_turn <= '0;
      free_head <= '0;
      free_tail <= '0;
      free_count <= '0;
      link_cells <= '0;
    end else begin
      unique case (link_state)
        LINK_INIT: begin
          walk <= walk + 1'b1;
          if (walk == cell_t'(HOLD_CELLS - 1)) begin
            free_head <= '0;
            free_tail <= cell_t'(HOLD_CELLS - 1);
            free_count <= 15'(HOLD_CELLS);
            link_state <= LINK_IDLE;
          end
        end

        LINK_IDLE: begin
          if (chain_take) begin
            op <= chain_op[chain_pick];
            op_link <= chain_pick;
            chain_turn <= chain_pick + 1'b1;
            link_state <= LINK_DISPATCH;
          end else if (admit_take) begin
            admission <= admit[admit_pick];
            admission_link_cells <= link_cells[admit_pick];
            admission_quota <= cell_quota[admit_pick];
            op_link <= admit_pick;
            admit_turn <= admit_pick + 1'b1;
            link_state <= LINK_ADMIT;
          end
        end

        // The operation taken in the cycle before, decoded from its register
        LINK_DISPATCH: begin
          walk <= op.tail;
          unique case (op.kind)
            CHAIN_APPEND: link_state <= op.count == 5'd0 ? LINK_APPEND_LAST : LINK_APPEND_READ;
            CHAIN_RETURN: begin
              join_head <= op.cell_list[0];
              join_tail <= op.cell_list[op.cells - 2'd1];
              join_count <= 5'(op.cells);
              join_return <= 1'b1;
              link_state <= LINK_JOIN;
            end
            CHAIN_FREE: link_state <= LINK_FREE_READ;
            CHAIN_REPLAY: begin
              step <= 2'd0;
              link_state <= LINK_REPLAY_READ;
            end
            default: begin
              // Pop: the frame's cells are those the link replayed last.
              walk <= popped_cell[op_link][popped_count[op_link] - 2'd1];
              link_state <= op.count == 5'(popped_count[op_link]) ? LINK_JOIN : LINK_POP_READ;
              join_head <= popped_cell[op_link][0];
              join_tail <= popped_cell[op_link][popped_count[op_link] - 2'd1];
              join_count <= 5'(popped_count[op_link]);
              join_return <= 1'b1;
            end
          endcase
        end

        // Checks in the specification's order after the flow limit: rate, quota, free cells
        LINK_ADMIT: begin
          walk <= free_head;
          step <= 2'd0;
          if (tokens < 17'(admission.length)) begin
            grant_valid[op_link] <= 1'b1;
            grant.result <= HOLD_REFUSED_RATE;
            link_state <= LINK_IDLE;
          end else if (16'(admission_link_cells) + 16'(admission.cells) > 16'(admission_quota)) begin
            grant_valid[op_link] <= 1'b1;
            grant.result <= HOLD_REFUSED_QUOTA;
            link_state <= LINK_IDLE;
          end else if (free_count < 15'(admission.cells)) begin
            grant_valid[op_link] <= 1'b1;
            grant.result <= HOLD_REFUSED_CELLS;
            link_state <= LINK_IDLE;
          end else begin
            link_state <= LINK_TAKE_READ;
          end
        end

        LINK_TAKE_READ: begin
          walk_cells[step] <= walk;
          link_state <= LINK_TAKE_WAIT;
        end

        LINK_TAKE_WAIT: begin
          walk <= link_data;
          if (step + 2'd1 == admission.cells) begin
            free_head <= link_data;
            free_count <= free_count - 15'(admission.cells);
            link_cells[op_link] <= link_cells[op_link] + 15'(admission.cells);
            bucket_take <= 1'b1;
            bucket_take_bytes <= admission.length;
            cells_taken_now <= admission.cells;
            grant_valid[op_link] <= 1'b1;
            grant.result <= HOLD_ADMITTED;
            grant.cell_list <= walk_cells;
            link_state <= LINK_IDLE;
          end else begin
            step <= step + 2'd1;
            link_state <= LINK_TAKE_READ;
          end
        end

        LINK_APPEND_READ: link_state <= LINK_APPEND_WAIT;
        LINK_APPEND_WAIT: link_state <= LINK_APPEND_LAST;
        LINK_APPEND_LAST: begin
          job_push <= 1'b1;
          link_state <= op.count == 5'd0 ? LINK_IDLE : LINK_APPEND_TAIL;
        end
        LINK_APPEND_TAIL: link_state <= LINK_IDLE;

        LINK_FREE_READ: link_state <= LINK_FREE_WAIT;
        LINK_FREE_WAIT: begin
          join_head <= link_data;
          join_tail <= op.tail;
          join_count <= op.count;
          join_return <= 1'b1;
          link_state <= LINK_JOIN;
        end

        // Head and the two cells after it; cells beyond the frame are never used.
        LINK_REPLAY_READ: link_state <= LINK_REPLAY_WAIT;
        LINK_REPLAY_WAIT: begin
          walk_cells[step] <= link_data;
          walk <= link_data;
          if (step == 2'd2) begin
            link_state <= LINK_IDLE;
          end else begin
            step <= step + 2'd1;
            link_state <= LINK_REPLAY_READ;
          end
        end

        LINK_POP_READ: link_state <= LINK_POP_WAIT;
        LINK_POP_WAIT: link_state <= LINK_POP_TAIL;
        LINK_POP_TAIL: link_state <= LINK_JOIN;

        // The cells join the free list's tail, or become the free list when it is empty.
        default: begin
          if (free_count == 15'd0) free_head <= join_head;
          free_tail <= join_tail;
          free_count <= free_count + 15'(join_count);
          if (join_return) link_cells[op_link] <= link_cells[op_link] - 15'(join_count);
          cells_freed_now <= join_count;
          link_state <= LINK_IDLE;
        end
      endcase
    end
  end

  // A replay job is ready once the head and the cells after it are known.
  logic replay_job_set;
  assign replay_job_set = link_state == LINK_REPLAY_WAIT && step == 2'd2;

  always_comb begin
    job_in = '{cell_list: op.cell_list, length: op.length,
               payload_offset: op.payload_offset, tcp_offset: op.tcp_offset};
  end

  function automatic sram_request_t pair_write(input cell_t cell_number, input logic [6:0] word,
                                               input logic [35:0] low, input logic [35:0] high);
    return '{write: 1'b1, pair: 1'b1, address: word_address(cell_number, word), data: {36'd0, high, 36'd0, low}};
  endfunction

  // Writers, one a client port, so that held frames of all four ports stream in at once
  typedef enum logic [2:0] {
    WRITE_IDLE,
    WRITE_START,
    WRITE_STREAM,
    WRITE_LAST_PAIR,
    WRITE_FOLD,
    WRITE_FLUSH,
    WRITE_FENCE,
    WRITE_DISCARD
  } write_state_t;

  logic                        read_credit;
  logic                        retiring;
  logic [LINKS-1:0]            write_request_valid;
  sram_request_t [LINKS-1:0]   write_request;
  logic [LINKS-1:0]            write_request_taken;
  logic [LINKS-1:0]            lost_wanted, lost_granted;

  // Write job queues
  // The queues of all links share one LUT RAM, four jobs a link. An idle writer with a job asks for
  // its head, one writer is granted a cycle, the lowest link first, and it copies the head job into
  // registers in the cycle after the grant.
  write_job_t            job_memory [LINKS * JOB_DEPTH];
  logic [LINKS-1:0][1:0] job_write_pointer, job_read_pointer;
  logic [LINKS-1:0]      job_wanted, job_grant;
  link_t                 job_grant_link;
  write_job_t            job_head;

  always_ff @(posedge clk)
    if (job_push) job_memory[{op_link, job_write_pointer[op_link]}] <= job_in;

  always_ff @(posedge clk) begin
    job_grant <= '0;
    for (int l = LINKS - 1; l >= 0; l--)
      if (job_wanted[l]) begin
        job_grant <= LINKS'(1) << l;
        job_grant_link <= link_t'(l);
      end
    if (reset) job_grant <= '0;
  end

  assign job_head = job_memory[{job_grant_link, job_read_pointer[job_grant_link]}];

  for (genvar l = 0; l < LINKS; l++) begin : g_writer
    logic         job_push_here, job_pop;
    logic [2:0]   job_count;

    assign job_push_here = job_push && op_link == link_t'(l);

    // The queue counts as full one job early: an append's push lands after its take, so one more
    // append of the link can be taken before the count shows it. The flag is registered with the
    // count.
    logic [2:0] job_count_next;
    assign job_count_next = job_count + 3'(job_push_here) - 3'(job_pop);

    always_ff @(posedge clk) begin
      if (reset) begin
        job_write_pointer[l] <= '0;
        job_read_pointer[l] <= '0;
        job_count <= '0;
        job_full[l] <= 1'b0;
        jobs_pushed[l] <= '0;
      end else begin
        if (job_push_here) begin
          job_write_pointer[l] <= job_write_pointer[l] + 1'b1;
          jobs_pushed[l] <= jobs_pushed[l] + 1'b1;
        end
        if (job_pop) job_read_pointer[l] <= job_read_pointer[l] + 1'b1;
        job_count <= job_count_next;
        job_full[l] <= job_count_next >= 3'(JOB_DEPTH - 1);
      end
    end

    write_state_t write_state;
    write_job_t   job;
    logic [9:0]   lane_index;          // lane word of the frame
    logic [8:0]   frame_word;          // frame word of that lane word, 1 + lane_index / 2
    logic [8:0]   last_word;           // frame word of the last stored byte
    logic [15:0]  high_half;
    logic [31:0]  pair_low;            // even frame word of the pair being gathered
    logic [31:0]  pair_high;
    logic [3:0]   pair_spare_low, pair_spare_high;
    logic [8:0]   pair_word;
    logic         pair_pending;        // the pair is whole and waits for the request port
    logic         pair_moving;         // it goes to the request port in this cycle
    logic [5:0]   flush_word;
    logic [1:0]   flush_phase;
    logic [3:0]   chunk_count;
    logic [15:0]  chunk_sum_memory [16];
    logic [15:0]  chunk_written;
    logic [21:0]  chunk_accumulator;
    logic [3:0]   chunk_current;
    logic         chunk_open;
    logic         fold_valid;
    logic [3:0]   fold_chunk;
    logic [21:0]  fold_accumulator;
    logic [1:0]   fold_wait;
    logic         frame_lost;          // an sram reset met the frame
    logic         fence_dropped;       // an sram reset dropped the fence of the job before

    assign job_wanted[l] = write_state == WRITE_IDLE && job_count != 3'd0 && !job_pop && !job_grant[l];
    // A frame that the reset has cut writes nothing more, so its cells are never written after its
    // chain may have been freed.
    assign pair_moving = pair_pending && !write_request_valid[l] && !sram_in_reset &&
                         (write_state == WRITE_STREAM || write_state == WRITE_LAST_PAIR ||
                          write_state == WRITE_FLUSH || (write_state == WRITE_FENCE && !frame_lost));

    /* verilator lint_off UNUSEDSIGNAL */
    lane_t       stream_word;          // the frame's length, not its end flags, bounds it
    /* verilator lint_on UNUSEDSIGNAL */
    logic        stream_take;
    logic [10:0] stream_byte;          // frame byte of the lane word's first byte
    logic [15:0] stream_data;
    logic        stream_in_payload;
    logic [10:0] stream_payload_byte;
    logic        stream_word_complete; // the lane word ends a frame word
    logic [31:0] stream_full_word;
    logic        stream_in_pairs;      // the frame word is written as it streams
    logic        stream_makes_request;

    // The job in hand is a register copy of the queue's head, taken when it starts.
    assign stream_word = hold_word[l];
    assign stream_byte = {lane_index, 1'b0};
    assign stream_payload_byte = stream_byte - 11'(job.payload_offset);
    assign stream_in_payload = stream_byte >= 11'(job.payload_offset) && stream_byte < job.length;
    assign stream_word_complete = lane_index[0] || stream_word.eof;
    assign stream_full_word = lane_index[0] ? {high_half, stream_data} : {stream_data, 16'd0};
    assign stream_in_pairs = frame_word >= 9'(EARLY_WORDS) && frame_word <= last_word;
    assign stream_makes_request = stream_word_complete && stream_in_pairs && (frame_word[0] || frame_word == last_word);

    // Bytes past the stored length are written as zero.
    always_comb begin
      stream_data = stream_word.data;
      if (stream_byte >= job.length) stream_data = 16'd0;
      else if (stream_byte + 11'd1 >= job.length) stream_data[7:0] = 8'd0;
    end

    // The stream stops while a gathered pair still waits for the request port, at most a few
    // cycles a pair.
    assign hold_ready[l] = write_state == WRITE_DISCARD || (write_state == WRITE_STREAM && !pair_pending);
    assign stream_take = hold_ready[l] && hold_valid[l];

    // Frame words 0 to 49 in block RAM
    // The flush reads one word a cycle, so it takes two cycles a pair: the even word, then the
    // odd word, with the next even word read as the pair is handed on.
    (* ram_style = "block" *) logic [31:0] early_memory [64];
    logic        early_write, early_read, flush_last;
    logic [5:0]  early_read_address;
    logic [31:0] early_word;

    assign early_write = stream_take && write_state == WRITE_STREAM && frame_word < 9'(EARLY_WORDS) && stream_word_complete;
    assign flush_last = 9'(flush_word) + 9'd2 > last_word || flush_word == 6'(EARLY_WORDS - 2);
    assign early_read = write_state == WRITE_FLUSH && !sram_in_reset &&
                        (flush_phase == 2'd0 || (flush_phase == 2'd1 && (!pair_pending || pair_moving)) ||
                         (flush_phase == 2'd2 && !pair_pending && !flush_last));
    assign early_read_address = flush_word + 6'(flush_phase);

    always_ff @(posedge clk) begin
      if (early_write) early_memory[frame_word[5:0]] <= stream_full_word;
      if (early_read) early_word <= early_memory[early_read_address];
    end

    // Chunk sums in LUT RAM; the spare nibble of frame word w is bits [15 - 4((w - 1) mod 4) -: 4]
    // of chunk (w - 1) / 4's sum, or zero where no chunk sum is kept.
    logic [5:0]  spare_word, spare_position;
    logic [3:0]  spare_chunk;
    logic [15:0] spare_sum;
    logic [3:0]  spare_nibble;

    assign spare_word = flush_phase == 2'd1 ? flush_word : flush_word + 6'd1;
    assign spare_position = spare_word - 6'd1;
    assign spare_chunk = spare_position[5:2];
    assign spare_sum = chunk_sum_memory[spare_chunk];
    assign spare_nibble = spare_word == 6'd0 || spare_chunk >= chunk_count || !chunk_written[spare_chunk] ? 4'd0
                          : spare_sum[15 - 4 * spare_position[1:0] -: 4];

    always_ff @(posedge clk)
      if (fold_valid) chunk_sum_memory[fold_chunk] <= fold({2'd0, fold_accumulator});

    logic [31:0] header_word;
    assign header_word = {2'd0, job.tcp_offset, chunk_count, job.payload_offset, job.length};

    // A fence dropped by the reset is reported ahead of the frame that the writer holds.
    assign lost_wanted[l] = fence_dropped || (write_state == WRITE_FENCE && (frame_lost || sram_in_reset));

    always_ff @(posedge clk) begin
      job_pop <= 1'b0;
      if (write_request_taken[l]) write_request_valid[l] <= 1'b0;

      // Chunk sums: a chunk's fold is stored a cycle after its last word has passed
      fold_valid <= 1'b0;
      if (fold_valid) chunk_written[fold_chunk] <= 1'b1;

      if (reset) begin
        write_state <= WRITE_IDLE;
        write_request_valid[l] <= 1'b0;
        pair_pending <= 1'b0;
        fence_dropped <= 1'b0;
      end else begin
        unique case (write_state)
          WRITE_IDLE: begin
            lane_index <= '0;
            frame_word <= 9'd1;
            pair_pending <= 1'b0;
            pair_spare_low <= 4'd0;
            pair_spare_high <= 4'd0;
            chunk_open <= 1'b0;
            frame_lost <= 1'b0;
            chunk_written <= '0;
            if (job_grant[l]) begin
              job <= job_head;
              write_state <= WRITE_START;
            end
          end

          WRITE_START: begin
            last_word <= 9'd1 + 9'((job.length - 11'd1) >> 2);
            chunk_count <= 4'((11'(job.length - 11'(job.payload_offset)) + 11'd127) >> 7);
            write_state <= sram_in_reset ? WRITE_DISCARD : WRITE_STREAM;
            frame_lost <= sram_in_reset;
          end

          WRITE_STREAM, WRITE_DISCARD: begin
            if (sram_in_reset) begin
              frame_lost <= 1'b1;
              write_state <= WRITE_DISCARD;
            end
            if (stream_take) begin
              lane_index <= lane_index + 10'd1;
              if (lane_index[0]) frame_word <= frame_word + 9'd1;
              if (!lane_index[0]) high_half <= stream_data;

              // Payload chunk sums
              if (stream_in_payload) begin
                if (stream_payload_byte[6:0] == 7'd0) begin
                  if (chunk_open) begin
                    fold_valid <= 1'b1;
                    fold_chunk <= chunk_current;
                    fold_accumulator <= chunk_accumulator;
                  end
                  chunk_accumulator <= 22'(stream_data);
                  chunk_current <= 4'(stream_payload_byte >> 7);
                  chunk_open <= 1'b1;
                end else begin
                  chunk_accumulator <= chunk_accumulator + 22'(stream_data);
                end
              end

              // Frame words from 50 on are written in pairs as they complete, the last pair
              // with a zero odd word when the frame ends on an even word.
              if (stream_word_complete && stream_in_pairs) begin
                if (!frame_word[0]) begin
                  pair_low <= stream_full_word;
                  pair_word <= frame_word;
                end
                pair_high <= frame_word[0] ? stream_full_word : 32'd0;
                if (stream_makes_request) pair_pending <= 1'b1;
              end

              if (stream_word.eof) write_state <= write_state == WRITE_DISCARD || sram_in_reset ? WRITE_FENCE : WRITE_LAST_PAIR;
            end
          end

          WRITE_LAST_PAIR: begin
            if (sram_in_reset) begin
              frame_lost <= 1'b1;
              write_state <= WRITE_FENCE;
            end else if (!pair_pending) begin
              if (chunk_open) begin
                fold_valid <= 1'b1;
                fold_chunk <= chunk_current;
                fold_accumulator <= chunk_accumulator;
              end
              fold_wait <= 2'd0;
              flush_word <= 6'd0;
              flush_phase <= 2'd0;
              write_state <= WRITE_FOLD;
            end
          end

          WRITE_FOLD: begin
            fold_wait <= fold_wait + 2'd1;
            if (sram_in_reset) begin
              frame_lost <= 1'b1;
              write_state <= WRITE_FENCE;
            end else if (fold_wait == 2'd2) begin
              write_state <= WRITE_FLUSH;
            end
          end

          // Words 0 to 49 in pairs, with the chunk sums in their spare bits
          WRITE_FLUSH: begin
            if (sram_in_reset) begin
              frame_lost <= 1'b1;
              write_state <= WRITE_FENCE;
            end else begin
              unique case (flush_phase)
                2'd0: flush_phase <= 2'd1;
                2'd1: begin
                  if (!pair_pending || pair_moving) begin
                    pair_low <= flush_word == 6'd0 ? header_word : early_word;
                    pair_spare_low <= spare_nibble;
                    pair_word <= 9'(flush_word);
                    flush_phase <= 2'd2;
                  end
                end
                default: begin
                  if (!pair_pending) begin
                    pair_pending <= 1'b1;
                    pair_high <= early_word;
                    pair_spare_high <= spare_nibble;
                    flush_word <= flush_word + 6'd2;
                    flush_phase <= 2'd1;
                    if (flush_last) write_state <= WRITE_FENCE;
                  end
                end
              endcase
            end
          end

          // A read of word 0 behind the writes confirms the frame, and a lost frame is reported.
          default: begin
            if (frame_lost || sram_in_reset) begin
              if (lost_granted[l] && !fence_dropped) begin
                job_pop <= 1'b1;
                write_state <= WRITE_IDLE;
              end
            end else if (!pair_pending && !write_request_valid[l] && read_credit) begin
              write_request_valid[l] <= 1'b1;
              write_request[l] <= '{write: 1'b0, pair: 1'b0, address: word_address(job.cell_list[0], 7'd0),
                                    data: write_request[l].data};
              job_pop <= 1'b1;
              write_state <= WRITE_IDLE;
            end
          end
        endcase

        // A gathered pair goes to the request port when it is free.
        if (pair_moving) begin
          write_request_valid[l] <= 1'b1;
          write_request[l] <= pair_write(job.cell_list[pair_word[8:7]], pair_word[6:0], {pair_spare_low, pair_low},
                                         {pair_spare_high, pair_high});
          pair_pending <= 1'b0;
        end

        // A request that the reset finds still waiting is dropped, because the controller would
        // take it after the reset. A dropped write loses the frame in hand, and a dropped fence
        // the job before it.
        if (lost_granted[l] && fence_dropped) fence_dropped <= 1'b0;
        if (sram_in_reset) begin
          write_request_valid[l] <= 1'b0;
          if (write_request_valid[l] && write_request[l].write) frame_lost <= 1'b1;
          if (write_request_valid[l] && !write_request[l].write) fence_dropped <= 1'b1;
        end
      end
    end
  end

  // One lost frame a cycle is taken from the writers, the lowest link first, once every read
  // issued ahead of it has been retired, so that a link's jobs settle in order.
  always_comb begin
    lost_granted = '0;
    for (int l = LINKS - 1; l >= 0; l--)
      if (lost_wanted[l] && !retiring) lost_granted = LINKS'(1) << l;
  end

  // Read tags, in request order, and the responses they match
  typedef enum logic [1:0] {TAG_FENCE, TAG_REPLAY} tag_kind_t;

  typedef struct packed {
    tag_kind_t   kind;
    link_t       link;
  } tag_t;

  localparam int TAG_DEPTH = 1 << TAG_DEPTH_LOG2;
  tag_t tag_memory [TAG_DEPTH];
  logic [TAG_DEPTH_LOG2-1:0] tag_write_pointer, tag_read_pointer;
  logic [TAG_DEPTH_LOG2:0] tag_count;
  logic tag_push, tag_pop;
  tag_t tag_in, tag_head;

  logic [67:0] answer_memory [TAG_DEPTH];   // a pair's first word, and the data of its second
  logic [TAG_DEPTH_LOG2-1:0] answer_write_pointer;
  logic [TAG_DEPTH_LOG2:0] answer_count;
  logic answer_valid;
  logic [67:0] answer_data;

  // The read credit is registered from the count a cycle before, one read short, because the
  // count grows by at most one a cycle.
  assign tag_head = tag_memory[tag_read_pointer];
  assign answer_valid = answer_count != '0;
  assign answer_data = answer_memory[tag_read_pointer];

  // Retirement after an sram reset: every tag without its answer is an error, one a cycle.
  assign retiring = sram_in_reset && tag_count != '0;

  always_ff @(posedge clk) begin
    if (tag_push) tag_memory[tag_write_pointer] <= tag_in;
    if (response_valid) answer_memory[answer_write_pointer] <= {response.data[72 +: 32], response.data[0 +: 36]};
    if (reset) begin
      tag_write_pointer <= '0;
      tag_read_pointer <= '0;
      tag_count <= '0;
      read_credit <= 1'b1;
      answer_write_pointer <= '0;
      answer_count <= '0;
    end else begin
      if (tag_push) tag_write_pointer <= tag_write_pointer + 1'b1;
      if (tag_pop) tag_read_pointer <= tag_read_pointer + 1'b1;
      tag_count <= tag_count + (TAG_DEPTH_LOG2 + 1)'(tag_push) - (TAG_DEPTH_LOG2 + 1)'(tag_pop);
      read_credit <= tag_count < (TAG_DEPTH_LOG2 + 1)'(READS_MAX - 1);
      if (sram_in_reset) begin
        answer_write_pointer <= tag_read_pointer + TAG_DEPTH_LOG2'(tag_pop);
        answer_count <= '0;
      end else begin
        if (response_valid) answer_write_pointer <= answer_write_pointer + 1'b1;
        answer_count <= answer_count + (TAG_DEPTH_LOG2 + 1)'(response_valid) - (TAG_DEPTH_LOG2 + 1)'(tag_pop);
      end
    end
  end

  // Replay engine
  typedef enum logic [3:0] {
    REPLAY_IDLE,
    REPLAY_HEAD,
    REPLAY_HEAD_WAIT,
    REPLAY_FIELDS,
    REPLAY_NEEDED,
    REPLAY_HEADER,
    REPLAY_SUM,
    REPLAY_SUM_LAST,
    REPLAY_CHUNK,
    REPLAY_CALCULATE,
    REPLAY_COPY,
    REPLAY_DONE
  } replay_state_t;

  replay_state_t replay_state;
  link_t         replay_link;
  /* verilator lint_off UNUSEDSIGNAL */
  replay_job_t   replay;           // index and barrier are used before the job is taken
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0]    replay_cells;
  logic          replay_error;
  logic          frame_built;      // every word and chunk field of the frame is in its link buffer
  link_t         replay_turn;
  logic          replay_pick_valid;
  link_t         replay_pick;

  // Frame fields from the header word and the header
  logic [10:0]  frame_length;
  logic [7:0]   frame_payload_offset;
  logic [6:0]   frame_tcp_offset;
  logic [3:0]   frame_chunks;
  logic [8:0]   frame_last_word;
  logic [5:0]   header_issue;         // next frame word to read
  logic [5:0]   header_received;      // frame words received so far, from word 1
  logic [15:0]  replay_sum;           // sum of the chunk in hand
  logic [6:0]   sum_index;            // lane word of the header in the sum pass
  logic [15:0]  header_lane;
  logic [6:0]   ip_lane;              // lane word where the IP header starts
  logic         frame_ipv6;
  logic [7:0]   length_base;          // frame bytes ahead of those the IP length field counts
  logic [15:0]  ip_lane_one, ip_lane_five;   // IPv6 header lanes sent where IPv4 fields are changed
  logic [23:0]  ip_base, tcp_base;
  logic [15:0]  ip_identification;
  logic [31:0]  tcp_sequence, tcp_acknowledgment;
  logic [15:0]  tcp_control;          // data offset and flags word
  logic [3:0]   chunk;
  logic [7:0]   chunk_length;
  logic         chunk_last;
  logic [7:0]   segment_last_lane;    // lane word of the segment's last payload bytes
  logic [15:0]  ip_length_field, ip_id_field, ip_checksum_field;
  logic [31:0]  sequence_field, acknowledgment_field;
  logic [15:0]  control_field, tcp_checksum_field;
  logic [2:0]   calculate_step;
  logic [23:0]  calculate_sum_ip, calculate_sum_tcp;
  logic [19:0]  partial_header, partial_fields, partial_length;
  logic [8:0]   copy_issue;           // even frame word of the next pair to read
  logic [8:0]   copy_received;        // even frame word of the next pair answered
  logic         copy_half;            // the answer's first word is written, its second is next
  logic         replay_end;           // the engine leaves the frame in this cycle

  // Senders, one a link
  typedef enum logic [2:0] {SEND_IDLE, SEND_CHUNK, SEND_LENGTH, SEND_WAIT, SEND_STREAM} send_state_t;
  logic [LINKS-1:0]        send_idle;
  logic [LINKS-1:0]        send_start;     // the frame in hand goes to its link's sender
  logic [LINKS-1:0]        send_abort;     // its copy failed, and the sender stops after its segment
  logic [LINKS-1:0]        copy_pending;   // the link's frame is still being copied
  logic [8:0]              copy_written;   // frame words below it are in the buffer being copied
  logic [LINKS-1:0]        send_finish;    // a sender has read the last lane of its frame
  logic [LINKS-1:0]        send_pending;   // the link's frame is done and not yet reported

  // A job may start once the writes ahead of it have settled and its link's sender is idle; both
  // tests are registered.
  logic [LINKS-1:0] replay_eligible;

  always_ff @(posedge clk) begin
    for (int l = 0; l < LINKS; l++) begin
      replay_eligible[l] <= replay_job_valid[l] && !replay_job_set && !(replay_state == REPLAY_IDLE && replay_pick_valid) &&
                            send_idle[l] && !send_start[l] &&
                            8'(jobs_settled[l] - replay_job[l].barrier) < 8'd128;
    end
    if (reset) replay_eligible <= '0;
  end

  assign replay_pick_valid = replay_eligible != '0;
  assign replay_pick = round_robin_pick(replay_eligible, replay_turn);

  always_ff @(posedge clk) begin
    if (reset) begin
      replay_job_valid <= '0;
    end else begin
      if (replay_job_set) begin
        replay_job_valid[op_link] <= 1'b1;
        replay_job[op_link] <= '{cell_list: {link_data, walk_cells[1:0]}, offset: op.offset,
                                 barrier: replay_barrier_next};
      end
      if (replay_state == REPLAY_IDLE && replay_pick_valid && !sram_in_reset)
        replay_job_valid[replay_pick] <= 1'b0;
    end
  end

  // Link buffer writes: header words, chunk fields and copied words, registered once for all four
  // buffers
  logic        buffer_write;
  link_t       buffer_write_link;
  logic [8:0]  buffer_write_address;
  logic [31:0] buffer_write_data;

  // Replay reads: header words, then the frame's word pairs from the end of the header on
  logic        replay_request_valid;
  sram_request_t replay_request;
  logic        replay_request_taken;
  logic        answer_for_replay;
  logic        copy_reading;

  assign answer_for_replay = answer_valid && tag_head.kind == TAG_REPLAY && !sram_in_reset;
  assign replay_end = replay_state == REPLAY_DONE && !answer_for_replay && !replay_request_valid;
  assign copy_reading = replay_state == REPLAY_SUM || replay_state == REPLAY_SUM_LAST || replay_state == REPLAY_CHUNK ||
                        replay_state == REPLAY_CALCULATE || replay_state == REPLAY_COPY;

  // Header lane i is in frame word 1 + i / 2, high half first, and is read from the header words'
  // block RAM a cycle before it is classified.
  (* ram_style = "block" *) logic [31:0] header_memory [64];
  logic [31:0] header_memory_word;
  logic        header_word_valid, header_lane_valid;
  logic [6:0]  header_word_index;

  always_ff @(posedge clk) begin
    if (replay_state == REPLAY_HEADER && answer_for_replay) header_memory[header_received] <= answer_data[31:0];
    if (replay_state == REPLAY_SUM) header_memory_word <= header_memory[6'(sum_index[6:1]) + 6'd1];
  end

  always_ff @(posedge clk) begin
    header_word_valid <= replay_state == REPLAY_SUM && !reset;
    header_word_index <= sum_index;
    header_lane_valid <= header_word_valid && !reset;
    header_lane <= header_word_index[0] ? header_memory_word[15:0] : header_memory_word[31:16];
  end

  logic [6:0] tcp_lane;
  assign tcp_lane = 7'(frame_tcp_offset[6:1]);

  // IP length field of the chunk's segment, the IPv4 total length or the IPv6 payload length
  logic [15:0] ip_length;

  always_ff @(posedge clk) length_base <= 8'({ip_lane, 1'b0}) + (frame_ipv6 ? 8'd40 : 8'd0);
  assign ip_length = 16'(frame_payload_offset) - 16'(length_base) + 16'(chunk_length);

  // Classes of the lane in the sum pass, formed from its index a cycle ahead: its place in the IP
  // header for either start of the header (7 untagged, 9 tagged) and its place in the TCP header
  typedef struct packed {
    logic ethertype;
    logic lane_one;
    logic lane_five;
    logic identification;
    logic ip_sum;                     // summed into the IPv4 header checksum
    logic pseudo;                     // an address word of the IPv4 pseudo-header
    logic pseudo_ipv6;                // an address word of the IPv6 pseudo-header
  } ip_class_t;

  function automatic ip_class_t ip_class_of(input logic [6:0] index, input logic [6:0] ip_start,
                                            input logic [6:0] tcp_start);
    logic [6:0] relative;
    logic       in_header;
    relative = index - ip_start;
    in_header = index >= ip_start && index < tcp_start;
    return '{ethertype: index + 7'd1 == ip_start,
             lane_one: IPV6_ENABLE && in_header && relative == 7'd1,
             lane_five: IPV6_ENABLE && in_header && relative == 7'd5,
             identification: in_header && relative == 7'd2,
             ip_sum: in_header && relative != 7'd1 && relative != 7'd2 && relative != 7'd5,
             pseudo: in_header && relative >= 7'd6 && relative <= 7'd9,
             pseudo_ipv6: IPV6_ENABLE && in_header && relative >= 7'd4 && relative <= 7'd19};
  endfunction

  ip_class_t  lane_class_untagged, lane_class_tagged;
  logic       lane_at_tag, lane_in_tcp;
  logic [6:0] lane_tcp_relative;

  always_ff @(posedge clk) begin
    lane_class_untagged <= ip_class_of(header_word_index, 7'd7, tcp_lane);
    lane_class_tagged <= ip_class_of(header_word_index, 7'd9, tcp_lane);
    lane_at_tag <= header_word_index == 7'd6;
    lane_in_tcp <= header_word_index >= tcp_lane;
    lane_tcp_relative <= header_word_index - tcp_lane;
  end

  logic [5:0] header_needed;
  logic frame_fields_ok;

  // Last frame word to read for the header and the chunk sums, at least word 1
  logic [5:0] header_words;

  function automatic logic [5:0] needed_of(input logic [5:0] header_end, input logic [3:0] chunks);
    logic [5:0] for_header, for_sums;
    for_header = header_end;
    for_sums = {chunks, 2'b00};
    if (for_sums > for_header) for_header = for_sums;
    return for_header > 6'd49 ? 6'd49 : for_header;
  endfunction

  always_ff @(posedge clk) begin
    frame_fields_ok <= frame_length <= 11'(HOLD_FRAME_MAX) && frame_payload_offset[0] == 1'b0 &&
                         frame_tcp_offset[0] == 1'b0 && 8'(frame_tcp_offset) + 8'd20 <= frame_payload_offset &&
                         11'(frame_payload_offset) < frame_length && frame_chunks != 4'd0 && frame_chunks <= 4'd12 &&
                         8'(frame_tcp_offset) >= 8'd34;
  end

  // Chunk fields, two to a word of the link buffer: the IPv4 total length and identification, the
  // IPv4 header checksum and sequence number, acknowledgment number and control word, and the TCP
  // checksum with the segment's last lane word, whether that lane holds one byte, and whether the
  // chunk is the frame's last. The sender takes the three IPv4 fields at IP header lanes 1, 2 and 5
  // whatever the frame, so an IPv6 frame's fields carry its own lanes 1 and 5 and, at lane 2, its
  // payload length.
  logic [31:0] field_word;

  always_comb begin
    unique case (calculate_step)
      3'd1: field_word = {ip_length_field, ip_id_field};
      3'd2: field_word = {sequence_field[15:0], acknowledgment_field[31:16]};
      3'd3: field_word = {ip_checksum_field, sequence_field[31:16]};
      3'd4: field_word = {acknowledgment_field[15:0], control_field};
      default: field_word = {tcp_checksum_field, 6'd0, chunk_last, chunk_length[0], segment_last_lane};
    endcase
  end

  logic [2:0] field_pair;
  assign field_pair = calculate_step == 3'd1 ? 3'd0 : calculate_step == 3'd2 ? 3'd2 : calculate_step == 3'd3 ? 3'd1 :
                      calculate_step == 3'd4 ? 3'd3 : 3'd4;

  always_ff @(posedge clk) begin
    buffer_write <= 1'b0;
    send_start <= '0;
    send_abort <= '0;
    copy_written <= copy_received;
    if (replay_request_taken) replay_request_valid <= 1'b0;
    if (reset) begin
      replay_state <= REPLAY_IDLE;
      replay_turn <= '0;
      replay_request_valid <= 1'b0;
    end else begin
      unique case (replay_state)
        REPLAY_IDLE: begin
          replay_error <= 1'b0;
          frame_built <= 1'b0;
          if (replay_pick_valid && !sram_in_reset) begin
            replay_link <= replay_pick;
            replay <= replay_job[replay_pick];
            replay_turn <= replay_pick + 1'b1;
            replay_state <= REPLAY_HEAD;
            replay_cells <= 2'd0;
          end
        end

        REPLAY_HEAD: begin
          if (!replay_request_valid && read_credit) begin
            replay_request_valid <= 1'b1;
            replay_request <= '{write: 1'b0, pair: 1'b0, address: word_address(replay.cell_list[0], 7'd0), data: '0};
            replay_state <= REPLAY_HEAD_WAIT;
          end
        end

        REPLAY_HEAD_WAIT: begin
          if (answer_for_replay) begin
            frame_length <= answer_data[10:0];
            frame_payload_offset <= answer_data[18:11];
            frame_chunks <= answer_data[22:19];
            frame_tcp_offset <= answer_data[29:23];
            header_issue <= 6'd1;
            header_received <= 6'd1;
            replay_state <= REPLAY_FIELDS;
          end
        end

        REPLAY_FIELDS: begin
          replay_cells <= hold_cells_of(frame_length);
          header_words <= 6'd1 + 6'((frame_payload_offset - 8'd1) >> 2);
          frame_last_word <= 9'd1 + 9'((frame_length - 11'd1) >> 2);
          replay_state <= REPLAY_NEEDED;
        end

        REPLAY_NEEDED: begin
          header_needed <= needed_of(header_words, frame_chunks);
          replay_state <= REPLAY_HEADER;
        end

        // Header words and sums, words 1 to the larger of the header's end and 4 × chunks, also
        // written to the link buffer
        REPLAY_HEADER: begin
          if (!replay_request_valid && read_credit && header_issue <= header_needed) begin
            replay_request_valid <= 1'b1;
            replay_request <= '{write: 1'b0, pair: 1'b0, address: word_address(replay.cell_list[0], {1'b0, header_issue}),
                                data: '0};
            header_issue <= header_issue + 6'd1;
          end
          if (answer_for_replay) begin
            header_received <= header_received + 6'd1;
            buffer_write <= 1'b1;
            buffer_write_link <= replay_link;
            buffer_write_address <= 9'(header_received);
            buffer_write_data <= answer_data[31:0];
          end
          // A header word that makes no sense is never replayed; the frame's cells are popped.
          if (header_received > header_needed && !answer_for_replay) begin
            sum_index <= '0;
            ip_base <= '0;
            tcp_base <= 24'd6;
            ip_lane <= 7'd7;
            copy_issue <= 9'({header_needed + 6'd1} & 6'h3E);
            copy_received <= 9'({header_needed + 6'd1} & 6'h3E);
            copy_half <= 1'b0;
            replay_error <= !frame_fields_ok;
            replay_state <= frame_fields_ok ? REPLAY_SUM : REPLAY_DONE;
          end
        end

        // One pass over the header lane words: base sums and the fields each segment changes. The
        // lanes are classified a cycle after their read, below.
        REPLAY_SUM: begin
          sum_index <= sum_index + 7'd1;
          if (sum_index == 7'(frame_payload_offset[7:1] - 7'd1)) replay_state <= REPLAY_SUM_LAST;
        end

        // The last lanes are classified while the sum pass ends.
        REPLAY_SUM_LAST: begin
          if (!header_word_valid && !header_lane_valid) begin
            chunk <= 4'd0;
            replay_state <= REPLAY_CHUNK;
          end
        end

        REPLAY_CHUNK: begin
          automatic logic [10:0] remaining = frame_length - 11'(frame_payload_offset) - {chunk, 7'd0};
          chunk_length <= remaining > 11'd128 ? 8'd128 : 8'(remaining);
          chunk_last <= chunk + 4'd1 == frame_chunks;
          calculate_step <= 3'd0;
          replay_state <= REPLAY_CALCULATE;
        end

        // Fields of segment k, both checksums over four cycles, and the five field words written
        // as their fields are ready
        REPLAY_CALCULATE: begin
          calculate_step <= calculate_step + 3'd1;
          if (calculate_step != 3'd0) begin
            buffer_write <= 1'b1;
            buffer_write_link <= replay_link;
            buffer_write_address <= {2'b11, chunk, field_pair};
            buffer_write_data <= field_word;
          end
          unique case (calculate_step)
            3'd0: begin
              ip_length_field <= frame_ipv6 ? ip_lane_one : ip_length;
              ip_id_field <= frame_ipv6 ? ip_length : ip_identification + 16'(chunk);
              sequence_field <= tcp_sequence + {21'd0, chunk, 7'd0};
              acknowledgment_field <= tcp_control[4] ? tcp_acknowledgment + replay.offset : tcp_acknowledgment;
              control_field <= chunk_last ? tcp_control : tcp_control & ~16'(TCP_PSH);
              segment_last_lane <= 8'(frame_payload_offset[7:1]) + 8'((9'(chunk_length) + 9'd1) >> 1) - 8'd1;
            end
            3'd1: begin
              calculate_sum_ip <= ip_base + 24'(ip_length_field) + 24'(ip_id_field);
              partial_header <= 20'(sequence_field[31:16]) + 20'(sequence_field[15:0]) + 20'(control_field);
              partial_fields <= 20'(acknowledgment_field[31:16]) + 20'(acknowledgment_field[15:0]);
              partial_length <= 20'(16'(frame_payload_offset) - 16'(frame_tcp_offset)) + 20'(chunk_length) +
                                20'(replay_sum);
            end
            3'd2: begin
              ip_checksum_field <= frame_ipv6 ? ip_lane_five : ~fold(calculate_sum_ip);
              calculate_sum_tcp <= tcp_base + 24'(partial_header) + 24'(partial_fields) + 24'(partial_length);
            end
            3'd3: tcp_checksum_field <= ~fold(calculate_sum_tcp);
            3'd4: ;
            default: begin
              if (chunk_last) begin
                send_start[replay_link] <= 1'b1;
                replay_state <= REPLAY_COPY;
              end else begin
                chunk <= chunk + 4'd1;
                replay_state <= REPLAY_CHUNK;
              end
            end
          endcase
        end

        // The rest of the frame, a word pair an answer, a word written a cycle. The header words
        // are not written again, since the sender may already read them.
        REPLAY_COPY: begin
          if (copy_received > frame_last_word) begin
            frame_built <= 1'b1;
            replay_state <= REPLAY_DONE;
          end else if (answer_for_replay) begin
            buffer_write <= copy_received + 9'(copy_half) > 9'(header_needed);
            buffer_write_link <= replay_link;
            buffer_write_address <= copy_received + 9'(copy_half);
            buffer_write_data <= copy_half ? answer_data[67:36] : answer_data[31:0];
            copy_half <= !copy_half;
            if (copy_half) copy_received <= copy_received + 9'd2;
          end
        end

        default: begin
          // Done: the frame is reported by its sender, or at once with no cell when it must be
          // replayed again or is lost.
          if (replay_end) begin
            popped_cell[replay_link] <= replay.cell_list;
            popped_count[replay_link] <= replay_error || !frame_built ? 2'd0 : replay_cells;
            send_abort[replay_link] <= !frame_built;
            replay_state <= REPLAY_IDLE;
          end
        end
      endcase

      // Pairs of the frame are read ahead while the chunk fields are formed.
      if (copy_reading && !replay_request_valid && read_credit && copy_issue <= frame_last_word) begin
        replay_request_valid <= 1'b1;
        replay_request <= '{write: 1'b0, pair: 1'b1, address: word_address(replay.cell_list[copy_issue[8:7]], copy_issue[6:0]),
                            data: '0};
        copy_issue <= copy_issue + 9'd2;
      end

      // Header lanes read a cycle ago, classified
      if (header_lane_valid) begin
        automatic ip_class_t ip_class = ip_lane == 7'd9 ? lane_class_tagged : lane_class_untagged;
        if (lane_at_tag && header_lane == 16'h8100) ip_lane <= 7'd9;
        if (ip_class.ethertype) frame_ipv6 <= IPV6_ENABLE && header_lane == 16'h86DD;
        if (ip_class.lane_one) ip_lane_one <= header_lane;
        if (ip_class.lane_five) ip_lane_five <= header_lane;
        if (ip_class.identification) ip_identification <= header_lane;
        if (ip_class.ip_sum) ip_base <= ip_base + 24'(header_lane);
        if (frame_ipv6 ? ip_class.pseudo_ipv6 : ip_class.pseudo) tcp_base <= tcp_base + 24'(header_lane);
        if (lane_in_tcp) begin
          unique case (lane_tcp_relative)
            7'd2: tcp_sequence[31:16] <= header_lane;
            7'd3: tcp_sequence[15:0] <= header_lane;
            7'd4: tcp_acknowledgment[31:16] <= header_lane;
            7'd5: tcp_acknowledgment[15:0] <= header_lane;
            7'd6: tcp_control <= header_lane;
            7'd8: ;
            default: tcp_base <= tcp_base + 24'(header_lane);
          endcase
        end
      end

      // An sram reset ends the frame; it is replayed again from its head.
      if (sram_in_reset && replay_state != REPLAY_IDLE && replay_state != REPLAY_DONE) begin
        replay_error <= 1'b1;
        replay_request_valid <= 1'b0;
        replay_state <= REPLAY_DONE;
      end
    end
  end

  // Chunk sums from the spare nibbles of header words 1 to 48, one LUT RAM a nibble. Every nibble of
  // the frame's chunks is written before the sum pass, so nothing is cleared between frames.
  logic       replay_sum_write;
  logic [5:0] replay_sum_position;

  assign replay_sum_write = replay_state == REPLAY_HEADER && answer_for_replay && header_received <= 6'd48 &&
                            header_received != 6'd0;
  assign replay_sum_position = header_received - 6'd1;

  for (genvar n = 0; n < 4; n++) begin : g_replay_sum
    logic [3:0] nibble_memory [16];

    always_ff @(posedge clk)
      if (replay_sum_write && replay_sum_position[1:0] == 2'(n))
        nibble_memory[replay_sum_position[5:2]] <= answer_data[35:32];

    assign replay_sum[15 - 4 * n -: 4] = nibble_memory[chunk];
  end

  // Senders
  // Each link's frame is copied whole into the link's own block RAM, frame word w at address w,
  // and chunk k's changed fields at 384 + 8k to 388 + 8k. The link's sender then builds the
  // segments one after another, a lane word a cycle, reading one word of the buffer for every
  // lane, the frame's own or a changed field, so the four server ports replay side by side.
  for (genvar l = 0; l < LINKS; l++) begin : g_sender
    // The engine writes each word of a link's buffer before the link's sender may read it, and
    // not again while the sender may read it, so no read of a word being written is used.
    (* ram_style = "block", no_rw_check *) logic [31:0] buffer_memory [512];
    logic [8:0]  read_address;
    logic [31:0] read_word;

    always_ff @(posedge clk) begin
      if (buffer_write && buffer_write_link == link_t'(l)) buffer_memory[buffer_write_address] <= buffer_write_data;
      read_word <= buffer_memory[read_address];
    end

    // Frame geometry, taken when the frame is handed over, and the segment's end, read with its
    // fields
    logic [6:0]  header_lanes;
    logic [3:0]  send_chunk;
    logic        frame_tagged;
    logic [5:0]  send_tcp_lane;
    logic [7:0]  lane, last_lane;
    logic        last_odd, last_chunk;
    logic [8:0]  chunk_end_word;      // frame word of the segment's last lane
    logic        send_failed;
    send_state_t send_state;

    assign send_idle[l] = send_state == SEND_IDLE;
    assign copy_pending[l] = replay_link == link_t'(l) &&
                             (replay_state == REPLAY_COPY || (replay_state == REPLAY_DONE && !frame_built));

    // Lane words in flight from the buffer, and the link's output queue
    logic        read_valid, read_low, read_first, read_last, read_odd;
    logic [2:0]  queue_level;
    logic        lane_read;
    lane_t       queue_in, queue_out;
    logic        queue_valid, queue_pop;

    assign lane_read = send_state == SEND_STREAM && 4'(queue_level) + 4'(read_valid) < 4'd4;

    // The lane's place: one of the nine changed fields, or the frame's own lane word i of the
    // header or 64 × k + i of the payload
    logic [7:0]  tcp_relative;
    logic [3:0]  field;
    logic        field_hit;
    logic [8:0]  frame_word;

    assign tcp_relative = lane - 8'(send_tcp_lane);
    assign frame_word = 9'(lane[7:1]) + (lane >= 8'(header_lanes) ? {send_chunk, 5'd1} : 9'd1);

    always_comb begin
      field_hit = 1'b1;
      field = 4'd0;
      if (lane == (frame_tagged ? 8'd10 : 8'd8)) field = 4'd0;
      else if (lane == (frame_tagged ? 8'd11 : 8'd9)) field = 4'd1;
      else if (lane == (frame_tagged ? 8'd14 : 8'd12)) field = 4'd2;
      else if (tcp_relative >= 8'd2 && tcp_relative <= 8'd6) field = 4'(tcp_relative + 8'd1);
      else if (tcp_relative == 8'd8) field = 4'd8;
      else field_hit = 1'b0;
    end

    assign read_address = send_state == SEND_CHUNK ? {2'b11, send_chunk, 3'd4} :
                          field_hit ? {2'b11, send_chunk, field[3:1]} : frame_word;

    always_ff @(posedge clk) begin
      send_finish[l] <= 1'b0;
      read_valid <= lane_read;
      read_low <= field_hit ? field[0] : lane[0];
      read_first <= lane == 8'd0;
      read_last <= lane == last_lane;
      read_odd <= lane == last_lane && last_odd;
      if (reset) begin
        send_state <= SEND_IDLE;
        read_valid <= 1'b0;
      end else begin
        unique case (send_state)
          SEND_IDLE: begin
            send_failed <= 1'b0;
            if (send_start[l]) begin
              header_lanes <= frame_payload_offset[7:1];
              frame_tagged <= ip_lane == 7'd9;
              send_tcp_lane <= frame_tcp_offset[6:1];
              send_chunk <= 4'd0;
              send_state <= SEND_CHUNK;
            end
          end

          SEND_CHUNK: send_state <= send_abort[l] ? SEND_IDLE : SEND_LENGTH;

          SEND_LENGTH: begin
            last_lane <= read_word[7:0];
            last_odd <= read_word[8];
            last_chunk <= read_word[9];
            chunk_end_word <= 9'(read_word[7:1]) + {send_chunk, 5'd1};
            lane <= '0;
            send_state <= send_abort[l] ? SEND_IDLE : SEND_WAIT;
          end

          // A segment starts once the copy has written its last word.
          SEND_WAIT: begin
            if (send_abort[l]) send_state <= SEND_IDLE;
            else if (!copy_pending[l] || copy_written > chunk_end_word) send_state <= SEND_STREAM;
          end

          default: begin
            if (send_abort[l]) send_failed <= 1'b1;
            if (lane_read) begin
              lane <= lane + 8'd1;
              if (lane == last_lane) begin
                send_chunk <= send_chunk + 4'd1;
                send_state <= last_chunk || send_failed || send_abort[l] ? SEND_IDLE : SEND_CHUNK;
                send_finish[l] <= last_chunk && !send_failed && !send_abort[l];
              end
            end
          end
        endcase
      end
    end

`ifndef SYNTHESIS
    // A word of the frame is read only once the copy has written it.
    always_ff @(posedge clk)
      if (!reset && lane_read && copy_pending[l] && !field_hit && read_address > 9'(header_needed) &&
          read_address >= copy_written)
        $error("hold_manager: link %0d reads frame word %0d before its copy", l, read_address);
`endif

    assign queue_in = '{sof: read_first, eof: read_last, odd: read_odd, good: 1'b1,
                        data: read_low ? read_word[15:0] : read_word[31:16]};

    // Output queue of four lane words in LUT RAM
    lane_t      queue_memory [4];
    logic [1:0] queue_write_pointer, queue_read_pointer;

    assign queue_valid = queue_level != 3'd0;
    assign queue_out = queue_memory[queue_read_pointer];

    always_ff @(posedge clk) begin
      if (read_valid) queue_memory[queue_write_pointer] <= queue_in;
      if (reset) begin
        queue_write_pointer <= '0;
        queue_read_pointer <= '0;
        queue_level <= '0;
      end else begin
        if (read_valid) queue_write_pointer <= queue_write_pointer + 1'b1;
        if (queue_pop) queue_read_pointer <= queue_read_pointer + 1'b1;
        queue_level <= queue_level + 3'(read_valid) - 3'(queue_pop);
      end
    end

    assign replay_valid[l] = queue_valid;
    assign replay_word[l] = queue_out;
    assign queue_pop = queue_valid && replay_ready[l];

    // Segments that have left and are not yet taken by the egress
    logic [3:0] segments_out;

    always_ff @(posedge clk) begin
      segments_out <= segments_out + 4'(queue_pop && queue_out.eof) - 4'(replay_taken[l]);
      if (reset) segments_out <= '0;
    end

    assign replay_busy[l] = replay_job_valid[l] || (replay_state != REPLAY_IDLE && replay_link == link_t'(l)) ||
                            send_start[l] || send_state != SEND_IDLE || read_valid || queue_level != 3'd0 ||
                            segments_out != 4'd0;
  end

  // Frames done, one reported a cycle: a frame once its sender has read its last lane, and a
  // frame that must be replayed again or is lost as soon as the engine ends it
  always_ff @(posedge clk) begin
    automatic logic reported = 1'b0;
    frame_done <= '0;
    for (int l = 0; l < LINKS; l++) begin
      if (send_pending[l] && !reported) begin
        reported = 1'b1;
        frame_done[l] <= 1'b1;
        frame_done_cells <= popped_count[l];
        send_pending[l] <= 1'b0;
      end
      if (send_finish[l] || (replay_end && !frame_built && replay_link == link_t'(l))) send_pending[l] <= 1'b1;
    end
    if (reset) send_pending <= '0;
  end

  // SRAM requests: the writers in turn, and the replay engine every other request while a writer
  // also waits
  link_t write_turn;
  link_t write_pick;
  logic  write_any, replay_first, replay_chosen, request_taken;

  assign write_any = write_request_valid != '0;
  assign write_pick = round_robin_pick(write_request_valid, write_turn);
  assign replay_chosen = replay_request_valid && (!write_any || replay_first);
  assign request_taken = request_valid && request_ready;
  assign replay_request_taken = request_taken && replay_chosen;

  always_comb begin
    write_request_taken = '0;
    if (request_taken && !replay_chosen) write_request_taken[write_pick] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (request_taken && !replay_chosen) write_turn <= write_pick + 1'b1;
    if (request_taken) replay_first <= !replay_chosen && replay_request_valid;
    if (reset) begin
      write_turn <= '0;
      replay_first <= 1'b0;
    end
  end

  // A replay answer is used whole in the header states. The pairs read ahead wait until the copy
  // takes them, a word a cycle.
  logic answer_used;

  always_comb begin
    request_valid = (write_any || replay_request_valid) && !sram_in_reset;
    request = replay_chosen ? replay_request : write_request[write_pick];
    tag_push = request_taken && (replay_chosen || !write_request[write_pick].write);
    tag_in = '{kind: replay_chosen ? TAG_REPLAY : TAG_FENCE, link: write_pick};
    answer_used = answer_valid && !sram_in_reset &&
                  (tag_head.kind == TAG_FENCE || !copy_reading ||
                   (replay_state == REPLAY_COPY && copy_half && copy_received <= frame_last_word));
    tag_pop = retiring || answer_used;
  end

  // A link's write jobs settle in order, one a cycle at most: confirmed by their read, or lost.
  // A writer reports a lost frame only while no read is being retired, so it never meets a
  // fence of the same cycle.
  logic fence_confirmed, fence_retired;

  assign fence_confirmed = answer_used && tag_head.kind == TAG_FENCE;
  assign fence_retired = retiring && tag_head.kind == TAG_FENCE;

  always_ff @(posedge clk) begin
    for (int l = 0; l < LINKS; l++) begin
      write_settled[l] <= ((fence_confirmed || fence_retired) && tag_head.link == link_t'(l)) || lost_granted[l];
      write_lost[l] <= (fence_retired && tag_head.link == link_t'(l)) || lost_granted[l];
      jobs_settled[l] <= jobs_settled[l] + 8'(write_settled[l]);
    end
    if (reset) begin
      write_settled <= '0;
      jobs_settled <= '0;
    end
  end

  // Counter events
  always_ff @(posedge clk) begin
    if (reset) begin
      cells_taken_pending <= '0;
      cells_freed_pending <= '0;
      events <= '0;
    end else begin
      automatic logic [15:0] taken = cells_taken_pending + 16'(cells_taken_now);
      automatic logic [15:0] freed = cells_freed_pending + 16'(cells_freed_now);
      events <= '0;
      events[HC_FRAMES_WRITTEN] <= fence_confirmed;
      events[HC_FRAMES_REPLAYED] <= link_state == LINK_IDLE && chain_take && chain_op[chain_pick].kind == CHAIN_POP;
      events[HC_CELLS_TAKEN] <= taken != 16'd0;
      events[HC_CELLS_FREED] <= freed != 16'd0;
      events[HC_SRAM_ERRORS] <= retiring || lost_granted != '0;
      events[HC_CHAINS_LOST] <= fence_retired || lost_granted != '0;
      cells_taken_pending <= taken == 16'd0 ? 16'd0 : taken - 16'd1;
      cells_freed_pending <= freed == 16'd0 ? 16'd0 : freed - 16'd1;
    end
  end

`ifndef SYNTHESIS
  // Free count and link use stay consistent with the cells taken and returned.
  always_ff @(posedge clk) begin
    if (!reset && link_state != LINK_INIT) begin
      automatic logic [16:0] in_use = 0;
      for (int l = 0; l < LINKS; l++) in_use += 17'(link_cells[l]);
      assert (17'(free_count) + in_use == 17'(HOLD_CELLS))
        else $error("hold_manager: %0d free and %0d in use do not make 16,384 cells", free_count, in_use);
    end
  end

  // An sram reset must last long enough to retire every tag.
  logic in_reset_before;
  always_ff @(posedge clk) begin
    in_reset_before <= sram_in_reset;
    if (!reset && in_reset_before && !sram_in_reset)
      assert (tag_count == '0) else $error("hold_manager: sram reset ended with reads still to retire");
  end
`endif

endmodule
