// Pipelined ZBT SRAM controller
//
// Requests cross from core into the sram domain through an asynchronous FIFO and are issued one
// address cycle a word, so a pair takes two consecutive cycles. Write data follows its address by
// two cycles, and read data is registered on the capture clock, moved to sram_clk and returned to
// core through a second FIFO with both words of a pair in one beat. The core side takes every
// response without back-pressure, so a read is issued only while the response FIFO has room for it
// and for every read already in flight.
module zbt_controller
  import synproxy_pkg::*;
#(
  parameter int DATA_W = 72,
  parameter int REQUEST_DEPTH_LOG2 = 4,
  parameter int RESPONSE_DEPTH_LOG2 = 4,
  parameter int CLOCK_OUTPUTS = 1
) (
  input  logic                     sram_clk,
  input  logic                     sram_capture_clk,
  input  logic                     sram_reset,
  input  logic                     core_clk,
  input  logic                     core_reset,
  input  logic                     request_valid,
  output logic                     request_ready,
  input  sram_request_t            request,
  output logic                     response_valid,
  output sram_response_t           response,
  output logic                     sram_in_reset,
  output logic [SPLICE_ADDR_W-1:0] sram_address,
  inout  wire  [DATA_W-1:0]        sram_dq,
  output logic [3:0]               sram_bw_n,
  output logic                     sram_ce_n,
  output logic                     sram_we_n,
  output logic                     sram_oe_n,
  output logic                     sram_adv_ld,
  output logic [CLOCK_OUTPUTS-1:0] sram_clk_out
);

  // Local reset bridges
  // The domain resets come from one synchronizer for the whole device, so this unit releases its
  // own copies and keeps the release paths inside its region. Each FIFO side and the access
  // pipeline take their own copy, so that no one register drives the whole unit.
  logic [1:0] core_local_reset;
  logic [2:0] sram_local_reset;
  logic       core_fifo_reset, core_port_reset;
  logic       sram_request_reset, sram_response_reset, sram_pipeline_reset;

  reset_tree #(.COPIES(2)) core_reset_bridge (.clk(core_clk), .async_reset(core_reset), .reset(core_local_reset));
  reset_tree #(.COPIES(3)) sram_reset_bridge (.clk(sram_clk), .async_reset(sram_reset), .reset(sram_local_reset));

  assign core_fifo_reset = core_local_reset[0];
  assign core_port_reset = core_local_reset[1];
  assign sram_request_reset = sram_local_reset[0];
  assign sram_response_reset = sram_local_reset[1];
  assign sram_pipeline_reset = sram_local_reset[2];

  localparam int REQUEST_W = 2 + SPLICE_ADDR_W + 2 * DATA_W;
  localparam int RESPONSE_W = 2 * DATA_W;
  localparam int RESPONSE_DEPTH = 2 ** RESPONSE_DEPTH_LOG2;

  // A read is issued only below this many responses written or in flight. The margin covers the
  // registered FIFO level, the registered credit check and the cycle the FIFO level takes to
  // follow a write.
  localparam int READ_CREDIT_LIMIT = RESPONSE_DEPTH - 4;

  typedef struct packed {
    logic                     write;
    logic                     pair;
    logic [SPLICE_ADDR_W-1:0] address;
    logic [DATA_W-1:0]        word_1;
    logic [DATA_W-1:0]        word_0;
  } queued_request_t;

  // Core side of the request FIFO
  logic                       request_write_ready;
  logic [REQUEST_DEPTH_LOG2:0] request_level;
  queued_request_t            request_entry;

  assign request_entry = {request.write, request.pair, request.address,
                          request.data[72 +: DATA_W], request.data[0 +: DATA_W]};

  // sram side of the request FIFO
  logic            pending_valid, pending_ready;
  queued_request_t pending;

  async_fifo #(.WIDTH(REQUEST_W), .DEPTH_LOG2(REQUEST_DEPTH_LOG2)) request_fifo (
    .write_clk(core_clk), .write_reset(core_fifo_reset),
    .write_valid(request_valid && request_ready), .write_ready(request_write_ready),
    .write_data(request_entry), .write_level(request_level),
    .read_clk(sram_clk), .read_reset(sram_request_reset),
    .read_valid(pending_valid), .read_ready(pending_ready), .read_data(pending)
  );

  // Response FIFO
  logic                         response_write_valid, response_write_ready;
  logic [RESPONSE_W-1:0]        response_write_data;
  logic [RESPONSE_DEPTH_LOG2:0] response_level;
  logic                         response_read_valid;
  logic [RESPONSE_W-1:0]        response_read_data;

  async_fifo #(.WIDTH(RESPONSE_W), .DEPTH_LOG2(RESPONSE_DEPTH_LOG2)) response_fifo (
    .write_clk(sram_clk), .write_reset(sram_response_reset),
    .write_valid(response_write_valid), .write_ready(response_write_ready),
    .write_data(response_write_data), .write_level(response_level),
    .read_clk(core_clk), .read_reset(core_fifo_reset),
    .read_valid(response_read_valid), .read_ready(1'b1), .read_data(response_read_data)
  );

  // sram reset as seen in core
  // A FIFO side that reports neither room nor any entry is held by the reset exchange. Holding
  // sram_in_reset through that exchange keeps a request from being taken into a FIFO that is
  // about to be cleared, whatever the length of the sram reset.
  logic sram_reset_seen, request_fifo_held, in_reset_next;

  sync_bit #(.RESET_VALUE(1'b1)) sram_reset_sync (
    .clk(core_clk), .reset(core_port_reset), .d(sram_response_reset), .q(sram_reset_seen)
  );

  assign request_fifo_held = !request_write_ready && request_level == '0;
  assign in_reset_next = sram_reset_seen || request_fifo_held;

  always_ff @(posedge core_clk) begin
    if (core_port_reset)
      sram_in_reset <= 1'b1;
    else
      sram_in_reset <= in_reset_next;
  end

  assign request_ready = request_write_ready && !sram_in_reset;

  // Responses to core
  // The FIFO is drained every cycle; beats that meet an sram reset are dropped here.
  always_ff @(posedge core_clk) begin
    if (core_port_reset)
      response_valid <= 1'b0;
    else
      response_valid <= response_read_valid && !in_reset_next;
    response.error <= 1'b0;
    response.data <= '0;
    response.data[0 +: DATA_W] <= response_read_data[0 +: DATA_W];
    response.data[72 +: DATA_W] <= response_read_data[DATA_W +: DATA_W];
  end

  // sram side reset
  // The pipeline is also flushed while the response FIFO is held by a reset exchange, so a read
  // taken before a core reset never answers into the emptied FIFO.
  logic response_fifo_held, pipeline_reset;

  always_ff @(posedge sram_clk)
    response_fifo_held <= !response_write_ready && response_level == '0;

  assign pipeline_reset = sram_pipeline_reset || response_fifo_held;

  // Read credit
  logic [RESPONSE_DEPTH_LOG2:0] reads_in_flight, responses_queued;
  logic                         read_credit;
  logic                         issue_first, issue_read;

  always_ff @(posedge sram_clk) begin
    if (pipeline_reset) begin
      reads_in_flight <= '0;
      responses_queued <= '0;
      read_credit <= 1'b0;
    end else begin
      responses_queued <= response_level;
      reads_in_flight <= reads_in_flight + (RESPONSE_DEPTH_LOG2 + 1)'(issue_read)
                         - (RESPONSE_DEPTH_LOG2 + 1)'(response_write_valid);
      read_credit <= response_write_ready
                     && (RESPONSE_DEPTH_LOG2 + 2)'(reads_in_flight) + (RESPONSE_DEPTH_LOG2 + 2)'(responses_queued)
                        < (RESPONSE_DEPTH_LOG2 + 2)'(READ_CREDIT_LIMIT);
    end
  end

  // Address cycle
  logic                     second_pending, second_write;
  logic [SPLICE_ADDR_W-1:0] second_address;
  logic [DATA_W-1:0]        second_data;

  logic              issue_valid, issue_read_cycle, issue_last, issue_paired;
  logic [DATA_W-1:0] issue_data;

  // Turnaround
  // A read never follows a write in the next cycle. Its data would come on while this side still
  // drives the write data (for up to 2.75 ns with the assumed figures), so one cycle is left idle.
  // A write after a read needs none, because the device turns off before the write data comes.
  logic write_issued;

  assign write_issued = issue_valid && !issue_read_cycle;
  assign issue_first = pending_valid && !second_pending && (pending.write || (read_credit && !write_issued));
  assign issue_read = issue_first && !pending.write;
  assign pending_ready = issue_first && !pipeline_reset;

  always_ff @(posedge sram_clk) begin
    if (pipeline_reset) begin
      second_pending <= 1'b0;
      issue_valid <= 1'b0;
      sram_ce_n <= 1'b1;
      sram_we_n <= 1'b1;
      sram_bw_n <= '1;
    end else if (second_pending) begin
      second_pending <= 1'b0;
      issue_valid <= 1'b1;
      sram_ce_n <= 1'b0;
      sram_we_n <= !second_write;
      sram_bw_n <= second_write ? 4'b0000 : 4'b1111;
    end else if (issue_first) begin
      second_pending <= pending.pair;
      issue_valid <= 1'b1;
      sram_ce_n <= 1'b0;
      sram_we_n <= !pending.write;
      sram_bw_n <= pending.write ? 4'b0000 : 4'b1111;
    end else begin
      issue_valid <= 1'b0;
      sram_ce_n <= 1'b1;
      sram_we_n <= 1'b1;
      sram_bw_n <= '1;
    end
  end

  always_ff @(posedge sram_clk) begin
    if (second_pending) begin
      sram_address <= second_address;
      issue_read_cycle <= !second_write;
      issue_last <= 1'b1;
      issue_paired <= 1'b1;
      issue_data <= second_data;
    end else begin
      sram_address <= pending.address;
      issue_read_cycle <= !pending.write;
      issue_last <= !pending.pair;
      issue_paired <= 1'b0;
      issue_data <= pending.word_0;
    end
    if (!second_pending) begin
      second_write <= pending.write;
      second_address <= pending.address + 1'b1;
      second_data <= pending.word_1;
    end
  end

  // ADV/LD stays low: every access loads its own address and the burst counter is never used.
  always_ff @(posedge sram_clk)
    sram_adv_ld <= 1'b0;

  // Access pipeline
  // Stage n holds the access whose address went out n cycles earlier. The data bus belongs to an
  // access from its second cycle to its third, for a write driven here and for a read by the SRAM.
  logic [4:1]        stage_valid, stage_read, stage_last, stage_paired;
  logic [DATA_W-1:0] stage_data;

  always_ff @(posedge sram_clk) begin
    if (pipeline_reset)
      stage_valid <= '0;
    else
      stage_valid <= {stage_valid[3:1], issue_valid};
    stage_read <= {stage_read[3:1], issue_read_cycle};
    stage_last <= {stage_last[3:1], issue_last};
    stage_paired <= {stage_paired[3:1], issue_paired};
    stage_data <= issue_data;
  end

  // Data bus drive
  // One enable flop per pin, so that each can be placed in its I/O tristate register. The enables
  // take no reset of their own: the cleared access pipeline turns them off one cycle later, which
  // only lets the data cycle of a write already in the SRAM finish, and keeps the pipeline reset
  // off the pins. OE# of the hold device goes low a cycle ahead of read data so that its output
  // enable time is hidden behind the clock-to-output time, and stays low a cycle after the data
  // edge, because the capture comes a quarter cycle and the board's delays after that edge; a ZBT
  // device keeps DQ off in a write data cycle whatever OE#.
  logic [DATA_W-1:0] dq_output, dq_output_enable;

  always_ff @(posedge sram_clk) begin
    if (pipeline_reset)
      sram_oe_n <= 1'b1;
    else
      sram_oe_n <= !((issue_valid && issue_read_cycle) || (stage_valid[1] && stage_read[1]) ||
                     (stage_valid[2] && stage_read[2]));
    dq_output_enable <= {DATA_W{stage_valid[1] && !stage_read[1]}};
    dq_output <= stage_data;
  end

  for (genvar i = 0; i < DATA_W; i++) begin : g_dq
    assign sram_dq[i] = dq_output_enable[i] ? dq_output[i] : 1'bz;
  end

  // Read capture
  // DQ is registered on the capture clock and moved to sram_clk at the next edge. The capture
  // clock is assumed to lag sram_clk by a quarter cycle (1.875 ns), which puts its edge inside the
  // read data eye for an assumed round trip of 4.5 ns out and 1.5 ns back with a 3.5 ns SRAM
  // clock-to-output; a board with other delays needs another phase. The transfer to sram_clk
  // then has three quarters of a cycle.
  logic [DATA_W-1:0] dq_input, dq_captured, dq_read, word_0_held;

  assign dq_input = sram_dq;

  always_ff @(posedge sram_capture_clk)
    dq_captured <= dq_input;

  always_ff @(posedge sram_clk)
    dq_read <= dq_captured;

  // Response assembly
  logic read_returned;

  assign read_returned = stage_valid[4] && stage_read[4];

  always_ff @(posedge sram_clk) begin
    if (pipeline_reset)
      response_write_valid <= 1'b0;
    else
      response_write_valid <= read_returned && stage_last[4];
    if (read_returned && !stage_last[4])
      word_0_held <= dq_read;
    if (stage_paired[4])
      response_write_data <= {dq_read, word_0_held};
    else
      response_write_data <= {{DATA_W{1'b0}}, dq_read};
  end

  // Forwarded clock
  // The clock leaves inverted through an output DDR register, which gives it the same I/O path as
  // the registered outputs. Its rising edge reaches the SRAM half a cycle after the outputs change,
  // in the middle of the address, control and write data eye.
  // One output register a device, since an ODDRX1F drives a single pad.
  for (genvar i = 0; i < CLOCK_OUTPUTS; i++) begin : g_clock_output
    ODDRX1F clock_output (
      .D0(1'b0), .D1(1'b1), .SCLK(sram_clk), .RST(1'b0), .Q(sram_clk_out[i])
    );
  end

endmodule
