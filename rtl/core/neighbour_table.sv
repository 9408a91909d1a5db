// Neighbour table of a link: MAC pair and VLAN tag learnt from validated ACKs
module neighbour_table
  import cookie_common_pkg::*;
#(
  parameter int INDEX_W = 9
) (
  input  logic               clk,
  input  logic               write_valid,
  input  logic [INDEX_W-1:0] write_index,
  input  neighbour_t         write_entry,
  input  logic [INDEX_W-1:0] read_index,
  output neighbour_t         read_entry      // one cycle after read_index
);
  // A read of the entry being written is undefined; the reader discards it.
  (* no_rw_check *) neighbour_t entries [1 << INDEX_W];

  always_ff @(posedge clk) begin
    if (write_valid) entries[write_index] <= write_entry;
  end

  always_ff @(posedge clk) begin
    read_entry <= entries[read_index];
  end

endmodule
