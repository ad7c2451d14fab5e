// Radix-4 Booth partial products of a signed multiplicand and a signed multiplier.
module rti_booth_partial_products #(
  parameter int X_BITS = 8,  // multiplicand, signed
  parameter int Y_BITS = 8   // multiplier, signed
) (
  input  logic [X_BITS-1:0] x,
  input  logic [Y_BITS-1:0] y,
  input  logic negate,                                          // product -x*y
  output logic [((Y_BITS + 1) / 2) * (X_BITS + 1) - 1:0] rows,  // row i weighs 4^i, top bit is its inverted sign
  output logic [((Y_BITS + 1) / 2) - 1:0] negative              // +1 at the lowest bit of row i
);

  localparam int DIGITS = (Y_BITS + 1) / 2;
  localparam int ROW_BITS = X_BITS + 1;

  logic [2*DIGITS:0] multiplier;
  logic [ROW_BITS-1:0] single;
  logic [ROW_BITS-1:0] double;

  assign multiplier = {{(2*DIGITS - Y_BITS){y[Y_BITS-1]}}, y, 1'b0};
  assign single = {x[X_BITS-1], x};
  assign double = {x, 1'b0};

  // DIGITS
  // Each row is the digit's multiple in ROW_BITS two's complement bits. Its sign bit is inverted, and the summing
  // tree adds -2^X_BITS for every row, so no row needs sign extension.
  for (genvar i = 0; i < DIGITS; i++) begin : digit
    logic [2:0] triple;
    logic one;
    logic two;
    logic minus;
    logic [ROW_BITS-1:0] pattern;

    assign triple = multiplier[2*i +: 3];
    assign one = triple[1] ^ triple[0];
    assign two = (triple[2] & ~triple[1] & ~triple[0]) | (~triple[2] & triple[1] & triple[0]);
    assign minus = triple[2] ^ negate;
    assign pattern = ({ROW_BITS{one}} & single | {ROW_BITS{two}} & double) ^ {ROW_BITS{minus}};
    assign rows[i*ROW_BITS +: ROW_BITS] = {~pattern[ROW_BITS-1], pattern[ROW_BITS-2:0]};
    assign negative[i] = minus;
  end

endmodule
