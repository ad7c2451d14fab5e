// Normal form of a candidate and its exact compare with the running best, three cycles.
module rti_best_compare (
  input  logic clk,
  input  logic enable,
  input  rti_pkg::candidate_t candidate,
  input  rti_pkg::best_t best,
  output rti_pkg::best_t best_next
);

  import rti_pkg::*;

  localparam int HIGH_BITS = 16;              // R16 keeps 16 leading bits
  localparam int PRODUCT_BITS = 34;           // 2^a * Pc - 2^b * Pb, |.| < 2^33
  localparam int EXPONENT_SUM_BITS = 9;

  // CYCLE 0: NORMAL FORM
  best_t normal;
  logic signed [EXPONENT_SUM_BITS-1:0] exponent_difference;

  assign normal.valid = candidate.valid;
  assign normal.index = candidate.index;
  assign normal.bary_1 = candidate.bary_1;
  assign normal.bary_2 = candidate.bary_2;

  rti_normalize #(
    .WIDTH(NUM_BITS),
    .EXPONENT_BITS(NUM_EXP_BITS)
  ) u_numerator (
    .value(candidate.numerator),
    .mantissa(normal.num_mant),
    .exponent(normal.num_exp)
  );

  rti_normalize #(
    .WIDTH(ABS_DET_BITS),
    .EXPONENT_BITS(DET_EXP_BITS)
  ) u_det (
    .value(candidate.det),
    .mantissa(normal.det_mant),
    .exponent(normal.det_exp)
  );

  // R16(Tc) * R16(Db) carries 2^(eTc + eDb + 32), R16(Tb) * R16(Dc) carries 2^(eTb + eDc + 32).
  assign exponent_difference = EXPONENT_SUM_BITS'(normal.num_exp) + EXPONENT_SUM_BITS'(best.det_exp)
                             - EXPONENT_SUM_BITS'(best.num_exp) - EXPONENT_SUM_BITS'(normal.det_exp);

  best_t candidate_q;
  best_t best_q;
  logic exponent_below_q;        // difference <= -2: candidate closer whatever the mantissas
  logic exponent_near_q;         // difference in -1 .. 1
  logic candidate_doubled_q;     // difference 1
  logic best_doubled_q;          // difference -1

  always_ff @(posedge clk) begin
    if (enable) begin
      candidate_q <= normal;
      best_q <= best;
      exponent_below_q <= exponent_difference <= -2;
      exponent_near_q <= exponent_difference >= -1 && exponent_difference <= 1;
      candidate_doubled_q <= exponent_difference == 1;
      best_doubled_q <= exponent_difference == -1;
    end
  end

  // CYCLE 1: CROSS PRODUCTS
  // Both mantissa products have their top bit in place 30 or 31, so within one exponent step the sign of
  // 2^a * Pc - 2^b * Pb decides, with Pc = hTc * hDb and Pb = hTb * hDc.
  logic [MANT_BITS-1:0] candidate_numerator;
  logic [MANT_BITS-1:0] candidate_det;
  logic [MANT_BITS-1:0] best_numerator;
  logic [MANT_BITS-1:0] best_det;
  logic [HIGH_BITS:0] candidate_factor;
  logic [HIGH_BITS:0] best_factor;
  logic [PRODUCT_BITS-1:0] sum;
  logic [PRODUCT_BITS-1:0] carry;

  assign candidate_numerator = candidate_q.num_mant;
  assign candidate_det = candidate_q.det_mant;
  assign best_numerator = best_q.num_mant;
  assign best_det = best_q.det_mant;
  assign candidate_factor = candidate_doubled_q ? {candidate_numerator[MANT_BITS-1 -: HIGH_BITS], 1'b0}
                                                : {1'b0, candidate_numerator[MANT_BITS-1 -: HIGH_BITS]};
  assign best_factor = best_doubled_q ? {best_numerator[MANT_BITS-1 -: HIGH_BITS], 1'b0}
                                      : {1'b0, best_numerator[MANT_BITS-1 -: HIGH_BITS]};

  rti_booth_sum #(
    .PRODUCTS(2),
    .X_BITS(HIGH_BITS + 2),
    .Y_BITS(HIGH_BITS + 1),
    .WIDTH(PRODUCT_BITS)
  ) u_products (
    .x({1'b0, best_factor, 1'b0, candidate_factor}),
    .y({1'b0, candidate_det[MANT_BITS-1 -: HIGH_BITS], 1'b0, best_det[MANT_BITS-1 -: HIGH_BITS]}),
    .negate(2'b10),
    .addend(1'b0),
    .sum(sum),
    .carry(carry)
  );

  best_t candidate_qq;
  best_t best_qq;
  logic [PRODUCT_BITS-1:0] sum_q;
  logic [PRODUCT_BITS-1:0] carry_q;
  logic exponent_below_qq;
  logic exponent_near_qq;

  always_ff @(posedge clk) begin
    if (enable) begin
      candidate_qq <= candidate_q;
      best_qq <= best_q;
      sum_q <= sum;
      carry_q <= carry;
      exponent_below_qq <= exponent_below_q;
      exponent_near_qq <= exponent_near_q;
    end
  end

  // CYCLE 2: COMPARE AND SELECT
  logic [PRODUCT_BITS-1:0] difference;
  logic closer;
  logic replace;

  assign difference = sum_q + carry_q;
  assign closer = exponent_below_qq | (exponent_near_qq & difference[PRODUCT_BITS-1]);
  assign replace = candidate_qq.valid & (~best_qq.valid | closer);
  assign best_next = replace ? candidate_qq : best_qq;

endmodule
