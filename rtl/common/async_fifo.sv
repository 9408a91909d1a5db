// Asynchronous FIFO with Gray-coded pointers and a joint reset of both sides
//
// Pointers cross in Gray code through two-flop synchronizers. A reset on either
// side runs a four-phase request and acknowledge exchange with the other side.
// Both sides stop transfers at once and clear their pointers only when both are
// known to be held, and a side leaves reset only after the other has cleared,
// so neither keeps a stale pointer. The read side prefetches into the block
// RAM output and a fabric register behind it, so read_data leaves a flop.
module async_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH_LOG2 = 4
) (
  input  logic                  write_clk,
  input  logic                  write_reset,
  input  logic                  write_valid,
  output logic                  write_ready,
  input  logic [WIDTH-1:0]      write_data,
  output logic [DEPTH_LOG2:0]   write_level,
  input  logic                  read_clk,
  input  logic                  read_reset,
  output logic                  read_valid,
  input  logic                  read_ready,
  output logic [WIDTH-1:0]      read_data
);

  localparam int DEPTH = 2 ** DEPTH_LOG2;
  localparam logic [DEPTH_LOG2:0] FULL_MASK = (DEPTH_LOG2 + 1)'(3 << (DEPTH_LOG2 - 1));

  typedef logic [DEPTH_LOG2:0] pointer_t;

  function automatic pointer_t binary_to_gray(input pointer_t value);
    return value ^ (value >> 1);
  endfunction

  function automatic pointer_t gray_to_binary(input pointer_t value);
    pointer_t result;
    result[DEPTH_LOG2] = value[DEPTH_LOG2];
    for (int i = DEPTH_LOG2 - 1; i >= 0; i--)
      result[i] = result[i + 1] ^ value[i];
    return result;
  endfunction

  // Reset exchange
  logic write_request, write_acknowledge, write_hold, write_clear;
  logic read_request, read_acknowledge, read_hold, read_clear;

  async_fifo_reset_side write_side_reset (
    .clk(write_clk), .local_reset(write_reset),
    .request(write_request), .acknowledge(write_acknowledge),
    .partner_request(read_request), .partner_acknowledge(read_acknowledge),
    .hold(write_hold), .clear(write_clear)
  );

  async_fifo_reset_side read_side_reset (
    .clk(read_clk), .local_reset(read_reset),
    .request(read_request), .acknowledge(read_acknowledge),
    .partner_request(write_request), .partner_acknowledge(write_acknowledge),
    .hold(read_hold), .clear(read_clear)
  );

  // Storage
  logic [WIDTH-1:0] memory [DEPTH];

  // Pointers
  pointer_t write_pointer, write_gray, write_gray_meta, write_gray_sync;
  pointer_t read_pointer, read_gray, read_gray_meta, read_gray_sync;

  // Write side. Full is registered, from the pointer after this cycle's write
  // and the synchronized read pointer, which can only make it early. Both
  // outcomes are compared ahead of write_enable, which then only selects.
  pointer_t write_gray_plus;
  logic     full, write_enable, full_if_write, full_if_idle;

  always_ff @(posedge write_clk) begin
    if (write_clear) begin
      read_gray_meta <= '0;
      read_gray_sync <= '0;
    end else begin
      read_gray_meta <= read_gray;
      read_gray_sync <= read_gray_meta;
    end
  end

  assign write_ready = !write_hold && !full;
  assign write_enable = write_valid && write_ready;
  assign write_level = write_hold ? '0 : write_pointer - gray_to_binary(read_gray_sync);
  assign full_if_write = (write_gray_plus ^ read_gray_sync) == FULL_MASK;
  assign full_if_idle = (write_gray ^ read_gray_sync) == FULL_MASK;

  always_ff @(posedge write_clk) begin
    if (write_clear) begin
      write_pointer   <= '0;
      write_gray      <= '0;
      write_gray_plus <= binary_to_gray(pointer_t'(1));
      full            <= 1'b0;
    end else begin
      if (write_enable) begin
        write_pointer   <= write_pointer + 1'b1;
        write_gray      <= write_gray_plus;
        write_gray_plus <= binary_to_gray(write_pointer + pointer_t'(2));
      end
      full <= write_enable ? full_if_write : full_if_idle;
    end
  end

  always_ff @(posedge write_clk) begin
    if (write_enable)
      memory[write_pointer[DEPTH_LOG2-1:0]] <= write_data;
  end

  // Read side: memory output stage, then the read_data register
  logic [WIDTH-1:0] memory_data;
  logic memory_valid, output_valid, fetch, advance;

  always_ff @(posedge read_clk) begin
    if (read_clear) begin
      write_gray_meta <= '0;
      write_gray_sync <= '0;
    end else begin
      write_gray_meta <= write_gray;
      write_gray_sync <= write_gray_meta;
    end
  end

  assign advance = memory_valid && (!output_valid || read_ready);
  assign fetch = !read_hold && (read_gray != write_gray_sync) && (!memory_valid || advance);
  assign read_valid = output_valid && !read_hold;

  always_ff @(posedge read_clk) begin
    if (read_clear) begin
      read_pointer <= '0;
      read_gray    <= '0;
    end else if (fetch) begin
      read_pointer <= read_pointer + 1'b1;
      read_gray    <= binary_to_gray(read_pointer + 1'b1);
    end
  end

  always_ff @(posedge read_clk) begin
    if (read_hold) begin
      memory_valid <= 1'b0;
      output_valid <= 1'b0;
    end else begin
      if (fetch)
        memory_valid <= 1'b1;
      else if (advance)
        memory_valid <= 1'b0;
      if (advance)
        output_valid <= 1'b1;
      else if (read_ready)
        output_valid <= 1'b0;
    end
  end

  always_ff @(posedge read_clk) begin
    if (fetch)
      memory_data <= memory[read_pointer[DEPTH_LOG2-1:0]];
    if (advance)
      read_data <= memory_data;
  end

endmodule

// One side of the reset exchange
/* verilator lint_off DECLFILENAME */  // private to async_fifo, so kept in its file
//
// A local reset raises request until the partner acknowledges it, then drops it
// and waits for the acknowledge to fall, which completes one exchange. The side
// holds its transfers during its own exchange and while it acknowledges the
// partner's request. Pointers are cleared only once both sides hold, and the
// initiator clears on the edge that drops its request, so the partner never
// leaves reset ahead of that clear. A local reset that arrives while the
// request is being withdrawn starts a further exchange.
module async_fifo_reset_side (
  input  logic clk,
  input  logic local_reset,
  output logic request,
  output logic acknowledge,
  input  logic partner_request,
  input  logic partner_acknowledge,
  output logic hold,
  output logic clear
);
/* verilator lint_on DECLFILENAME */

  // Bit 0 is the request itself, so it crosses straight from a flop.
  typedef enum logic [1:0] {
    IDLE     = 2'b00,
    REQUEST  = 2'b01,
    WITHDRAW = 2'b10
  } state_t;

  state_t state;
  logic   again;
  logic   request_meta, acknowledge_meta, acknowledge_sync;

  // Partner signals
  always_ff @(posedge clk) begin
    request_meta     <= partner_request;
    acknowledge      <= request_meta;
    acknowledge_meta <= partner_acknowledge;
    acknowledge_sync <= acknowledge_meta;
  end

  always_ff @(posedge clk) begin
    case (state)
      IDLE: begin
        again <= 1'b0;
        if (local_reset)
          state <= REQUEST;
      end
      REQUEST: begin
        again <= 1'b0;
        if (acknowledge_sync && !local_reset)
          state <= WITHDRAW;
      end
      WITHDRAW: begin
        if (!acknowledge_sync) begin
          again <= 1'b0;
          if (again || local_reset)
            state <= REQUEST;
          else
            state <= IDLE;
        end else if (local_reset) begin
          again <= 1'b1;
        end
      end
      default: begin
        again <= 1'b0;
        state <= REQUEST;
      end
    endcase
  end

  assign request = state[0];
  assign hold = local_reset || state != IDLE || acknowledge;
  assign clear = acknowledge || state == WITHDRAW || (state == REQUEST && acknowledge_sync);

endmodule
