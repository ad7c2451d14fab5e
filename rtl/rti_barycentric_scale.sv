// Barycentric numerators scaled so that |det| has 18 significant bits.
module rti_barycentric_scale (
  input  logic [rti_pkg::ABS_DET_BITS-1:0] det,                 // D < 2^46
  input  logic [rti_pkg::EDGE_BITS-1:0] weight_1,               // sigma * E_CA, at most D
  input  logic [rti_pkg::EDGE_BITS-1:0] weight_2,               // sigma * E_AB, at most D
  output logic [rti_pkg::BARY_NUM_BITS-1:0] scaled_1,           // floor(weight_1 / 2^(bitlen(D) - 18))
  output logic [rti_pkg::BARY_NUM_BITS-1:0] scaled_2
);

  localparam int WIDTH = rti_pkg::EDGE_BITS;
  localparam int COUNT_BITS = $clog2(WIDTH + 1);

  // A weight never exceeds D, so shifting it left by D's leading zeros loses nothing, and its 18 top bits are the
  // quotient for either sign of bitlen(D) - 18.
  logic [COUNT_BITS-1:0] zeros;
  logic [WIDTH-1:0] shifted_1;
  logic [WIDTH-1:0] shifted_2;

  rti_leading_zeros #(
    .WIDTH(WIDTH)
  ) u_zeros (
    .value(det[WIDTH-1:0]),
    .count(zeros)
  );

  assign shifted_1 = weight_1 << zeros;
  assign shifted_2 = weight_2 << zeros;
  assign scaled_1 = shifted_1[WIDTH-1 -: rti_pkg::BARY_NUM_BITS];
  assign scaled_2 = shifted_2[WIDTH-1 -: rti_pkg::BARY_NUM_BITS];

endmodule
