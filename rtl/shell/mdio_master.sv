// IEEE 802.3 clause 22 MDIO management frame master
//
// One frame is a 32-bit preamble, start, opcode, PHY and register addresses, turnaround and 16
// data bits, one bit an MDC period. MDIO changes at the start of the low half of MDC, where the
// PHY samples it at the rising edge; read data is taken from the synchronized MDIO at the end of
// the low half, which is more than the PHY's 300 ns output delay after the previous rising edge.
module mdio_master #(
  parameter int HALF_PERIOD_CYCLES = 20
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        start,
  input  logic        write,
  input  logic [4:0]  phy_address,
  input  logic [4:0]  register_address,
  input  logic [15:0] write_data,
  output logic        busy,
  output logic        done,
  output logic [15:0] read_data,
  output logic        mdc,
  output logic        mdio_output,
  output logic        mdio_output_enable,
  input  logic        mdio_input
);

  localparam int FRAME_BITS = 64;
  localparam int FIRST_TURNAROUND_BIT = 46;
  localparam int FIRST_DATA_BIT = 48;
  localparam int TIMER_W = $clog2(HALF_PERIOD_CYCLES);

  logic mdio_synchronized;

  sync_bit #(.RESET_VALUE(1'b1)) mdio_sync (.clk, .reset, .d(mdio_input), .q(mdio_synchronized));

  logic [FRAME_BITS-1:0] frame;
  logic [5:0]            bit_index;
  logic [TIMER_W-1:0]    timer;
  logic                  high_half, reading, finishing;

  always_ff @(posedge clk) begin
    done <= 1'b0;
    if (reset) begin
      busy <= 1'b0;
      mdc <= 1'b0;
      mdio_output <= 1'b1;
      mdio_output_enable <= 1'b0;
    end else if (!busy) begin
      mdc <= 1'b0;
      mdio_output_enable <= 1'b0;
      if (start) begin
        busy <= 1'b1;
        reading <= !write;
        frame <= {32'hFFFF_FFFF, 2'b01, write ? 2'b01 : 2'b10, phy_address, register_address,
                  2'b10, write ? write_data : 16'h0000};
        bit_index <= '0;
        timer <= '0;
        high_half <= 1'b1;
        finishing <= 1'b0;
      end
    end else if (timer != TIMER_W'(HALF_PERIOD_CYCLES - 1)) begin
      timer <= timer + 1'b1;
    end else begin
      timer <= '0;
      high_half <= !high_half;
      if (high_half && finishing) begin
        // End of the last high half
        busy <= 1'b0;
        done <= 1'b1;
        mdc <= 1'b0;
        mdio_output_enable <= 1'b0;
      end else if (high_half) begin
        // Low half: drive the next bit, or let the PHY drive turnaround and read data.
        mdc <= 1'b0;
        mdio_output <= frame[FRAME_BITS - 1 - int'(bit_index)];
        mdio_output_enable <= !(reading && int'(bit_index) >= FIRST_TURNAROUND_BIT);
      end else begin
        // Rising edge: the bit just driven or received is complete.
        mdc <= 1'b1;
        if (reading && int'(bit_index) >= FIRST_DATA_BIT)
          read_data <= {read_data[14:0], mdio_synchronized};
        if (bit_index == 6'(FRAME_BITS - 1))
          finishing <= 1'b1;
        else
          bit_index <= bit_index + 1'b1;
      end
    end
  end

endmodule
