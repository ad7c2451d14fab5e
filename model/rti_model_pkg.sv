package rti_model_pkg;

  // WIDE INTEGERS
  typedef logic signed [127:0] wide_t;
  typedef logic signed [255:0] huge_t;

  localparam longint ZMAX_LIMIT = (64'sd1 << 24) - 1;

  // ERROR CAUSES
  localparam int CAUSE_NO_SUBTRIANGLE = 1;
  localparam int CAUSE_WAIT_LIMIT = 2;
  localparam int CAUSE_FP_SPECIAL = 3;
  localparam int CAUSE_ZERO_DIRECTION = 4;
  localparam int CAUSE_ORIGIN_RANGE = 5;

  // Converted ray constants
  typedef struct {
    int cause;                // 0 when the ray is tested
    int kz;
    int kx;
    int ky;
    bit flip;
    longint shear_x;
    longint shear_y;
    longint origin[3];        // W of each world axis, 2^-8 grid
    longint origin_x;         // W[kx]
    longint origin_y;         // W[ky]
    longint origin_z;         // W[kz]
    longint zmax;
    logic [15:0] id;
  } ray_t;

  // Projected vertex
  typedef struct {
    longint x;
    longint y;
    longint z;
  } point_t;

  // Candidate of one micro-triangle
  typedef struct {
    bit valid;
    int index;
    wide_t numerator;         // T''
    longint det;              // D
    longint bary_1;           // n1
    longint bary_2;           // n2
  } candidate_t;

  // Running best in normal form
  typedef struct {
    bit valid;
    int index;
    longint num_mant;
    int num_exp;
    longint det_mant;
    int det_exp;
    longint bary_1;
    longint bary_2;
  } best_t;

  // Edge functions of one micro-triangle
  typedef struct {
    longint edge_ab;
    longint edge_bc;
    longint edge_ca;
    longint det;
  } edges_t;

  // INTEGER HELPERS
  // The larger functions carry the simulator's no_inline_task pragma, since each call would otherwise get its own
  // copy and the bench's build would grow many times over.
  function automatic wide_t floor_div(wide_t numerator, wide_t denominator);
    /* verilator no_inline_task */
    wide_t magnitude;
    wide_t quotient;
    if (numerator >= 0) return numerator / denominator;
    magnitude = -numerator;
    quotient = magnitude / denominator;
    if (quotient * denominator != magnitude) quotient = quotient + 1;
    return -quotient;
  endfunction

  // floor(value * 2^shift)
  function automatic wide_t floor_shift(wide_t value, int shift);
    if (shift >= 0) return value <<< shift;
    if (shift < -126) return (value < 0) ? -1 : 0;
    return value >>> (-shift);
  endfunction

  function automatic int bitlen(wide_t value);
    /* verilator no_inline_task */
    for (int i = 126; i >= 0; i--) begin
      if (value[i]) return i + 1;
    end
    return 0;
  endfunction

  function automatic longint min_long(longint a, longint b);
    return (a < b) ? a : b;
  endfunction

  function automatic longint sign_of(longint value);
    return (value < 0) ? -1 : 1;
  endfunction

  // FP32 FIELDS
  function automatic bit fp_is_special(logic [31:0] bits);
    return bits[30:23] == 8'hff;
  endfunction

  function automatic bit fp_is_nan(logic [31:0] bits);
    return bits[30:23] == 8'hff && bits[22:0] != 0;
  endfunction

  function automatic bit fp_is_zero(logic [31:0] bits);
    return bits[30:23] == 8'h00;
  endfunction

  // Signed significand of a finite FP32 value, value = significand * 2^(exponent - 150)
  function automatic longint fp_significand(logic [31:0] bits);
    longint magnitude;
    if (fp_is_zero(bits)) return 0;
    magnitude = longint'({1'b1, bits[22:0]});
    return bits[31] ? -magnitude : magnitude;
  endfunction

  function automatic int fp_exponent(logic [31:0] bits);
    return int'(bits[30:23]) - 150;
  endfunction

  // Magnitude key for comparisons after the flush
  function automatic longint fp_magnitude_key(logic [31:0] bits);
    if (fp_is_zero(bits)) return 0;
    return longint'(bits[30:0]);
  endfunction

  // FP32 bits of a double, truncated toward zero; values below the normal range become zero
  function automatic logic [31:0] fp32_from_real(real value);
    /* verilator no_inline_task */
    logic [63:0] bits;
    int exponent;
    bits = $realtobits(value);
    exponent = int'(bits[62:52]) - 1023 + 127;
    if (bits[62:52] == 0 || exponent <= 0) return {bits[63], 31'd0};
    if (exponent >= 255) return {bits[63], 8'hff, 23'd0};
    return {bits[63], exponent[7:0], bits[51:29]};
  endfunction

  // FP32 bits of the exact value integer * 2^shift; the integer must have at most 24 significant bits
  function automatic logic [31:0] fp32_exact(longint value, int shift);
    /* verilator no_inline_task */
    longint magnitude;
    int length;
    int exponent;
    logic [23:0] significand;
    if (value == 0) return 32'd0;
    magnitude = (value < 0) ? -value : value;
    length = bitlen(wide_t'(magnitude));
    significand = 24'(magnitude << (24 - length));
    exponent = shift + length - 1 + 127;
    return {value < 0, exponent[7:0], significand[22:0]};
  endfunction

  function automatic real real_from_fp32(logic [31:0] bits);
    real value;
    if (fp_is_zero(bits)) return 0.0;
    value = real'(fp_significand(bits));
    return value * (2.0 ** fp_exponent(bits));
  endfunction

  // RAY CONVERSION
  function automatic ray_t convert_ray(logic [255:0] record, int grid[3], int scale);
    /* verilator no_inline_task */
    ray_t ray;
    logic [31:0] origin[3];
    logic [31:0] direction[3];
    logic [31:0] tmax;
    bit special;
    longint key[3];
    longint num;
    longint den;
    int exponent_x;
    int exponent_y;
    int exponent_z;
    longint product;
    int shift;
    wide_t value;

    for (int i = 0; i < 3; i++) begin
      origin[i] = record[32*i +: 32];
      direction[i] = record[96 + 32*i +: 32];
    end
    tmax = record[223:192];
    ray = '{default: 0};
    ray.origin = '{0, 0, 0};
    ray.id = record[239:224];

    special = fp_is_nan(tmax) || tmax[31];
    for (int i = 0; i < 3; i++) special = special || fp_is_special(origin[i]) || fp_is_special(direction[i]);
    if (special) begin
      ray.cause = CAUSE_FP_SPECIAL;
      return ray;
    end
    if (fp_is_zero(direction[0]) && fp_is_zero(direction[1]) && fp_is_zero(direction[2])) begin
      ray.cause = CAUSE_ZERO_DIRECTION;
      return ray;
    end

    // origin
    for (int i = 0; i < 3; i++) begin
      shift = fp_exponent(origin[i]) + 8 - scale;
      if (shift > 60) shift = 60;
      if (shift < -100) shift = -100;
      value = floor_shift(wide_t'(fp_significand(origin[i])), shift) - 256 * wide_t'(grid[i]);
      if (value < -(wide_t'(1) <<< 20) || value >= (wide_t'(1) <<< 20)) begin
        ray.cause = CAUSE_ORIGIN_RANGE;
        return ray;
      end
      ray.origin[i] = longint'(value);
    end

    // dominant axis
    for (int i = 0; i < 3; i++) key[i] = fp_magnitude_key(direction[i]);
    if (key[2] >= key[0] && key[2] >= key[1]) ray.kz = 2;
    else if (key[1] >= key[0]) ray.kz = 1;
    else ray.kz = 0;
    ray.kx = (ray.kz + 1) % 3;
    ray.ky = (ray.kz + 2) % 3;
    ray.flip = direction[ray.kz][31];

    // shear from the exact quotient
    den = fp_significand(direction[ray.kz]);
    if (den < 0) den = -den;
    exponent_z = fp_exponent(direction[ray.kz]);
    num = fp_significand(direction[ray.kx]);
    exponent_x = fp_exponent(direction[ray.kx]);
    shift = 16 + exponent_x - exponent_z;
    if (shift < -60) shift = -60;
    if (shift >= 0) ray.shear_x = longint'(floor_div(wide_t'(num) <<< shift, wide_t'(den)));
    else ray.shear_x = longint'(floor_div(wide_t'(num), wide_t'(den) <<< (-shift)));
    num = fp_significand(direction[ray.ky]);
    exponent_y = fp_exponent(direction[ray.ky]);
    shift = 16 + exponent_y - exponent_z;
    if (shift < -60) shift = -60;
    if (shift >= 0) ray.shear_y = longint'(floor_div(wide_t'(num) <<< shift, wide_t'(den)));
    else ray.shear_y = longint'(floor_div(wide_t'(num), wide_t'(den) <<< (-shift)));

    ray.origin_x = ray.origin[ray.kx];
    ray.origin_y = ray.origin[ray.ky];
    ray.origin_z = ray.origin[ray.kz];

    // limit
    if (tmax[30:23] == 8'hff) begin
      ray.zmax = ZMAX_LIMIT;
    end else if (fp_is_zero(tmax)) begin
      ray.zmax = 0;
    end else begin
      product = fp_significand(tmax) * den;
      shift = fp_exponent(tmax) + exponent_z + 12 - scale;
      if (shift > 40) shift = 40;
      if (shift < -120) shift = -120;
      value = floor_shift(wide_t'(product), shift);
      ray.zmax = (value > wide_t'(ZMAX_LIMIT)) ? ZMAX_LIMIT : longint'(value);
    end
    return ray;
  endfunction

  // PROJECTION
  function automatic point_t project(int vertex[3], ray_t ray);
    /* verilator no_inline_task */
    point_t p;
    longint ax;
    longint ay;
    longint az;
    ax = 256 * longint'(vertex[ray.kx]) - ray.origin_x;
    ay = 256 * longint'(vertex[ray.ky]) - ray.origin_y;
    az = 256 * longint'(vertex[ray.kz]) - ray.origin_z;
    if (ray.flip) az = -az;
    p.x = ax - ((ray.shear_x * az) >>> 16);
    p.y = ay - ((ray.shear_y * az) >>> 16);
    p.z = az;
    return p;
  endfunction

  // EDGE FUNCTIONS
  function automatic longint edge_function(point_t p, point_t q);
    return p.x * q.y - p.y * q.x;
  endfunction

  function automatic edges_t edges(point_t a, point_t b, point_t c);
    /* verilator no_inline_task */
    edges_t e;
    e.edge_ab = edge_function(a, b);
    e.edge_bc = edge_function(b, c);
    e.edge_ca = edge_function(c, a);
    e.det = e.edge_ab + e.edge_bc + e.edge_ca;
    return e;
  endfunction

  // TOP-LEFT RULE
  function automatic bit owns_edge(point_t p, point_t q, longint sigma);
    if (sigma * (q.y - p.y) < 0) return 1;
    return q.y == p.y && sigma * (q.x - p.x) > 0;
  endfunction

  function automatic bit inside_edge(point_t p, point_t q, longint value, longint sigma);
    if (sigma * value > 0) return 1;
    return value == 0 && owns_edge(p, q, sigma);
  endfunction

  // CANDIDATE
  // A tile may be given the entry edge's function from its neighbour; it equals E(A, B).
  function automatic candidate_t candidate_of(point_t a, point_t b, point_t c, int index, bit tested);
    /* verilator no_inline_task */
    candidate_t cand;
    edges_t e;
    longint sigma;
    wide_t t;
    int shift;
    cand = '{default: 0};
    cand.index = index;
    e = edges(a, b, c);
    if (!tested || e.det == 0) return cand;
    sigma = sign_of(e.det);
    if (!inside_edge(a, b, e.edge_ab, sigma)) return cand;
    if (!inside_edge(b, c, e.edge_bc, sigma)) return cand;
    if (!inside_edge(c, a, e.edge_ca, sigma)) return cand;
    t = wide_t'(e.edge_bc) * wide_t'(a.z) + wide_t'(e.edge_ca) * wide_t'(b.z) + wide_t'(e.edge_ab) * wide_t'(c.z);
    t = wide_t'(sigma) * t;
    if (t <= 0) return cand;
    cand.valid = 1;
    cand.numerator = t;
    cand.det = sigma * e.det;
    shift = bitlen(wide_t'(cand.det)) - 18;
    cand.bary_1 = longint'(floor_shift(wide_t'(sigma * e.edge_ca), -shift));
    cand.bary_2 = longint'(floor_shift(wide_t'(sigma * e.edge_ab), -shift));
    return cand;
  endfunction

  // NORMAL FORM
  function automatic void normal_form(wide_t value, output longint mantissa, output int exponent);
    /* verilator no_inline_task */
    exponent = bitlen(value) - 32;
    mantissa = longint'(floor_shift(value, -exponent));
  endfunction

  function automatic best_t best_of(candidate_t cand);
    /* verilator no_inline_task */
    best_t best;
    best.valid = cand.valid;
    best.index = cand.index;
    normal_form(cand.numerator, best.num_mant, best.num_exp);
    normal_form(wide_t'(cand.det), best.det_mant, best.det_exp);
    best.bary_1 = cand.bary_1;
    best.bary_2 = cand.bary_2;
    return best;
  endfunction

  // CLOSEST HIT
  // R16(T''c) * R16(Db) < R16(T''b) * R16(Dc), each side as mantissa product times a power of two
  function automatic bit closer(best_t c, best_t b);
    /* verilator no_inline_task */
    huge_t left;
    huge_t right;
    int left_exp;
    int right_exp;
    int low;
    left = huge_t'(c.num_mant >> 16) * huge_t'(b.det_mant >> 16);
    right = huge_t'(b.num_mant >> 16) * huge_t'(c.det_mant >> 16);
    left_exp = c.num_exp + b.det_exp;
    right_exp = b.num_exp + c.det_exp;
    low = (left_exp < right_exp) ? left_exp : right_exp;
    left = left <<< (left_exp - low);
    right = right <<< (right_exp - low);
    return left < right;
  endfunction

  function automatic best_t compare(candidate_t cand, best_t best);
    /* verilator no_inline_task */
    best_t challenger;
    if (!cand.valid) return best;
    challenger = best_of(cand);
    if (!best.valid || closer(challenger, best)) return challenger;
    return best;
  endfunction

  // RECORDS
  function automatic logic [127:0] error_record(logic [15:0] id, int cause);
    logic [127:0] record;
    record = '0;
    record[15:0] = id;
    record[17] = 1'b1;
    record[20:18] = 3'(cause);
    return record;
  endfunction

  function automatic logic [127:0] result_record(ray_t ray, best_t best);
    /* verilator no_inline_task */
    logic [127:0] record;
    wide_t quotient;
    longint distance;
    longint d18;
    longint b1;
    longint b2;
    int shift;
    record = '0;
    record[15:0] = ray.id;
    if (!best.valid) return record;
    shift = best.num_exp - best.det_exp + 4;
    if (shift >= 0) quotient = (wide_t'(best.num_mant) <<< shift) / wide_t'(best.det_mant);
    else quotient = wide_t'(best.num_mant) / (wide_t'(best.det_mant) <<< (-shift));
    distance = (quotient > wide_t'(ZMAX_LIMIT)) ? ZMAX_LIMIT : longint'(quotient);
    if (distance > ray.zmax) return record;
    d18 = best.det_mant >> 14;
    b1 = min_long(65535, (best.bary_1 << 16) / d18);
    b2 = min_long(65535, (best.bary_2 << 16) / d18);
    record[16] = 1'b1;
    record[24:21] = 4'(best.index);
    record[40:25] = 16'(b1);
    record[56:41] = 16'(b2);
    record[80:57] = 24'(distance);
    record[82:81] = 2'(ray.kz);
    record[83] = ray.flip;
    return record;
  endfunction

  // VERTEX BEATS AND RAY RECORDS
  function automatic logic [255:0] pack_ray(logic [31:0] origin[3], logic [31:0] direction[3], logic [31:0] tmax,
                                            logic [15:0] id, logic [15:0] tag);
    /* verilator no_inline_task */
    logic [255:0] record;
    for (int i = 0; i < 3; i++) begin
      record[32*i +: 32] = origin[i];
      record[96 + 32*i +: 32] = direction[i];
    end
    record[223:192] = tmax;
    record[239:224] = id;
    record[255:240] = tag;
    return record;
  endfunction

  class subtriangle;
    logic [15:0] tag;
    int grid[3];
    int scale;
    int vertex_a[3];
    int vertex_b[3];
    int vertex_c[16][3];
    bit exit_edge[16];
    bit vertex_entry[16];        // beats 1 to 15: shares only one vertex with the triangle before
    bit shared_second[16];       // with vertex_entry: A is the passed edge's second vertex
    int second_vertex[16][3];    // with vertex_entry: B of the beat
    logic [255:0] filler[16];   // bits that are stored and not used
    int tri_a[16][3];
    int tri_b[16][3];
    int tri_c[16][3];

    function new(logic [15:0] tag = 0);
      this.tag = tag;
      scale = 0;
      for (int i = 0; i < 3; i++) begin
        grid[i] = 0;
        vertex_a[i] = 0;
        vertex_b[i] = 0;
      end
      for (int k = 0; k < 16; k++) begin
        exit_edge[k] = 0;
        vertex_entry[k] = 0;
        shared_second[k] = 0;
        filler[k] = '0;
        for (int i = 0; i < 3; i++) begin
          vertex_c[k][i] = 0;
          second_vertex[k][i] = 0;
        end
      end
    endfunction

    // Triangle k gets the exit edge of triangle k-1 as (P, Q): (C, B) for exit edge 0, (A, C) for exit edge 1. It is
    // (P, Q, C) when entered across that edge, and (P or Q, B, C) when entered at one of its vertices.
    function void derive();
      int passed_p[3];
      int passed_q[3];
      for (int i = 0; i < 3; i++) begin
        tri_a[0][i] = vertex_a[i];
        tri_b[0][i] = vertex_b[i];
        tri_c[0][i] = vertex_c[0][i];
      end
      for (int k = 1; k < 16; k++) begin
        for (int i = 0; i < 3; i++) begin
          if (exit_edge[k-1] == 0) begin
            passed_p[i] = tri_c[k-1][i];
            passed_q[i] = tri_b[k-1][i];
          end else begin
            passed_p[i] = tri_a[k-1][i];
            passed_q[i] = tri_c[k-1][i];
          end
          if (!vertex_entry[k]) begin
            tri_a[k][i] = passed_p[i];
            tri_b[k][i] = passed_q[i];
          end else begin
            tri_a[k][i] = shared_second[k] ? passed_q[i] : passed_p[i];
            tri_b[k][i] = second_vertex[k][i];
          end
          tri_c[k][i] = vertex_c[k][i];
        end
      end
    endfunction

    function logic [255:0] beat(int k);
      logic [255:0] data;
      data = filler[k];
      data[3:0] = 4'(k);
      data[4] = exit_edge[k];
      data[15:5] = 11'(vertex_c[k][0]);
      data[26:16] = 11'(vertex_c[k][1]);
      data[37:27] = 11'(vertex_c[k][2]);
      if (k == 0) begin
        data[48:38] = 11'(vertex_a[0]);
        data[59:49] = 11'(vertex_a[1]);
        data[70:60] = 11'(vertex_a[2]);
        data[81:71] = 11'(vertex_b[0]);
        data[92:82] = 11'(vertex_b[1]);
        data[103:93] = 11'(vertex_b[2]);
        data[119:104] = tag;
        data[151:120] = grid[0];
        data[183:152] = grid[1];
        data[215:184] = grid[2];
        data[223:216] = 8'(scale);
      end else begin
        data[38] = vertex_entry[k];
        if (vertex_entry[k]) begin
          data[39] = shared_second[k];
          data[81:71] = 11'(second_vertex[k][0]);
          data[92:82] = 11'(second_vertex[k][1]);
          data[103:93] = 11'(second_vertex[k][2]);
        end
      end
      return data;
    endfunction

    // Rebuild the fields from beats as the block reads them
    function void from_beats(logic [255:0] beats[16]);
      for (int k = 0; k < 16; k++) begin
        filler[k] = beats[k];
        exit_edge[k] = beats[k][4];
        vertex_c[k][0] = int'(beats[k][15:5]);
        vertex_c[k][1] = int'(beats[k][26:16]);
        vertex_c[k][2] = int'(beats[k][37:27]);
        vertex_entry[k] = k > 0 && beats[k][38];
        shared_second[k] = vertex_entry[k] && beats[k][39];
        for (int i = 0; i < 3; i++) second_vertex[k][i] = vertex_entry[k] ? int'(beats[k][71 + 11*i +: 11]) : 0;
      end
      vertex_a[0] = int'(beats[0][48:38]);
      vertex_a[1] = int'(beats[0][59:49]);
      vertex_a[2] = int'(beats[0][70:60]);
      vertex_b[0] = int'(beats[0][81:71]);
      vertex_b[1] = int'(beats[0][92:82]);
      vertex_b[2] = int'(beats[0][103:93]);
      tag = beats[0][119:104];
      grid[0] = int'($signed(beats[0][151:120]));
      grid[1] = int'($signed(beats[0][183:152]));
      grid[2] = int'($signed(beats[0][215:184]));
      scale = int'($signed(beats[0][223:216]));
      derive();
    endfunction
  endclass

  // WHOLE RAY
  // Record of a ray bound to its subtriangle: conversion, 16 candidates in tile order, result
  function automatic logic [127:0] trace(logic [255:0] record, subtriangle st);
    /* verilator no_inline_task */
    ray_t ray;
    best_t best;
    candidate_t cand;
    point_t a;
    point_t b;
    point_t c;
    ray = convert_ray(record, st.grid, st.scale);
    if (ray.cause != 0) return error_record(ray.id, ray.cause);
    best = '{default: 0};
    for (int k = 0; k < 16; k++) begin
      a = project(st.tri_a[k], ray);
      b = project(st.tri_b[k], ray);
      c = project(st.tri_c[k], ray);
      cand = candidate_of(a, b, c, k, 1'b1);
      best = compare(cand, best);
    end
    return result_record(ray, best);
  endfunction

  // Hit record fields
  function automatic string record_text(logic [127:0] record);
    /* verilator no_inline_task */
    return $sformatf("id=%04h hit=%0d err=%0d cause=%0d tri=%0d b1=%0d b2=%0d dist=%0d axis=%0d flip=%0d rsv=%0h",
                     record[15:0], record[16], record[17], record[20:18], record[24:21], record[40:25],
                     record[56:41], record[80:57], record[82:81], record[83], record[127:84]);
  endfunction

endpackage
