// Stub: SPI host bus, registers, counters and keys
module host_interface
  import synproxy_pkg::*;
#(
  parameter bit IPV6_ENABLE = 1'b0
) (
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     spi_sck,
  input  logic                     spi_cs_n,
  input  logic                     spi_mosi,
  output logic                     spi_miso,
  output logic                     irq_n,
  input  logic                     tick,
  input  logic [31:0]              time_ticks,
  input  logic [31:0]              slot_counter,
  output link_config_t [LINKS-1:0] link_config,
  output logic [31:0]              tick_cycles,
  output logic                     time_load,
  output logic [31:0]              time_load_value,
  output logic                     slot_load,
  output logic [31:0]              slot_load_value,
  output logic [127:0]             key_current,
  output logic [127:0]             key_previous,
  output logic                     key_id_current,
  input  logic [COUNTERS-1:0]      counter_events,
  input  logic [31:0]              status
);
  assign spi_miso = 1'b0;
  assign irq_n = 1'b1;
  assign link_config = '0;
  assign tick_cycles = 32'(DEFAULT_TICK_CYCLES);
  assign time_load = 1'b0;
  assign time_load_value = '0;
  assign slot_load = 1'b0;
  assign slot_load_value = '0;
  assign key_current = '0;
  assign key_previous = '0;
  assign key_id_current = 1'b0;
endmodule
