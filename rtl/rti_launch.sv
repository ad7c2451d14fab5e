// Launcher: ray banks, loader and entry-edge projection in front of tile 0.
module rti_launch (
  input  logic         clk,
  input  logic         reset,
  input  logic         freeze,

  // ray intake
  input  logic         ray_write_valid,
  input  logic [$bits(rti_pkg::ray_word_t)-1:0] ray_write_word,
  output logic [6:0]   fill_count,

  // ray banks
  output logic [1:0]   ray_bank_read,
  output logic [1:0]   ray_bank_write,
  output logic [5:0]   ray_bank_address_0,
  output logic [5:0]   ray_bank_address_1,
  output logic [255:0] ray_bank_write_data,
  input  logic [255:0] ray_bank_read_data_0,
  input  logic [255:0] ray_bank_read_data_1,

  // vertex banks
  output logic [1:0]   vertex_read,
  output logic [5:0]   vertex_read_address,
  input  logic [255:0] vertex_read_data_0,
  input  logic [255:0] vertex_read_data_1,

  // subtriangle table
  input  logic [15:0]  entry_alloc,
  input  logic [15:0]  entry_stored,
  input  logic [15:0]  entry_closed,
  input  logic [15:0]  entry_used,
  input  logic [15:0]  entry_loader_done,
  input  logic [15:0]  entry_finished,
  input  logic [47:0]  entry_slot,
  input  logic [15:0]  entry_loaded,
  input  logic [15:0]  entry_bank,
  output logic         bank_header_write,
  output logic         bank_header_bank,
  output logic [31:0]  bank_header_grid_x,
  output logic [31:0]  bank_header_grid_y,
  output logic [31:0]  bank_header_grid_z,
  output logic [7:0]   bank_header_scale,
  output logic         launch_valid,         // a bound ray left for tile 0
  output logic [3:0]   launch_entry,
  output logic         load_start,
  output logic [3:0]   load_start_entry,
  output logic         load_start_bank,
  output logic         load_ready,
  output logic [3:0]   load_ready_entry,
  output logic         load_finish,
  output logic [3:0]   load_finish_entry,
  output logic [2:0]   load_finish_slot,
  output logic         load_drop,
  output logic [3:0]   load_drop_entry,
  output logic [2:0]   load_drop_slot,

  // tile 0
  output logic [rti_pkg::LEAD_BITS-1:0]  lead_out,
  output logic [rti_pkg::TRAIL_BITS-1:0] trail_out
);

  localparam int RAY_BITS = $bits(rti_pkg::ray_t);
  localparam int LOAD_BITS = $bits(rti_pkg::load_t);

  // HEAD RAY
  logic                 head_valid_q;
  rti_pkg::ray_word_t   head_q;
  logic                 head_bank_q;         // triangle bank of the head's subtriangle
  logic                 head_loaded_q;       // the head's subtriangle is loaded
  rti_pkg::ray_word_t   bank_word;
  rti_pkg::ray_word_t   head_next;
  logic                 bank_word_valid;
  logic                 take;
  logic                 launch;
  logic                 bound;

  // LAUNCH PIPELINE
  rti_pkg::ray_t        launched;
  rti_pkg::ray_t        ray_1_q;
  rti_pkg::ray_t        ray_2_q;
  rti_pkg::lead_t       lead_q;
  logic signed [rti_pkg::EDGE_BITS-1:0] edge_value;
  logic signed [rti_pkg::EDGE_BITS-1:0] edge_1_q;
  logic signed [rti_pkg::EDGE_BITS-1:0] edge_2_q;
  logic signed [rti_pkg::EDGE_BITS-1:0] edge_3_q;
  rti_pkg::trail_t      trail;

  // ENTRY EDGES
  rti_pkg::vertex_t     edge_a_q [2];
  rti_pkg::vertex_t     edge_b_q [2];
  rti_pkg::projected_t  projected_a;
  rti_pkg::projected_t  projected_b;

  // LOADER OUTPUTS
  rti_pkg::load_t       load;
  logic                 edge_write;
  logic                 edge_bank;
  rti_pkg::vertex_t     load_edge_a;
  rti_pkg::vertex_t     load_edge_b;

  // RAY BANKS
  rti_ray_bank u_ray_bank (
    .clk(clk),
    .reset(reset),
    .write_valid(ray_write_valid),
    .write_word(ray_write_word),
    .fill_count(fill_count),
    .word_valid(bank_word_valid),
    .word(bank_word),
    .word_taken(take),
    .bank_read(ray_bank_read),
    .bank_write(ray_bank_write),
    .bank_address_0(ray_bank_address_0),
    .bank_address_1(ray_bank_address_1),
    .bank_write_data(ray_bank_write_data),
    .bank_read_data_0(ray_bank_read_data_0),
    .bank_read_data_1(ray_bank_read_data_1)
  );

  // LOADER
  rti_loader u_loader (
    .clk(clk),
    .reset(reset),
    .freeze(freeze),
    .entry_alloc(entry_alloc),
    .entry_stored(entry_stored),
    .entry_closed(entry_closed),
    .entry_used(entry_used),
    .entry_loader_done(entry_loader_done),
    .entry_finished(entry_finished),
    .entry_slot(entry_slot),
    .load_start(load_start),
    .load_start_entry(load_start_entry),
    .load_start_bank(load_start_bank),
    .load_ready(load_ready),
    .load_ready_entry(load_ready_entry),
    .load_finish(load_finish),
    .load_finish_entry(load_finish_entry),
    .load_finish_slot(load_finish_slot),
    .load_drop(load_drop),
    .load_drop_entry(load_drop_entry),
    .load_drop_slot(load_drop_slot),
    .vertex_read(vertex_read),
    .vertex_read_address(vertex_read_address),
    .vertex_read_data_0(vertex_read_data_0),
    .vertex_read_data_1(vertex_read_data_1),
    .load(load),
    .edge_write(edge_write),
    .edge_bank(edge_bank),
    .edge_a(load_edge_a),
    .edge_b(load_edge_b),
    .edge_grid_x(bank_header_grid_x),
    .edge_grid_y(bank_header_grid_y),
    .edge_grid_z(bank_header_grid_z),
    .edge_scale(bank_header_scale)
  );

  assign bank_header_write = edge_write;
  assign bank_header_bank = edge_bank;

  always_ff @(posedge clk) begin
    if (edge_write) begin
      edge_a_q[edge_bank] <= load_edge_a;
      edge_b_q[edge_bank] <= load_edge_b;
    end
  end

  // LAUNCH DECISION
  // A tested ray waits until its subtriangle is loaded; an error ray leaves at once.
  assign launch = head_valid_q && !freeze && (!head_q.ray.test || head_loaded_q);
  assign take = bank_word_valid && !freeze && (!head_valid_q || launch);
  assign head_next = take ? bank_word : head_q;
  assign bound = head_q.ray.test || head_q.ray.cause >= rti_pkg::CAUSE_FP_SPECIAL;

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid_q <= 1'b0;
    end else begin
      head_valid_q <= take || (head_valid_q && !launch);
    end
  end

  // Bank and loaded flag are looked up one cycle ahead, so that the decision and the projection
  // start from registers. An entry's bank is fixed from its load's start, well before its rays may
  // leave. The loaded flag is looked up in unfrozen cycles only, which keeps its lag in step with
  // the loader's reads, and the loader sets it one read early to make up for the lag.
  always_ff @(posedge clk) begin
    head_q <= head_next;
    head_bank_q <= entry_bank[head_next.entry];
  end

  always_ff @(posedge clk) begin
    if (!freeze) begin
      head_loaded_q <= entry_loaded[head_next.entry];
    end
  end

  assign launch_valid = launch && bound;
  assign launch_entry = head_q.entry;

  // ENTRY-EDGE PROJECTION
  // The head register is cycle 0 of both projections; they run every unfrozen cycle.
  rti_project u_project_a (
    .clk(clk),
    .enable(!freeze),
    .vertex(edge_a_q[head_bank_q]),
    .axis(head_q.ray.axis),
    .flip(head_q.ray.flip),
    .shear_x(head_q.ray.shear_x),
    .shear_y(head_q.ray.shear_y),
    .origin_x(head_q.ray.origin_x),
    .origin_y(head_q.ray.origin_y),
    .origin_z(head_q.ray.origin_z),
    .projected(projected_a)
  );

  rti_project u_project_b (
    .clk(clk),
    .enable(!freeze),
    .vertex(edge_b_q[head_bank_q]),
    .axis(head_q.ray.axis),
    .flip(head_q.ray.flip),
    .shear_x(head_q.ray.shear_x),
    .shear_y(head_q.ray.shear_y),
    .origin_x(head_q.ray.origin_x),
    .origin_y(head_q.ray.origin_y),
    .origin_z(head_q.ray.origin_z),
    .projected(projected_b)
  );

  // LEADING GROUP
  // Valid bits are reset apart from the data they qualify, which needs no reset.
  always_comb begin
    launched = head_q.ray;
    launched.valid = launch;
    launched.bank = head_bank_q;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ray_1_q.valid <= 1'b0;
      ray_2_q.valid <= 1'b0;
      lead_q.ray.valid <= 1'b0;
      lead_q.load.valid <= 1'b0;
    end else if (!freeze) begin
      ray_1_q.valid <= launched.valid;
      ray_2_q.valid <= ray_1_q.valid;
      lead_q.ray.valid <= ray_2_q.valid;
      lead_q.load.valid <= load.valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!freeze) begin
      ray_1_q[RAY_BITS-2:0] <= launched[RAY_BITS-2:0];
      ray_2_q[RAY_BITS-2:0] <= ray_1_q[RAY_BITS-2:0];
      lead_q.ray[RAY_BITS-2:0] <= ray_2_q[RAY_BITS-2:0];
      lead_q.edge_a <= projected_a;
      lead_q.edge_b <= projected_b;
      lead_q.load[LOAD_BITS-2:0] <= load[LOAD_BITS-2:0];
    end
  end

  // TRAILING GROUP
  // The entry edge's function follows its ray four cycles behind, like every tile's.
  rti_edge_function u_edge (
    .clk(clk),
    .enable(!freeze),
    .p(lead_q.edge_a),
    .q(lead_q.edge_b),
    .value(edge_value)
  );

  always_ff @(posedge clk) begin
    if (!freeze) begin
      edge_1_q <= edge_value;
      edge_2_q <= edge_1_q;
      edge_3_q <= edge_2_q;
    end
  end

  assign trail.edge_function = edge_3_q;
  assign trail.candidate = '0;
  assign trail.best = '0;

  assign lead_out = lead_q;
  assign trail_out = trail;

endmodule
