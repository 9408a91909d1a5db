// SPI mode 0 slave, oversampled in the core clock
//
// SCK, CS_N and MOSI pass through two-flop synchronizers and a rising SCK is detected from the
// synchronized level. A transaction is a command byte, a 16-bit address and either four data
// bytes in, or a dummy byte and four data bytes out. MISO changes only after a detected rising
// edge, so the master takes each bit at the following rising edge; the dummy byte gives the
// register file eight SCK periods to answer a read.
module spi_slave (
  input  logic        clk,
  input  logic        reset,
  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        write_valid,
  output logic        read_valid,
  output logic [15:0] address,
  output logic [31:0] write_data,
  input  logic        read_done,
  input  logic [31:0] read_data
);

  localparam logic [7:0] COMMAND_WRITE = 8'h02;
  localparam logic [7:0] COMMAND_READ = 8'h03;

  // Bit numbers, counted from zero, of the last command, address and write data bits and of the
  // rising edges that launch the first and last read data bits
  localparam int LAST_COMMAND_BIT = 7;
  localparam int LAST_ADDRESS_BIT = 23;
  localparam int LAST_WRITE_BIT = 55;
  localparam int FIRST_READ_LAUNCH = 31;
  localparam int LAST_READ_LAUNCH = 62;
  localparam int BITS_MAX = 64;

  // Synchronizers
  logic sck, cs_n, mosi, sck_previous, rising;

  sync_bit #(.RESET_VALUE(1'b0)) sck_sync (.clk, .reset, .d(spi_sck), .q(sck));
  sync_bit #(.RESET_VALUE(1'b1)) cs_sync (.clk, .reset, .d(spi_cs_n), .q(cs_n));
  sync_bit #(.RESET_VALUE(1'b0)) mosi_sync (.clk, .reset, .d(spi_mosi), .q(mosi));

  always_ff @(posedge clk) begin
    if (reset)
      sck_previous <= 1'b0;
    else
      sck_previous <= sck;
  end

  assign rising = sck && !sck_previous && !cs_n;

  // Framing
  logic [6:0]  bit_count;
  logic [30:0] shift_in;
  logic [7:0]  command;
  logic [31:0] shift_out;
  logic        reading;

  assign reading = command == COMMAND_READ;

  always_ff @(posedge clk) begin
    write_valid <= 1'b0;
    read_valid <= 1'b0;

    if (reset || cs_n) begin
      bit_count <= '0;
      command <= '0;
      spi_miso <= 1'b0;
    end else if (rising) begin
      shift_in <= {shift_in[29:0], mosi};
      if (bit_count != 7'(BITS_MAX))
        bit_count <= bit_count + 1'b1;

      if (bit_count == 7'(LAST_COMMAND_BIT))
        command <= {shift_in[6:0], mosi};

      if (bit_count == 7'(LAST_ADDRESS_BIT)) begin
        address <= {shift_in[14:0], mosi};
        read_valid <= reading;
      end

      if (bit_count == 7'(LAST_WRITE_BIT) && command == COMMAND_WRITE) begin
        write_data <= {shift_in, mosi};
        write_valid <= 1'b1;
      end

      // Read data, most significant bit first
      if (reading && bit_count >= 7'(FIRST_READ_LAUNCH) && bit_count <= 7'(LAST_READ_LAUNCH))
        spi_miso <= shift_out[31];
      else
        spi_miso <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_done)
      shift_out <= read_data;
    else if (rising && bit_count >= 7'(FIRST_READ_LAUNCH))
      shift_out <= {shift_out[30:0], 1'b0};
  end

`ifndef SYNTHESIS
  // The register file answers within the dummy byte.
  logic answer_pending;

  always_ff @(posedge clk) begin
    if (reset || cs_n)
      answer_pending <= 1'b0;
    else if (read_valid)
      answer_pending <= 1'b1;
    else if (read_done)
      answer_pending <= 1'b0;
    if (!reset && rising && reading && bit_count == 7'(FIRST_READ_LAUNCH))
      assert (!answer_pending) else $error("spi_slave: read data not ready at the end of the dummy byte");
  end
`endif

endmodule
