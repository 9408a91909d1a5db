// Stub: pipelined ZBT SRAM controller
module zbt_controller
  import synproxy_pkg::*;
#(
  parameter int DATA_W = 72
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
  output logic                     sram_clk_out
);
  assign request_ready = 1'b0;
  assign response_valid = 1'b0;
  assign response = '0;
  assign sram_in_reset = 1'b1;
  assign sram_address = '0;
  assign sram_bw_n = '1;
  assign sram_ce_n = 1'b1;
  assign sram_we_n = 1'b1;
  assign sram_oe_n = 1'b1;
  assign sram_adv_ld = 1'b0;
  assign sram_clk_out = sram_clk;
endmodule
