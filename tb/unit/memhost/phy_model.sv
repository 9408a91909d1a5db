// Behavioural gigabit PHY: link timing, clause 22 MDIO slave and link change interrupt
`timescale 1ps / 1ps

module phy_model #(
  parameter logic [4:0]  ADDRESS = 5'd0,
  parameter logic [4:0]  FAST_LINK_DOWN_REGISTER = 5'h1C,
  parameter logic [15:0] FAST_LINK_DOWN_VALUE = 16'h0001,
  parameter logic [4:0]  INTERRUPT_ENABLE_REGISTER = 5'h12,
  parameter logic [15:0] INTERRUPT_ENABLE_VALUE = 16'h0400,
  parameter logic [4:0]  INTERRUPT_STATUS_REGISTER = 5'h13,
  parameter int          FAST_DOWN_TICKS = 2,
  parameter int          SLOW_DOWN_TICKS = 75
) (
  input  logic tick,
  input  logic reset_n,
  input  logic cable,
  input  int   link_ticks,
  input  logic mdc,
  input  logic mdio_in,
  output logic mdio_drive,
  output logic mdio_value,
  output logic interrupt_n,
  output logic link,
  output int   configurations,
  output int   errors
);

  // Link
  // Auto-negotiation takes link_ticks from reset release or cable connection. A pulled cable is
  // reported after the fast link-down time once it is configured, and the slow one before.
  logic fast_link_down, interrupt_enabled, interrupt_pending, link_latched;
  int   negotiation, loss;

  initial begin
    link = 1'b0;
    fast_link_down = 1'b0;
    interrupt_enabled = 1'b0;
    interrupt_pending = 1'b0;
    link_latched = 1'b0;
    negotiation = 0;
    loss = 0;
    configurations = 0;
    errors = 0;
  end

  function automatic void fail(string message);
    if (errors < 10)
      $display("ERROR %m at %t: %s", $realtime, message);
    errors++;
  endfunction

  function automatic void change_link(input logic value);
    link = value;
    interrupt_pending = 1'b1;
    if (!value)
      link_latched = 1'b0;
  endfunction

  always @(posedge tick or negedge reset_n) begin
    if (!reset_n) begin
      link = 1'b0;
      fast_link_down = 1'b0;
      interrupt_enabled = 1'b0;
      interrupt_pending = 1'b0;
      link_latched = 1'b0;
      negotiation = 0;
      loss = 0;
    end else if (link) begin
      loss = cable ? 0 : loss + 1;
      if (loss >= (fast_link_down ? FAST_DOWN_TICKS : SLOW_DOWN_TICKS))
        change_link(1'b0);
    end else begin
      negotiation = cable ? negotiation + 1 : 0;
      if (negotiation >= link_ticks) begin
        negotiation = 0;
        loss = 0;
        change_link(1'b1);
      end
    end
  end

  assign interrupt_n = !(reset_n && interrupt_enabled && interrupt_pending);

  // MDIO slave
  // Bits are taken at the rising edge of MDC, and read data is driven from the rising edge that
  // ends the previous bit, well inside the PHY's 300 ns output delay limit.
  int          ones, bit_count;
  logic [12:0] header;
  logic [17:0] data_in;
  logic [15:0] data_out;
  logic        in_frame, read_frame, ours;

  initial begin
    ones = 0;
    in_frame = 1'b0;
    mdio_drive = 1'b0;
    mdio_value = 1'b1;
  end

  function automatic logic [15:0] read_register(input logic [4:0] register);
    logic [15:0] value;
    value = '0;
    if (register == 5'd1) begin
      value[2] = link_latched;
      link_latched = link;
    end else if (register == INTERRUPT_STATUS_REGISTER) begin
      value[10] = interrupt_pending;
      interrupt_pending = 1'b0;
    end
    return value;
  endfunction

  always @(posedge mdc or negedge reset_n) begin
    if (!reset_n) begin
      in_frame = 1'b0;
      ones = 0;
      mdio_drive = 1'b0;
    end else if (!in_frame) begin
      mdio_drive = 1'b0;
      if (mdio_in) begin
        ones++;
      end else begin
        if (ones >= 32) begin
          in_frame = 1'b1;
          bit_count = 1;
          header = '0;
        end
        ones = 0;
      end
    end else begin
      bit_count++;
      if (bit_count <= 14) begin
        header = {header[11:0], mdio_in};
      end
      if (bit_count == 14) begin
        // header holds the second start bit, opcode, PHY address and register address.
        read_frame = header[11:10] == 2'b10;
        ours = header[9:5] == ADDRESS;
        if (header[12] != 1'b1 || !(header[11:10] inside {2'b01, 2'b10}))
          fail($sformatf("malformed frame header %b", header));
        if (ours && read_frame)
          data_out = read_register(header[4:0]);
      end
      if (ours && read_frame) begin
        // Turnaround: release at bit 15, drive zero for bit 16, then data bits 17 to 32
        if (bit_count == 15) begin
          mdio_drive = 1'b1;
          mdio_value = 1'b0;
        end else if (bit_count >= 16 && bit_count <= 31) begin
          mdio_value = data_out[31 - bit_count];
        end else if (bit_count == 32) begin
          mdio_drive = 1'b0;
        end
      end
      if (!read_frame && bit_count > 14)
        data_in = {data_in[16:0], mdio_in};
      if (bit_count == 32) begin
        in_frame = 1'b0;
        if (ours && !read_frame) begin
          if (data_in[17:16] != 2'b10)
            fail($sformatf("write turnaround %b", data_in[17:16]));
          if (header[4:0] == FAST_LINK_DOWN_REGISTER) begin
            fast_link_down = data_in[15:0] == FAST_LINK_DOWN_VALUE;
            configurations++;
          end
          if (header[4:0] == INTERRUPT_ENABLE_REGISTER)
            interrupt_enabled = (data_in[15:0] & INTERRUPT_ENABLE_VALUE) != 0;
        end
      end
    end
  end

endmodule
