// Conversion of an FP32 ray into the local grid of its subtriangle, in a fixed ten-cycle pipeline.
module rti_ray_convert (
  input  logic clk,
  input  logic reset,
  input  logic in_valid,
  input  logic [255:0] in_record,
  input  logic [3:0] in_entry,
  input  logic in_error,
  input  logic [2:0] in_cause,
  input  logic signed [31:0] in_grid_x,
  input  logic signed [31:0] in_grid_y,
  input  logic signed [31:0] in_grid_z,
  input  logic signed [7:0] in_scale,
  output logic out_valid,
  output rti_pkg::ray_word_t out_word
);

  import rti_pkg::*;

  // Cycle 0, the eight divider stages and the output register make CONVERT_LATENCY
  localparam int SHEAR_STAGES = 8;
  localparam int LATE_STAGES = SHEAR_STAGES - 2;   // origin and zmax are ready after the third divider stage

  // ===========================================================================
  // CYCLE 0: CLASSIFY, DOMINANT AXIS
  // ===========================================================================

  // Record fields
  logic [2:0][31:0] origin_bits;
  logic [2:0][31:0] direction_bits;
  logic [31:0] tmax_bits;
  logic [2:0][31:0] grid;

  assign origin_bits = in_record[95:0];
  assign direction_bits = in_record[191:96];
  assign tmax_bits = in_record[223:192];
  assign grid = {in_grid_z, in_grid_y, in_grid_x};

  // Specials and flushed magnitudes
  logic [2:0] origin_special;
  logic [2:0] direction_special;
  logic [2:0] direction_zero;
  logic [2:0][30:0] direction_magnitude;
  logic tmax_zero;
  logic tmax_infinite;
  logic tmax_invalid;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      origin_special[i] = &origin_bits[i][30:23];
      direction_special[i] = &direction_bits[i][30:23];
      direction_zero[i] = ~|direction_bits[i][30:23];
      direction_magnitude[i] = direction_zero[i] ? 31'd0 : direction_bits[i][30:0];
    end
  end

  assign tmax_zero = ~|tmax_bits[30:23];
  assign tmax_infinite = (&tmax_bits[30:23]) & ~|tmax_bits[22:0];
  assign tmax_invalid = tmax_bits[31] | ((&tmax_bits[30:23]) & |tmax_bits[22:0]);

  // Early cause, binding error first
  logic fp_special;
  logic [2:0] early_cause;

  assign fp_special = |origin_special | |direction_special | tmax_invalid;

  always_comb begin
    if (in_error) begin
      early_cause = in_cause;
    end else if (fp_special) begin
      early_cause = CAUSE_FP_SPECIAL;
    end else if (&direction_zero) begin
      early_cause = CAUSE_ZERO_DIRECTION;
    end else begin
      early_cause = CAUSE_NONE;
    end
  end

  // Dominant axis, ties to z then y
  logic z_over_x;
  logic z_over_y;
  logic y_over_x;
  logic [1:0] axis;

  assign z_over_x = direction_magnitude[2] >= direction_magnitude[0];
  assign z_over_y = direction_magnitude[2] >= direction_magnitude[1];
  assign y_over_x = direction_magnitude[1] >= direction_magnitude[0];

  always_comb begin
    if (z_over_x && z_over_y) begin
      axis = 2'd2;
    end else if (y_over_x) begin
      axis = 2'd1;
    end else begin
      axis = 2'd0;
    end
  end

  // Fraction order of each pair, for the quotient normalisation
  logic [2:0] fraction_above;                   // pair p: fraction p above fraction p+1
  logic [2:0] fraction_equal;

  always_comb begin
    for (int p = 0; p < 3; p++) begin
      fraction_above[p] = direction_bits[p][22:0] > direction_bits[(p + 1) % 3][22:0];
      fraction_equal[p] = direction_bits[p][22:0] == direction_bits[(p + 1) % 3][22:0];
    end
  end

  // Permute the direction by the dominant axis
  logic [1:0][2:0] lane_axis;                  // kx, ky
  logic [2:0] depth_axis;                      // kz one-hot
  logic [1:0] lane_sign;
  logic [1:0] lane_zero;
  logic [1:0][7:0] lane_exponent;
  logic [1:0] lane_at_least;                   // fraction of the lane at least that of kz
  logic [1:0][22:0] lane_fraction;
  logic depth_sign;
  logic [7:0] depth_exponent;
  logic [22:0] depth_fraction;

  always_comb begin
    case (axis)
      2'd0: begin
        lane_axis = {3'b100, 3'b010};
        depth_axis = 3'b001;
        lane_at_least = {fraction_above[2] | fraction_equal[2], ~fraction_above[0]};
      end
      2'd1: begin
        lane_axis = {3'b001, 3'b100};
        depth_axis = 3'b010;
        lane_at_least = {fraction_above[0] | fraction_equal[0], ~fraction_above[1]};
      end
      default: begin
        lane_axis = {3'b010, 3'b001};
        depth_axis = 3'b100;
        lane_at_least = {fraction_above[1] | fraction_equal[1], ~fraction_above[2]};
      end
    endcase
    for (int l = 0; l < 2; l++) begin
      lane_sign[l] = 1'b0;
      lane_zero[l] = 1'b0;
      lane_exponent[l] = '0;
      lane_fraction[l] = '0;
      for (int i = 0; i < 3; i++) begin
        if (lane_axis[l][i]) begin
          lane_sign[l] = direction_bits[i][31];
          lane_zero[l] = direction_zero[i];
          lane_exponent[l] = direction_bits[i][30:23];
          lane_fraction[l] = direction_bits[i][22:0];
        end
      end
    end
    depth_sign = 1'b0;
    depth_exponent = '0;
    depth_fraction = '0;
    for (int i = 0; i < 3; i++) begin
      if (depth_axis[i]) begin
        depth_sign = direction_bits[i][31];
        depth_exponent = direction_bits[i][30:23];
        depth_fraction = direction_bits[i][22:0];
      end
    end
  end

  // Origin alignment: the integer part of O * 2^(8-s) sits at bit 24 of the value shifted left by amount
  logic [2:0][9:0] origin_amount_full;
  logic [2:0][5:0] origin_amount;
  logic [2:0] origin_large;                    // |O * 2^(8-s)| >= 2^43, out of range for any grid origin
  logic [2:0] origin_small;                    // |O * 2^(8-s)| < 1
  logic [2:0] origin_zero;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      origin_amount_full[i] = 10'(origin_bits[i][30:23]) - 10'(signed'(in_scale)) - 10'd118;
      origin_large[i] = !origin_amount_full[i][9] && origin_amount_full[i] >= 10'd44;
      origin_small[i] = origin_amount_full[i][9];
      origin_amount[i] = origin_amount_full[i][5:0];
      origin_zero[i] = ~|origin_bits[i][30:23];
    end
  end

  // Cycle 0 registers
  logic valid_0;
  logic [3:0] entry_0;
  logic [15:0] id_0;
  logic [2:0] early_cause_0;
  logic [1:0] axis_0;
  logic flip_0;
  logic [1:0] lane_sign_0;
  logic [1:0] lane_zero_0;
  logic [1:0][7:0] lane_exponent_0;
  logic [1:0] lane_at_least_0;
  logic [1:0][22:0] lane_fraction_0;
  logic [7:0] depth_exponent_0;
  logic [22:0] depth_fraction_0;
  logic [2:0] origin_sign_0;
  logic [2:0] origin_zero_0;
  logic [2:0][22:0] origin_fraction_0;
  logic [2:0][5:0] origin_amount_0;
  logic [2:0] origin_large_0;
  logic [2:0] origin_small_0;
  logic [2:0][31:0] grid_0;
  logic signed [7:0] scale_0;
  logic [7:0] tmax_exponent_0;
  logic [22:0] tmax_fraction_0;
  logic tmax_zero_0;
  logic tmax_infinite_0;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_0 <= 1'b0;
    end else begin
      valid_0 <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    entry_0 <= in_entry;
    id_0 <= in_record[239:224];
    early_cause_0 <= early_cause;
    axis_0 <= axis;
    flip_0 <= depth_sign;
    lane_sign_0 <= lane_sign;
    lane_zero_0 <= lane_zero;
    lane_exponent_0 <= lane_exponent;
    lane_at_least_0 <= lane_at_least;
    lane_fraction_0 <= lane_fraction;
    depth_exponent_0 <= depth_exponent;
    depth_fraction_0 <= depth_fraction;
    for (int i = 0; i < 3; i++) begin
      origin_sign_0[i] <= origin_bits[i][31];
      origin_fraction_0[i] <= origin_bits[i][22:0];
    end
    origin_zero_0 <= origin_zero;
    origin_amount_0 <= origin_amount;
    origin_large_0 <= origin_large;
    origin_small_0 <= origin_small;
    grid_0 <= grid;
    scale_0 <= in_scale;
    tmax_exponent_0 <= tmax_bits[30:23];
    tmax_fraction_0 <= tmax_bits[22:0];
    tmax_zero_0 <= tmax_zero;
    tmax_infinite_0 <= tmax_infinite;
  end

  // ===========================================================================
  // SHEAR: CYCLES 1 TO 9
  // ===========================================================================

  // With the lane fraction scaled into [1, 2) of the kz fraction, the quotient has 16 bits and the shear is that
  // quotient shifted right by the exponent difference. Equal magnitudes give 2^16 and bypass the divider.
  logic [1:0][8:0] shift_full;
  logic [1:0] lane_tie;
  logic [1:0][4:0] lane_shift;
  logic [1:0][24:0] lane_scaled;
  logic [1:0][39:0] shear_dividend;

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      shift_full[l] = 9'(depth_exponent_0) - 9'(lane_exponent_0[l]) - 9'(lane_at_least_0[l]);
      lane_tie[l] = shift_full[l][8];
      if (lane_tie[l]) begin
        lane_shift[l] = 5'd0;
      end else if (shift_full[l] >= 9'd16) begin
        lane_shift[l] = 5'd16;
      end else begin
        lane_shift[l] = shift_full[l][4:0];
      end
      lane_scaled[l] = lane_at_least_0[l] ? {2'b01, lane_fraction_0[l]} : {1'b1, lane_fraction_0[l], 1'b0};
      shear_dividend[l] = {lane_scaled[l], 15'd0};
    end
  end

  typedef struct packed {
    logic [3:0] entry;
    logic [15:0] id;
    logic [2:0] early_cause;
    logic [1:0] axis;
    logic flip;
    logic [1:0] sign;
    logic [1:0] zero;
    logic [1:0] tie;
    logic [1:0][4:0] shift;
  } shear_payload_t;

  shear_payload_t shear_payload_in;
  shear_payload_t shear_payload;
  logic shear_valid;
  logic [1:0][15:0] shear_quotient;
  logic [1:0][23:0] shear_remainder;

  assign shear_payload_in = '{
    entry: entry_0,
    id: id_0,
    early_cause: early_cause_0,
    axis: axis_0,
    flip: flip_0,
    sign: lane_sign_0,
    zero: lane_zero_0,
    tie: lane_tie,
    shift: lane_shift
  };

  rti_divider #(
    .DIVISOR_BITS(24),
    .QUOTIENT_BITS(16),
    .LANES(2),
    .PAYLOAD_BITS($bits(shear_payload_t))
  ) u_shear_divider (
    .clk(clk),
    .reset(reset),
    .enable(1'b1),
    .valid_in(valid_0),
    .dividend(shear_dividend),
    .divisor({1'b1, depth_fraction_0}),
    .payload_in(shear_payload_in),
    .valid_out(shear_valid),
    .quotient(shear_quotient),
    .remainder(shear_remainder),
    .overflow(),
    .payload_out(shear_payload)
  );

  // ===========================================================================
  // ORIGIN: CYCLES 1 TO 3
  // ===========================================================================

  // Cycle 1: align, and fold the sign in as an inversion and a carry
  logic [2:0][66:0] origin_shifted;
  logic [2:0][42:0] origin_integer;
  logic [2:0] origin_inexact;
  logic [2:0][44:0] origin_folded;
  logic [2:0] origin_carry;
  logic [2:0][32:0] grid_negated;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      origin_shifted[i] = origin_zero_0[i] ? 67'd0 : 67'({1'b1, origin_fraction_0[i]}) << origin_amount_0[i];
      if (origin_small_0[i]) begin
        origin_integer[i] = '0;
        origin_inexact[i] = ~origin_zero_0[i];
      end else begin
        origin_integer[i] = origin_shifted[i][66:24];
        origin_inexact[i] = |origin_shifted[i][23:0];
      end
      origin_folded[i] = origin_sign_0[i] ? ~{2'b00, origin_integer[i]} : {2'b00, origin_integer[i]};
      origin_carry[i] = origin_sign_0[i] & ~origin_inexact[i];
      grid_negated[i] = -{grid_0[i][31], grid_0[i]};
    end
  end

  logic [2:0][44:0] origin_folded_1;
  logic [2:0] origin_carry_1;
  logic [2:0] origin_large_1;
  logic [2:0][32:0] grid_negated_1;
  logic [1:0] axis_1;

  always_ff @(posedge clk) begin
    origin_folded_1 <= origin_folded;
    origin_carry_1 <= origin_carry;
    origin_large_1 <= origin_large_0;
    grid_negated_1 <= grid_negated;
    axis_1 <= axis_0;
  end

  // Cycle 2: W = floor(O * 2^(8-s)) - 256 G
  logic [2:0][44:0] local_origin;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      local_origin[i] = origin_folded_1[i] + {{4{grid_negated_1[i][32]}}, grid_negated_1[i], 8'd0} + {44'd0, origin_carry_1[i]};
    end
  end

  logic [2:0][44:0] local_origin_2;
  logic [2:0] origin_large_2;
  logic [1:0] axis_2;

  always_ff @(posedge clk) begin
    local_origin_2 <= local_origin;
    origin_large_2 <= origin_large_1;
    axis_2 <= axis_1;
  end

  // Cycle 3: range, permute
  logic [2:0] origin_outside;
  logic [2:0][20:0] permuted_origin;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      origin_outside[i] = origin_large_2[i] || !(&local_origin_2[i][44:20] || ~|local_origin_2[i][44:20]);
    end
    case (axis_2)
      2'd0: permuted_origin = {local_origin_2[0][20:0], local_origin_2[2][20:0], local_origin_2[1][20:0]};
      2'd1: permuted_origin = {local_origin_2[1][20:0], local_origin_2[0][20:0], local_origin_2[2][20:0]};
      default: permuted_origin = {local_origin_2[2][20:0], local_origin_2[1][20:0], local_origin_2[0][20:0]};
    endcase
  end

  // ===========================================================================
  // LIMIT: CYCLES 1 TO 3
  // ===========================================================================

  // Cycle 1: carry-save product of tmax and |d[kz]|, right shift k = 288 + s - e_tmax - e_kz of the product
  logic [47:0] product_sum;
  logic [47:0] product_carry;
  logic signed [10:0] limit_shift_full;
  logic limit_saturate;
  logic limit_clear;
  logic [4:0] limit_shift;

  rti_booth_sum #(
    .PRODUCTS(1),
    .X_BITS(25),
    .Y_BITS(25),
    .WIDTH(48)
  ) u_limit_product (
    .x({2'b01, tmax_fraction_0}),
    .y({2'b01, depth_fraction_0}),
    .negate(1'b0),
    .addend(1'b0),
    .sum(product_sum),
    .carry(product_carry)
  );

  assign limit_shift_full = 11'sd288 + 11'(scale_0) - 11'(tmax_exponent_0) - 11'(depth_exponent_0);
  assign limit_saturate = tmax_infinite_0 || (!tmax_zero_0 && limit_shift_full <= 11'sd22);
  assign limit_clear = !tmax_infinite_0 && (tmax_zero_0 || limit_shift_full >= 11'sd48);
  assign limit_shift = 5'(limit_shift_full - 11'sd23);

  logic [47:0] product_sum_1;
  logic [47:0] product_carry_1;
  logic limit_saturate_1;
  logic limit_clear_1;
  logic [4:0] limit_shift_1;

  always_ff @(posedge clk) begin
    product_sum_1 <= product_sum;
    product_carry_1 <= product_carry;
    limit_saturate_1 <= limit_saturate;
    limit_clear_1 <= limit_clear;
    limit_shift_1 <= limit_shift;
  end

  // Cycle 2: sum
  logic [47:0] product;
  logic [24:0] product_kept_2;
  logic limit_saturate_2;
  logic limit_clear_2;
  logic [4:0] limit_shift_2;

  assign product = product_sum_1 + product_carry_1;

  always_ff @(posedge clk) begin
    product_kept_2 <= product[47:23];
    limit_saturate_2 <= limit_saturate_1;
    limit_clear_2 <= limit_clear_1;
    limit_shift_2 <= limit_shift_1;
  end

  // Cycle 3: shift, saturate
  logic [24:0] limit_shifted;
  logic [ZMAX_BITS-1:0] zmax;

  assign limit_shifted = product_kept_2 >> limit_shift_2;

  always_comb begin
    if (limit_clear_2) begin
      zmax = '0;
    end else if (limit_saturate_2 || limit_shifted[24]) begin
      zmax = '1;
    end else begin
      zmax = limit_shifted[23:0];
    end
  end

  // ===========================================================================
  // ALIGN WITH THE SHEAR: CYCLES 4 TO 9
  // ===========================================================================

  typedef struct packed {
    logic outside;
    logic [2:0][20:0] origin;                   // kz, ky, kx
    logic [ZMAX_BITS-1:0] zmax;
  } late_t;

  late_t late_pipe [LATE_STAGES];

  always_ff @(posedge clk) begin
    late_pipe[0] <= '{outside: |origin_outside, origin: permuted_origin, zmax: zmax};
    for (int k = 1; k < LATE_STAGES; k++) begin
      late_pipe[k] <= late_pipe[k-1];
    end
  end

  // ===========================================================================
  // CYCLE 9: SHEAR SIGN AND FLOOR, CAUSE, OUTPUT
  // ===========================================================================

  logic [1:0][15:0] shear_kept;
  logic [1:0] shear_inexact;
  logic [1:0][16:0] shear_magnitude;
  logic [1:0][SHEAR_BITS-1:0] shear;
  logic [2:0] cause;
  late_t late;

  assign late = late_pipe[LATE_STAGES-1];

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      shear_kept[l] = shear_quotient[l] >> shear_payload.shift[l];
      shear_inexact[l] = |shear_remainder[l] || |(shear_quotient[l] & ~(16'hffff << shear_payload.shift[l]));
      shear_magnitude[l] = shear_payload.tie[l] ? 17'h10000 : {1'b0, shear_kept[l]};
      if (shear_payload.zero[l]) begin
        shear[l] = '0;
      end else if (shear_payload.sign[l]) begin
        shear[l] = ~{1'b0, shear_magnitude[l]} + {17'd0, ~shear_inexact[l] | shear_payload.tie[l]};
      end else begin
        shear[l] = {1'b0, shear_magnitude[l]};
      end
    end
    if (shear_payload.early_cause != CAUSE_NONE) begin
      cause = shear_payload.early_cause;
    end else if (late.outside) begin
      cause = CAUSE_ORIGIN_RANGE;
    end else begin
      cause = CAUSE_NONE;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= shear_valid;
    end
  end

  // Error rays keep only their ID and cause
  always_ff @(posedge clk) begin
    out_word <= '0;
    out_word.entry <= shear_payload.entry;
    out_word.ray.valid <= 1'b1;
    out_word.ray.id <= shear_payload.id;
    out_word.ray.cause <= cause;
    if (cause == CAUSE_NONE) begin
      out_word.ray.test <= 1'b1;
      out_word.ray.axis <= shear_payload.axis;
      out_word.ray.flip <= shear_payload.flip;
      out_word.ray.shear_x <= shear[0];
      out_word.ray.shear_y <= shear[1];
      out_word.ray.origin_x <= late.origin[0];
      out_word.ray.origin_y <= late.origin[1];
      out_word.ray.origin_z <= late.origin[2];
      out_word.ray.zmax <= late.zmax;
    end
  end

endmodule
