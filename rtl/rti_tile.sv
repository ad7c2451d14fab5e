// One micro-triangle of the chain: projection, edge functions, candidate and the compare with the running best.
module rti_tile (
  input  logic core_clk,
  input  logic hold,
  input  logic reset_in,
  output logic reset_out,
  input  logic [3:0] index_in,
  output logic [3:0] index_out,
  input  logic [rti_pkg::LEAD_BITS-1:0] lead_in,
  output logic [rti_pkg::LEAD_BITS-1:0] lead_out,
  input  logic [rti_pkg::TRAIL_BITS-1:0] trail_in,
  output logic [rti_pkg::TRAIL_BITS-1:0] trail_out,
  input  logic [63:0] bus_in,
  output logic [63:0] bus_out,
  input  logic scan_en_in,
  output logic scan_en_out,
  input  logic [3:0] scan_in,
  output logic [3:0] scan_out
);

  import rti_pkg::*;

  localparam int SUM_BITS = DET_BITS - 1;   // edge functions and det modulo 2^47 hold det exactly

  // CONTROL FLOPS
  logic hold_q;
  logic reset_q;
  logic [3:0] index_q;
  logic [3:0] index_out_q;
  logic [63:0] bus_q;
  logic advance;

  always_ff @(posedge core_clk) begin
    hold_q <= hold;
    reset_q <= reset_in;
    index_q <= index_in;
    index_out_q <= index_in + 4'd1;
    bus_q <= bus_in;
  end

  assign advance = ~hold_q | reset_q;
  assign reset_out = reset_q;
  assign index_out = index_out_q;
  assign bus_out = bus_q;

  // The flow stitches the scan chains, so the RTL only passes the enable along.
  assign scan_en_out = scan_en_in;
  assign scan_out = 4'b0000;

  // INPUT FLOPS
  lead_t lead_q;
  trail_t trail_q;

  always_ff @(posedge core_clk) begin
    if (advance) begin
      lead_q <= lead_t'(lead_in);
      trail_q <= trail_t'(trail_in);
    end
    if (reset_q) begin
      lead_q.ray.valid <= 1'b0;
      lead_q.load.valid <= 1'b0;
      trail_q.candidate.valid <= 1'b0;
      trail_q.best.valid <= 1'b0;
    end
  end

  // TRIANGLE REGISTERS
  logic load_here;
  vertex_t vertex_0;
  vertex_t vertex_1;
  vertex_t vertex_b_0;
  vertex_t vertex_b_1;
  logic exit_edge_0;
  logic exit_edge_1;
  logic vertex_entry_0;
  logic vertex_entry_1;
  logic shared_second_0;
  logic shared_second_1;

  // A frozen beat is written once, at the edge that ends the freeze, so a ray frozen in cycle 0 beside it reads the
  // same triangle as it would without the freeze.
  assign load_here = advance & lead_q.load.valid & (lead_q.load.index == index_q);

  always_ff @(posedge core_clk) begin
    if (load_here && !lead_q.load.bank) begin
      vertex_0 <= lead_q.load.vertex;
      vertex_b_0 <= lead_q.load.vertex_b;
      exit_edge_0 <= lead_q.load.exit_edge;
      vertex_entry_0 <= lead_q.load.vertex_entry;
      shared_second_0 <= lead_q.load.shared_second;
    end
    if (load_here && lead_q.load.bank) begin
      vertex_1 <= lead_q.load.vertex;
      vertex_b_1 <= lead_q.load.vertex_b;
      exit_edge_1 <= lead_q.load.exit_edge;
      vertex_entry_1 <= lead_q.load.vertex_entry;
      shared_second_1 <= lead_q.load.shared_second;
    end
  end

  // CYCLE 0: READ TRIANGLE, PERMUTE, OFFSETS (CYCLES 0 TO 2 IN THE PROJECTION)
  // The ray reads its triangle register here only, because a load may overwrite it in the next cycle.
  vertex_t vertex;
  vertex_t vertex_b;
  logic exit_edge;
  logic vertex_entry;
  logic shared_second;
  projected_t vertex_c;
  projected_t vertex_b_new;
  logic at_vertex_1;

  assign vertex = lead_q.ray.bank ? vertex_1 : vertex_0;
  assign vertex_b = lead_q.ray.bank ? vertex_b_1 : vertex_b_0;
  assign exit_edge = lead_q.ray.bank ? exit_edge_1 : exit_edge_0;
  assign vertex_entry = lead_q.ray.bank ? vertex_entry_1 : vertex_entry_0;
  assign shared_second = lead_q.ray.bank ? shared_second_1 : shared_second_0;

  rti_project u_project (
    .clk(core_clk),
    .enable(advance),
    .vertex(vertex),
    .axis(lead_q.ray.axis),
    .flip(lead_q.ray.flip),
    .shear_x(lead_q.ray.shear_x),
    .shear_y(lead_q.ray.shear_y),
    .origin_x(lead_q.ray.origin_x),
    .origin_y(lead_q.ray.origin_y),
    .origin_z(lead_q.ray.origin_z),
    .projected(vertex_c)
  );

  // A triangle entered at a vertex projects its second new vertex B here. The projection's registers load only for
  // such a ray in its cycle 0 or 1, so that it is idle in a tile entered across an edge, which is the usual case.
  logic project_b_enable;

  assign project_b_enable = advance & (vertex_entry | at_vertex_1);

  rti_project u_project_b (
    .clk(core_clk),
    .enable(project_b_enable),
    .vertex(vertex_b),
    .axis(lead_q.ray.axis),
    .flip(lead_q.ray.flip),
    .shear_x(lead_q.ray.shear_x),
    .shear_y(lead_q.ray.shear_y),
    .origin_x(lead_q.ray.origin_x),
    .origin_y(lead_q.ray.origin_y),
    .origin_z(lead_q.ray.origin_z),
    .projected(vertex_b_new)
  );

  // LEADING PIPELINE
  lead_t lead_1;
  lead_t lead_2;
  logic exit_1;
  logic exit_2;
  logic at_vertex_2;
  logic second_1;
  logic second_2;

  always_ff @(posedge core_clk) begin
    if (advance) begin
      lead_1 <= lead_q;
      lead_2 <= lead_1;
      exit_1 <= exit_edge;
      exit_2 <= exit_1;
      at_vertex_1 <= vertex_entry;
      at_vertex_2 <= at_vertex_1;
      second_1 <= shared_second;
      second_2 <= second_1;
    end
    if (reset_q) begin
      lead_1.ray.valid <= 1'b0;
      lead_1.load.valid <= 1'b0;
      lead_2.ray.valid <= 1'b0;
      lead_2.load.valid <= 1'b0;
    end
  end

  // CYCLE 2: TRIANGLE VERTICES, EXIT EDGE INTO THE LEADING OUTPUT FLOPS
  projected_t vertex_a_2;
  projected_t vertex_b_2;

  assign vertex_a_2 = (at_vertex_2 & second_2) ? lead_2.edge_b : lead_2.edge_a;
  assign vertex_b_2 = at_vertex_2 ? vertex_b_new : lead_2.edge_b;

  lead_t lead_out_q;
  projected_t vertex_a_3;
  projected_t vertex_b_3;
  projected_t vertex_c_3;
  logic signed [PROJ_BITS-1:0] own_a_x_3;     // operands of E_AB, loaded for a triangle entered at a vertex
  logic signed [PROJ_BITS-1:0] own_a_y_3;
  logic signed [PROJ_BITS-1:0] own_b_x_3;
  logic signed [PROJ_BITS-1:0] own_b_y_3;
  logic exit_3;
  logic at_vertex_3;
  logic tested_3;

  always_ff @(posedge core_clk) begin
    if (advance) begin
      lead_out_q.ray <= lead_2.ray;
      lead_out_q.load <= lead_2.load;
      lead_out_q.edge_a <= exit_2 ? vertex_a_2 : vertex_c;
      lead_out_q.edge_b <= exit_2 ? vertex_c : vertex_b_2;
      vertex_a_3 <= vertex_a_2;
      vertex_b_3 <= vertex_b_2;
      vertex_c_3 <= vertex_c;
      exit_3 <= exit_2;
      at_vertex_3 <= at_vertex_2;
      tested_3 <= lead_2.ray.valid & lead_2.ray.test;
    end
    if (reset_q) begin
      lead_out_q.ray.valid <= 1'b0;
      lead_out_q.load.valid <= 1'b0;
      tested_3 <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (advance && at_vertex_2) begin
      own_a_x_3 <= vertex_a_2.x;
      own_a_y_3 <= vertex_a_2.y;
      own_b_x_3 <= vertex_b_2.x;
      own_b_y_3 <= vertex_b_2.y;
    end
  end

  assign lead_out = LEAD_BITS'(lead_out_q);

  // CYCLE 3: EDGE FUNCTION PRODUCTS
  // E_BC = B.x * C.y - B.y * C.x and E_CA = A.y * C.x - A.x * C.y, with the entry edge's coordinates Booth coded.
  // E_AB = A.x * B.y - A.y * B.x is used only by a triangle entered at a vertex, which shares no edge function.
  logic [SUM_BITS-1:0] sum_ab;
  logic [SUM_BITS-1:0] carry_ab;
  logic [SUM_BITS-1:0] sum_bc;
  logic [SUM_BITS-1:0] carry_bc;
  logic [SUM_BITS-1:0] sum_ca;
  logic [SUM_BITS-1:0] carry_ca;

  rti_booth_sum #(
    .PRODUCTS(2),
    .X_BITS(PROJ_BITS),
    .Y_BITS(PROJ_BITS),
    .WIDTH(SUM_BITS)
  ) u_edge_bc (
    .x({vertex_c_3.x, vertex_c_3.y}),
    .y({vertex_b_3.y, vertex_b_3.x}),
    .negate(2'b10),
    .addend(1'b0),
    .sum(sum_bc),
    .carry(carry_bc)
  );

  rti_booth_sum #(
    .PRODUCTS(2),
    .X_BITS(PROJ_BITS),
    .Y_BITS(PROJ_BITS),
    .WIDTH(SUM_BITS)
  ) u_edge_ca (
    .x({vertex_c_3.y, vertex_c_3.x}),
    .y({vertex_a_3.x, vertex_a_3.y}),
    .negate(2'b10),
    .addend(1'b0),
    .sum(sum_ca),
    .carry(carry_ca)
  );

  rti_booth_sum #(
    .PRODUCTS(2),
    .X_BITS(PROJ_BITS),
    .Y_BITS(PROJ_BITS),
    .WIDTH(SUM_BITS)
  ) u_edge_ab (
    .x({own_a_y_3, own_a_x_3}),
    .y({own_b_x_3, own_b_y_3}),
    .negate(2'b10),
    .addend(1'b0),
    .sum(sum_ab),
    .carry(carry_ab)
  );

  // Ownership of each directed edge P to Q for either sign of det: sigma * (Q.y - P.y) < 0, or Q.y = P.y and
  // sigma * (Q.x - P.x) > 0.
  logic [2:0] owned_positive;
  logic [2:0] owned_negative;

  rti_edge_owner u_owner_ab (
    .p(vertex_a_3),
    .q(vertex_b_3),
    .owned_positive(owned_positive[0]),
    .owned_negative(owned_negative[0])
  );

  rti_edge_owner u_owner_bc (
    .p(vertex_b_3),
    .q(vertex_c_3),
    .owned_positive(owned_positive[1]),
    .owned_negative(owned_negative[1])
  );

  rti_edge_owner u_owner_ca (
    .p(vertex_c_3),
    .q(vertex_a_3),
    .owned_positive(owned_positive[2]),
    .owned_negative(owned_negative[2])
  );

  logic [SUM_BITS-1:0] sum_ab_4;
  logic [SUM_BITS-1:0] carry_ab_4;
  logic [SUM_BITS-1:0] sum_bc_4;
  logic [SUM_BITS-1:0] carry_bc_4;
  logic [SUM_BITS-1:0] sum_ca_4;
  logic [SUM_BITS-1:0] carry_ca_4;
  logic [2:0] owned_positive_4;
  logic [2:0] owned_negative_4;
  logic signed [OFFSET_BITS-1:0] depth_a_4;
  logic signed [OFFSET_BITS-1:0] depth_b_4;
  logic signed [OFFSET_BITS-1:0] depth_c_4;
  logic exit_4;
  logic at_vertex_4;
  logic tested_4;

  always_ff @(posedge core_clk) begin
    if (advance) begin
      sum_ab_4 <= sum_ab;
      carry_ab_4 <= carry_ab;
      sum_bc_4 <= sum_bc;
      carry_bc_4 <= carry_bc;
      sum_ca_4 <= sum_ca;
      carry_ca_4 <= carry_ca;
      owned_positive_4 <= owned_positive;
      owned_negative_4 <= owned_negative;
      depth_a_4 <= vertex_a_3.z;
      depth_b_4 <= vertex_b_3.z;
      depth_c_4 <= vertex_c_3.z;
      exit_4 <= exit_3;
      at_vertex_4 <= at_vertex_3;
      tested_4 <= tested_3;
    end
    if (reset_q) begin
      tested_4 <= 1'b0;
    end
  end

  // CYCLE 4: EDGE FUNCTIONS AND DET
  // E_AB comes from the trailing group for a triangle entered across an edge, else from this tile's own products.
  logic [SUM_BITS-1:0] total_ab;
  logic [SUM_BITS-1:0] total_bc;
  logic [SUM_BITS-1:0] total_ca;
  logic [SUM_BITS-1:0] row_ab;
  logic [SUM_BITS-1:0] row_ab_carry;
  logic [SUM_BITS-1:0] det_sum;
  logic [SUM_BITS-1:0] det_carry;
  logic [SUM_BITS-1:0] det;

  assign total_ab = sum_ab_4 + carry_ab_4;
  assign total_bc = sum_bc_4 + carry_bc_4;
  assign total_ca = sum_ca_4 + carry_ca_4;
  assign row_ab = at_vertex_4 ? sum_ab_4 : SUM_BITS'(trail_q.edge_function);
  assign row_ab_carry = at_vertex_4 ? carry_ab_4 : '0;

  rti_compressor_tree #(
    .ROWS(6),
    .WIDTH(SUM_BITS)
  ) u_det (
    .rows({row_ab, row_ab_carry, sum_bc_4, carry_bc_4, sum_ca_4, carry_ca_4}),
    .sum(det_sum),
    .carry(det_carry)
  );

  assign det = det_sum + det_carry;

  logic signed [EDGE_BITS-1:0] edge_ab_5;
  logic signed [EDGE_BITS-1:0] edge_bc_5;
  logic signed [EDGE_BITS-1:0] edge_ca_5;
  logic signed [SUM_BITS-1:0] det_5;
  logic [2:0] owned_positive_5;
  logic [2:0] owned_negative_5;
  logic signed [OFFSET_BITS-1:0] depth_a_5;
  logic signed [OFFSET_BITS-1:0] depth_b_5;
  logic signed [OFFSET_BITS-1:0] depth_c_5;
  logic exit_5;
  logic tested_5;

  always_ff @(posedge core_clk) begin
    if (advance) begin
      edge_ab_5 <= at_vertex_4 ? total_ab[EDGE_BITS-1:0] : trail_q.edge_function;
      edge_bc_5 <= total_bc[EDGE_BITS-1:0];
      edge_ca_5 <= total_ca[EDGE_BITS-1:0];
      det_5 <= det;
      owned_positive_5 <= owned_positive_4;
      owned_negative_5 <= owned_negative_4;
      depth_a_5 <= depth_a_4;
      depth_b_5 <= depth_b_4;
      depth_c_5 <= depth_c_4;
      exit_5 <= exit_4;
      tested_5 <= tested_4;
    end
    if (reset_q) begin
      tested_5 <= 1'b0;
    end
  end

  // CYCLES 4 TO 6: COMPARE OF THE PREVIOUS TILE'S CANDIDATE WITH THE RUNNING BEST
  best_t best_next;

  rti_best_compare u_compare (
    .clk(core_clk),
    .enable(advance),
    .candidate(trail_q.candidate),
    .best(trail_q.best),
    .best_next(best_next)
  );

  // CYCLE 5: SIGN, INSIDE TEST, DISTANCE NUMERATOR PRODUCTS
  logic negative;
  logic [2:0] enclosed;
  logic [ABS_DET_BITS-1:0] det_magnitude;
  logic [EDGE_BITS-1:0] signed_ca;
  logic [EDGE_BITS-1:0] signed_ab;
  logic [EDGE_BITS-1:0] exit_function;
  logic [NUM_BITS-1:0] numerator_sum;
  logic [NUM_BITS-1:0] numerator_carry;

  assign negative = det_5[SUM_BITS-1];
  assign det_magnitude = negative ? ABS_DET_BITS'(-det_5) : ABS_DET_BITS'(det_5);
  assign signed_ca = negative ? -edge_ca_5 : edge_ca_5;
  assign signed_ab = negative ? -edge_ab_5 : edge_ab_5;
  assign exit_function = exit_5 ? -edge_ca_5 : -edge_bc_5;

  rti_inside_test u_inside_ab (
    .value(edge_ab_5),
    .negative(negative),
    .owned_positive(owned_positive_5[0]),
    .owned_negative(owned_negative_5[0]),
    .enclosed(enclosed[0])
  );

  rti_inside_test u_inside_bc (
    .value(edge_bc_5),
    .negative(negative),
    .owned_positive(owned_positive_5[1]),
    .owned_negative(owned_negative_5[1]),
    .enclosed(enclosed[1])
  );

  rti_inside_test u_inside_ca (
    .value(edge_ca_5),
    .negative(negative),
    .owned_positive(owned_positive_5[2]),
    .owned_negative(owned_negative_5[2]),
    .enclosed(enclosed[2])
  );

  // T'' = sigma * (E_BC * A.z + E_CA * B.z + E_AB * C.z): a negative det negates the Booth digits of the depths.
  rti_booth_sum #(
    .PRODUCTS(3),
    .X_BITS(EDGE_BITS),
    .Y_BITS(OFFSET_BITS),
    .WIDTH(NUM_BITS)
  ) u_numerator (
    .x({edge_ab_5, edge_ca_5, edge_bc_5}),
    .y({depth_c_5, depth_b_5, depth_a_5}),
    .negate({3{negative}}),
    .addend(1'b0),
    .sum(numerator_sum),
    .carry(numerator_carry)
  );

  logic [NUM_BITS-1:0] numerator_sum_6;
  logic [NUM_BITS-1:0] numerator_carry_6;
  logic [ABS_DET_BITS-1:0] det_magnitude_6;
  logic [EDGE_BITS-1:0] signed_ca_6;
  logic [EDGE_BITS-1:0] signed_ab_6;
  logic [EDGE_BITS-1:0] exit_function_6;
  logic qualified_6;

  always_ff @(posedge core_clk) begin
    if (advance) begin
      numerator_sum_6 <= numerator_sum;
      numerator_carry_6 <= numerator_carry;
      det_magnitude_6 <= det_magnitude;
      signed_ca_6 <= signed_ca;
      signed_ab_6 <= signed_ab;
      exit_function_6 <= exit_function;
      qualified_6 <= tested_5 & (det_5 != '0) & (&enclosed);
    end
    if (reset_q) begin
      qualified_6 <= 1'b0;
    end
  end

  // CYCLE 6: DISTANCE NUMERATOR AND BARYCENTRIC NUMERATORS
  logic [NUM_BITS-1:0] numerator;
  logic ahead;
  logic [BARY_NUM_BITS-1:0] bary_1;
  logic [BARY_NUM_BITS-1:0] bary_2;

  assign numerator = numerator_sum_6 + numerator_carry_6;
  assign ahead = ~numerator[NUM_BITS-1] & (numerator != '0);

  rti_barycentric_scale u_scale (
    .det(det_magnitude_6),
    .weight_1(signed_ca_6),
    .weight_2(signed_ab_6),
    .scaled_1(bary_1),
    .scaled_2(bary_2)
  );

  // TRAILING OUTPUT FLOPS
  trail_t trail_out_q;

  always_ff @(posedge core_clk) begin
    if (advance) begin
      trail_out_q.edge_function <= exit_function_6;
      trail_out_q.candidate.valid <= qualified_6 & ahead;
      trail_out_q.candidate.index <= index_q;
      trail_out_q.candidate.numerator <= numerator;
      trail_out_q.candidate.det <= det_magnitude_6;
      trail_out_q.candidate.bary_1 <= bary_1;
      trail_out_q.candidate.bary_2 <= bary_2;
      trail_out_q.best <= best_next;
    end
    if (reset_q) begin
      trail_out_q.candidate.valid <= 1'b0;
      trail_out_q.best.valid <= 1'b0;
    end
  end

  assign trail_out = TRAIL_BITS'(trail_out_q);

endmodule
