// Projection of one grid vertex into the ray's sheared frame, three cycles.
module rti_project (
  input  logic clk,
  input  logic enable,
  input  rti_pkg::vertex_t vertex,
  input  logic [1:0] axis,
  input  logic flip,
  input  logic signed [rti_pkg::SHEAR_BITS-1:0] shear_x,
  input  logic signed [rti_pkg::SHEAR_BITS-1:0] shear_y,
  input  logic signed [rti_pkg::ORIGIN_BITS-1:0] origin_x,
  input  logic signed [rti_pkg::ORIGIN_BITS-1:0] origin_y,
  input  logic signed [rti_pkg::ORIGIN_BITS-1:0] origin_z,
  output rti_pkg::projected_t projected
);

  import rti_pkg::*;

  // The shear product carries 16 more fraction bits than px, so the sum is 16 + PROJ_BITS wide.
  localparam int SUM_BITS = 16 + PROJ_BITS;

  // CYCLE 0: PERMUTE AND OFFSETS
  logic [VERTEX_BITS-1:0] grid_x;
  logic [VERTEX_BITS-1:0] grid_y;
  logic [VERTEX_BITS-1:0] grid_z;
  logic signed [OFFSET_BITS-1:0] scaled_x;
  logic signed [OFFSET_BITS-1:0] scaled_y;
  logic signed [OFFSET_BITS-1:0] scaled_z;
  logic signed [OFFSET_BITS-1:0] minuend_z;
  logic signed [OFFSET_BITS-1:0] subtrahend_z;
  logic signed [OFFSET_BITS-1:0] offset_x;
  logic signed [OFFSET_BITS-1:0] offset_y;
  logic signed [OFFSET_BITS-1:0] offset_z;

  always_comb begin
    case (axis)
      2'd0: begin
        grid_x = vertex.y;
        grid_y = vertex.z;
        grid_z = vertex.x;
      end
      2'd1: begin
        grid_x = vertex.z;
        grid_y = vertex.x;
        grid_z = vertex.y;
      end
      default: begin
        grid_x = vertex.x;
        grid_y = vertex.y;
        grid_z = vertex.z;
      end
    endcase
  end

  assign scaled_x = {3'b000, grid_x, 8'h00};
  assign scaled_y = {3'b000, grid_y, 8'h00};
  assign scaled_z = {3'b000, grid_z, 8'h00};
  assign offset_x = scaled_x - OFFSET_BITS'(origin_x);
  assign offset_y = scaled_y - OFFSET_BITS'(origin_y);

  // A flipped axis subtracts the other way round, so the negation costs no adder.
  assign minuend_z = flip ? OFFSET_BITS'(origin_z) : scaled_z;
  assign subtrahend_z = flip ? scaled_z : OFFSET_BITS'(origin_z);
  assign offset_z = minuend_z - subtrahend_z;

  logic signed [OFFSET_BITS-1:0] offset_x_q;
  logic signed [OFFSET_BITS-1:0] offset_y_q;
  logic signed [OFFSET_BITS-1:0] offset_z_q;
  logic signed [SHEAR_BITS-1:0] shear_x_q;
  logic signed [SHEAR_BITS-1:0] shear_y_q;

  always_ff @(posedge clk) begin
    if (enable) begin
      offset_x_q <= offset_x;
      offset_y_q <= offset_y;
      offset_z_q <= offset_z;
      shear_x_q <= shear_x;
      shear_y_q <= shear_y;
    end
  end

  // CYCLE 1: SHEAR PRODUCTS
  // px = ax - floor(Sx * az / 2^16) is bits 16 and up of ax * 2^16 + (2^16 - 1) - Sx * az, which one tree forms in
  // carry-save from the Booth rows of -Sx * az, the offset row and a constant.
  logic [SUM_BITS-1:0] sum_x;
  logic [SUM_BITS-1:0] carry_x;
  logic [SUM_BITS-1:0] sum_y;
  logic [SUM_BITS-1:0] carry_y;

  rti_booth_sum #(
    .PRODUCTS(1),
    .X_BITS(OFFSET_BITS),
    .Y_BITS(SHEAR_BITS),
    .WIDTH(SUM_BITS),
    .ADDEND(1'b1),
    .ADDEND_BITS(OFFSET_BITS),
    .ADDEND_SHIFT(16),
    .CONSTANT(SUM_BITS'(16'hFFFF))
  ) u_shear_x (
    .x(offset_z_q),
    .y(shear_x_q),
    .negate(1'b1),
    .addend(offset_x_q),
    .sum(sum_x),
    .carry(carry_x)
  );

  rti_booth_sum #(
    .PRODUCTS(1),
    .X_BITS(OFFSET_BITS),
    .Y_BITS(SHEAR_BITS),
    .WIDTH(SUM_BITS),
    .ADDEND(1'b1),
    .ADDEND_BITS(OFFSET_BITS),
    .ADDEND_SHIFT(16),
    .CONSTANT(SUM_BITS'(16'hFFFF))
  ) u_shear_y (
    .x(offset_z_q),
    .y(shear_y_q),
    .negate(1'b1),
    .addend(offset_y_q),
    .sum(sum_y),
    .carry(carry_y)
  );

  logic [SUM_BITS-1:0] sum_x_q;
  logic [SUM_BITS-1:0] carry_x_q;
  logic [SUM_BITS-1:0] sum_y_q;
  logic [SUM_BITS-1:0] carry_y_q;
  logic signed [OFFSET_BITS-1:0] offset_z_qq;

  always_ff @(posedge clk) begin
    if (enable) begin
      sum_x_q <= sum_x;
      carry_x_q <= carry_x;
      sum_y_q <= sum_y;
      carry_y_q <= carry_y;
      offset_z_qq <= offset_z_q;
    end
  end

  // CYCLE 2: CARRY PROPAGATION
  logic [SUM_BITS-1:0] total_x;
  logic [SUM_BITS-1:0] total_y;

  assign total_x = sum_x_q + carry_x_q;
  assign total_y = sum_y_q + carry_y_q;
  assign projected.x = total_x[SUM_BITS-1:16];
  assign projected.y = total_y[SUM_BITS-1:16];
  assign projected.z = offset_z_qq;

endmodule
