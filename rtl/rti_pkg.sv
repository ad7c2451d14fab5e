// Widths and chain formats shared by every unit of the intersector.
package rti_pkg;

  // GRID AND FIXED-POINT WIDTHS
  localparam int VERTEX_BITS = 11;   // unsigned local grid coordinate
  localparam int ORIGIN_BITS = 21;   // signed, 8 fraction bits
  localparam int OFFSET_BITS = 22;   // vertex minus origin, signed, 8 fraction bits
  localparam int SHEAR_BITS = 18;    // signed, 16 fraction bits
  localparam int PROJ_BITS = 23;     // projected x and y, signed, 8 fraction bits
  localparam int EDGE_BITS = 46;     // edge function, signed, 16 fraction bits
  localparam int DET_BITS = 48;      // signed sum of three edge functions
  localparam int ABS_DET_BITS = 47;  // |det|
  localparam int NUM_BITS = 68;      // distance numerator, 24 fraction bits
  localparam int MANT_BITS = 32;     // normalized mantissa of numerator and |det|
  localparam int NUM_EXP_BITS = 7;   // signed exponent of the numerator mantissa
  localparam int DET_EXP_BITS = 6;   // signed exponent of the |det| mantissa
  localparam int BARY_NUM_BITS = 18; // barycentric numerator scaled with |det|
  localparam int ZMAX_BITS = 24;     // Q12.12
  localparam int CAUSE_BITS = 3;

  // FIXED LATENCIES
  localparam int CONVERT_LATENCY = 10;  // rti_ray_convert, input to output

  // ERROR CAUSES
  localparam logic [2:0] CAUSE_NONE = 3'd0;
  localparam logic [2:0] CAUSE_NO_SUBTRIANGLE = 3'd1;
  localparam logic [2:0] CAUSE_WAIT_LIMIT = 3'd2;
  localparam logic [2:0] CAUSE_FP_SPECIAL = 3'd3;
  localparam logic [2:0] CAUSE_ZERO_DIRECTION = 3'd4;
  localparam logic [2:0] CAUSE_ORIGIN_RANGE = 3'd5;

  // VERTEX BEAT
  typedef struct packed {
    logic [VERTEX_BITS-1:0] z;
    logic [VERTEX_BITS-1:0] y;
    logic [VERTEX_BITS-1:0] x;
  } vertex_t;

  // Projected vertex: x and y after the shear, z is the flipped offset
  typedef struct packed {
    logic signed [OFFSET_BITS-1:0] z;
    logic signed [PROJ_BITS-1:0] y;
    logic signed [PROJ_BITS-1:0] x;
  } projected_t;

  // Converted ray as the launcher sends it down the chain
  typedef struct packed {
    logic valid;
    logic test;                                 // 0: error ray, passes untested
    logic bank;                                 // triangle register bank
    logic [1:0] axis;                           // dominant axis kz
    logic flip;                                 // direction along kz is negative
    logic signed [SHEAR_BITS-1:0] shear_x;
    logic signed [SHEAR_BITS-1:0] shear_y;
    logic signed [ORIGIN_BITS-1:0] origin_x;    // component kx
    logic signed [ORIGIN_BITS-1:0] origin_y;    // component ky
    logic signed [ORIGIN_BITS-1:0] origin_z;    // component kz
    logic [15:0] id;
    logic [ZMAX_BITS-1:0] zmax;
    logic [CAUSE_BITS-1:0] cause;
  } ray_t;

  // Load beat for one tile's triangle register
  typedef struct packed {
    logic valid;
    logic bank;
    logic [3:0] index;
    logic exit_edge;                            // 0: B to C, 1: C to A
    logic vertex_entry;                         // shares only vertex A with the triangle before
    logic shared_second;                        // with vertex_entry: A is the passed edge's second vertex
    vertex_t vertex_b;                          // with vertex_entry: the second new vertex
    vertex_t vertex;
  } load_t;

  // Leading group: ray constants, entry edge and load beat
  typedef struct packed {
    ray_t ray;
    projected_t edge_a;
    projected_t edge_b;
    load_t load;
  } lead_t;

  // Candidate as its own tile sends it
  typedef struct packed {
    logic valid;
    logic [3:0] index;
    logic [NUM_BITS-1:0] numerator;             // T'' > 0
    logic [ABS_DET_BITS-1:0] det;               // D > 0
    logic [BARY_NUM_BITS-1:0] bary_1;           // weight of B, scaled with D
    logic [BARY_NUM_BITS-1:0] bary_2;           // weight of C, scaled with D
  } candidate_t;

  // Running best in normalized form
  typedef struct packed {
    logic valid;
    logic [3:0] index;
    logic [MANT_BITS-1:0] num_mant;
    logic signed [NUM_EXP_BITS-1:0] num_exp;
    logic [MANT_BITS-1:0] det_mant;
    logic signed [DET_EXP_BITS-1:0] det_exp;
    logic [BARY_NUM_BITS-1:0] bary_1;
    logic [BARY_NUM_BITS-1:0] bary_2;
  } best_t;

  // Trailing group: entry edge function of the next tile, candidate, best
  typedef struct packed {
    logic signed [EDGE_BITS-1:0] edge_function;
    candidate_t candidate;
    best_t best;
  } trail_t;

  localparam int LEAD_BITS = $bits(lead_t);
  localparam int TRAIL_BITS = $bits(trail_t);

  // Converted ray as stored in a ray bank word
  typedef struct packed {
    logic [3:0] entry;                          // subtriangle table entry
    ray_t ray;                                  // valid and bank unused here
  } ray_word_t;

endpackage
