// Round-robin choice: the lowest request at or above the pointer, else the lowest request
//
// The two searches run side by side and a flag chooses between them, which is shallower than one
// search over the doubled vector.
module splice_pointer_pick #(
  parameter int N = 12
) (
  input  logic [N-1:0] request,
  input  logic [N-1:0] above,      // pointer mask: ones at and above the pointer
  output logic [N-1:0] grant
);

  logic [N-1:0] masked, masked_first, plain_first;
  (* keep *) logic masked_any;

  assign masked = request & above;
  assign masked_any = masked != '0;

  splice_first_one #(.N(N)) masked_search (.vector(masked), .first(masked_first));
  splice_first_one #(.N(N)) plain_search (.vector(request), .first(plain_first));

  assign grant = masked_any ? masked_first : plain_first;

endmodule
