// Inside test of one edge function with the top-left tie rule.
module rti_inside_test (
  input  logic signed [rti_pkg::EDGE_BITS-1:0] value,
  input  logic negative,          // det < 0
  input  logic owned_positive,
  input  logic owned_negative,
  output logic enclosed
);

  logic zero;

  assign zero = value == '0;
  assign enclosed = negative ? value[rti_pkg::EDGE_BITS-1] | (zero & owned_negative)
                           : (~value[rti_pkg::EDGE_BITS-1] & ~zero) | (zero & owned_positive);

endmodule
