// Stub: splice-table lookup engine
module splice_lookup
  import synproxy_pkg::*;
#(
  parameter bit IPV6_ENABLE = 1'b0
) (
  input  logic                              clk,
  input  logic                              reset,
  input  logic [REQUESTERS-1:0]             request_valid,
  output logic [REQUESTERS-1:0]             request_ready,
  input  splice_request_t [REQUESTERS-1:0]  request,
  output logic [REQUESTERS-1:0]             response_valid,
  output splice_response_t                  response,
  output logic                              sram_request_valid,
  input  logic                              sram_request_ready,
  output sram_request_t                     sram_request,
  input  logic                              sram_response_valid,
  input  sram_response_t                    sram_response,
  input  logic                              sram_in_reset,
  output logic [LOOKUP_COUNTERS-1:0]        events
);
  assign request_ready = '0;
  assign response_valid = '0;
  assign response = '0;
  assign sram_request_valid = 1'b0;
  assign sram_request = '0;
  assign events = '0;
endmodule
