// Lowest set bit of a vector as a one-hot, in a fixed shallow structure
//
// Bits are taken in groups of three. The OR of each group and the OR of all groups below it are
// kept as nets, so that LUT mapping cannot fold the prefix ORs into one long chain, and each
// output bit then tests its own group's lower bits and the groups below.
module splice_first_one #(
  parameter int N = 12
) (
  input  logic [N-1:0] vector,
  output logic [N-1:0] first
);

  localparam int GROUPS = (N + 2) / 3;

  logic [3*GROUPS-1:0] padded;
  (* keep *) logic [GROUPS-1:0] group_any;
  (* keep *) logic [GROUPS-1:0] group_below;

  assign padded = (3 * GROUPS)'(vector);

  always_comb begin
    for (int g = 0; g < GROUPS; g++) group_any[g] = padded[3 * g +: 3] != 3'b000;
    for (int g = 0; g < GROUPS; g++) group_below[g] = (group_any & ((GROUPS'(1) << g) - 1'b1)) != '0;
    for (int i = 0; i < N; i++) begin
      first[i] = vector[i] && !group_below[i / 3];
      for (int j = 3 * (i / 3); j < i; j++) first[i] &= !vector[j];
    end
  end

endmodule
