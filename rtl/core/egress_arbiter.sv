// Stub: egress arbiter of one port
module egress_arbiter
  import synproxy_pkg::*;
(
  input  logic       clk,
  input  logic       reset,
  input  logic       forward_valid,
  output logic       forward_ready,
  input  lane_t      forward_word,
  input  logic       local_valid,
  output logic       local_ready,
  input  lane_t      local_word,
  output logic       tx_valid,
  input  logic       tx_ready,
  output lane_t      tx_word,
  input  logic       tx_backlog_high,
  output logic [1:0] events
);
  assign forward_ready = 1'b0;
  assign local_ready = 1'b0;
  assign tx_valid = 1'b0;
  assign tx_word = '0;
  assign events = '0;
endmodule
