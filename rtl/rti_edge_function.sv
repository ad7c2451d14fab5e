// Exact edge function of two projected vertices, two cycles.
module rti_edge_function (
  input  logic clk,
  input  logic enable,
  input  rti_pkg::projected_t p,
  input  rti_pkg::projected_t q,
  output logic signed [rti_pkg::EDGE_BITS-1:0] value
);

  import rti_pkg::*;

  // CYCLE 0: PRODUCTS
  // E(P, Q) = P.x * Q.y - P.y * Q.x in carry-save, with P's coordinates Booth coded.
  logic [EDGE_BITS-1:0] sum;
  logic [EDGE_BITS-1:0] carry;

  rti_booth_sum #(
    .PRODUCTS(2),
    .X_BITS(PROJ_BITS),
    .Y_BITS(PROJ_BITS),
    .WIDTH(EDGE_BITS)
  ) u_products (
    .x({q.x, q.y}),
    .y({p.y, p.x}),
    .negate(2'b10),
    .addend(1'b0),
    .sum(sum),
    .carry(carry)
  );

  logic [EDGE_BITS-1:0] sum_q;
  logic [EDGE_BITS-1:0] carry_q;

  always_ff @(posedge clk) begin
    if (enable) begin
      sum_q <= sum;
      carry_q <= carry;
    end
  end

  // CYCLE 1: CARRY PROPAGATION
  assign value = sum_q + carry_q;

endmodule
