// Normal form of a positive integer: its 32 leading bits and the exponent of their lowest bit.
module rti_normalize #(
  parameter int WIDTH = 68,
  parameter int EXPONENT_BITS = 7
) (
  input  logic [WIDTH-1:0] value,
  output logic [rti_pkg::MANT_BITS-1:0] mantissa,    // value / 2^exponent, in [2^31, 2^32) for a nonzero value
  output logic signed [EXPONENT_BITS-1:0] exponent   // bitlen(value) - 32
);

  localparam int MANT_BITS = rti_pkg::MANT_BITS;
  localparam int SHIFTED_BITS = WIDTH > MANT_BITS ? WIDTH : MANT_BITS;
  localparam int COUNT_BITS = $clog2(WIDTH+1);

  logic [COUNT_BITS-1:0] zeros;
  logic [SHIFTED_BITS-1:0] shifted;

  rti_leading_zeros #(
    .WIDTH(WIDTH)
  ) u_zeros (
    .value(value),
    .count(zeros)
  );

  assign shifted = {value, {(SHIFTED_BITS - WIDTH){1'b0}}} << zeros;
  assign mantissa = shifted[SHIFTED_BITS-1 -: MANT_BITS];
  assign exponent = EXPONENT_BITS'(WIDTH - MANT_BITS) - EXPONENT_BITS'(zeros);

endmodule
