// Top level of the micro-mesh triangle intersector: intakes, banks, launcher, tile array and result stage.
module rti_top #(
  parameter int TILES = 16                   // the return bus needs eight columns of two tiles
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         fabric_clk,
  input  logic         fabric_rst_n,

  input  logic         ray_valid,
  output logic         ray_ready,
  input  logic [255:0] ray_data,

  input  logic         vtx_valid,
  output logic         vtx_ready,
  input  logic [255:0] vtx_data,

  output logic         hit_valid,
  input  logic         hit_ready,
  output logic [127:0] hit_data,

  input  logic [511:0] lsu_in,
  output logic [511:0] lsu_out,

  input  logic         ahb_hsel,
  input  logic [7:0]   ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,

  input  logic         scan_en,
  input  logic [6:0]   scan_in,
  output logic [6:0]   scan_out
);

  localparam int LEAD_BITS = rti_pkg::LEAD_BITS;
  localparam int TRAIL_BITS = rti_pkg::TRAIL_BITS;
  localparam int WORD_BITS = $bits(rti_pkg::ray_word_t);
  localparam int COLUMNS = TILES / 2;

  // RESETS
  logic core_reset;
  logic fabric_reset;
  logic chain_reset_q;

  rti_reset_sync u_core_reset_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .reset(core_reset)
  );

  rti_reset_sync u_fabric_reset_sync (
    .clk(fabric_clk),
    .rst_n(fabric_rst_n),
    .reset(fabric_reset)
  );

  always_ff @(posedge core_clk) begin
    chain_reset_q <= core_reset;
  end

  // HOLD
  // hold_q drives every tile's hold pin, and each tile registers it once more, so the launcher and
  // the result stage take freeze_q, one register later, to stop in the same cycle as the tiles.
  logic hold_request;
  logic hold_q;
  logic freeze_q;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      hold_q <= 1'b0;
      freeze_q <= 1'b0;
    end else begin
      hold_q <= hold_request;
      freeze_q <= hold_q;
    end
  end

  // REGISTERS
  logic        ray_enable;
  logic        vertex_enable;
  logic [15:0] wait_limit;
  logic        ray_taken;
  logic        record_sent;
  logic        hit_sent;
  logic        error_sent;
  logic [2:0]  error_cause;
  logic        subtriangle_resident;
  logic        subtriangle_dropped;
  logic        framing_error;

  rti_regs u_regs (
    .fabric_clk(fabric_clk),
    .fabric_reset(fabric_reset),
    .core_clk(core_clk),
    .core_reset(core_reset),
    .core_rst_n(core_rst_n),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ray_enable(ray_enable),
    .vertex_enable(vertex_enable),
    .wait_limit(wait_limit),
    .ray_taken(ray_taken),
    .record_sent(record_sent),
    .hit_sent(hit_sent),
    .error_sent(error_sent),
    .error_cause(error_cause),
    .subtriangle_resident(subtriangle_resident),
    .subtriangle_dropped(subtriangle_dropped),
    .framing_error(framing_error)
  );

  // SUBTRIANGLE TABLE
  logic [3:0]  next_entry;
  logic [2:0]  next_slot;
  logic        room;
  logic        header_valid;
  logic        header_new;
  logic [3:0]  header_entry;
  logic [2:0]  header_slot;
  logic [15:0] header_tag;
  logic [31:0] header_grid_x;
  logic [31:0] header_grid_y;
  logic [31:0] header_grid_z;
  logic [7:0]  header_scale;
  logic        lost_valid;
  logic [3:0]  lost_entry;
  logic        resident_valid;
  logic [3:0]  resident_entry;
  logic        stored_valid;
  logic [3:0]  stored_entry;
  logic [15:0] query_tag;
  logic        query_advance;
  logic [15:0] query_candidate_tag;
  logic        query_waiting;
  logic        bind_valid;
  logic        close_all;
  logic        bind_found;
  logic [3:0]  bind_entry;
  logic [9:0]  bind_header;
  logic [9:0]  grid_header;
  logic [31:0] grid_x;
  logic [31:0] grid_y;
  logic [31:0] grid_z;
  logic [7:0]  bind_scale;
  logic        receiving_match;
  logic [15:0] newest_tag;
  logic        any_received;
  logic        launch_valid;
  logic [3:0]  launch_entry;
  logic [15:0] entry_loaded;
  logic [15:0] entry_bank;
  logic        bank_header_write;
  logic        bank_header_bank;
  logic [31:0] bank_header_grid_x;
  logic [31:0] bank_header_grid_y;
  logic [31:0] bank_header_grid_z;
  logic [7:0]  bank_header_scale;
  logic        load_start;
  logic [3:0]  load_start_entry;
  logic        load_start_bank;
  logic        load_ready;
  logic [3:0]  load_ready_entry;
  logic        load_finish;
  logic [3:0]  load_finish_entry;
  logic [2:0]  load_finish_slot;
  logic        load_drop;
  logic [3:0]  load_drop_entry;
  logic [2:0]  load_drop_slot;
  logic [15:0] entry_alloc;
  logic [15:0] entry_stored;
  logic [15:0] entry_closed;
  logic [15:0] entry_used;
  logic [15:0] entry_loader_done;
  logic [15:0] entry_finished;
  logic [47:0] entry_slot;

  rti_subtri_table u_table (
    .clk(core_clk),
    .reset(core_reset),
    .next_entry(next_entry),
    .next_slot(next_slot),
    .room(room),
    .header_valid(header_valid),
    .header_new(header_new),
    .header_entry(header_entry),
    .header_slot(header_slot),
    .header_tag(header_tag),
    .header_grid_x(header_grid_x),
    .header_grid_y(header_grid_y),
    .header_grid_z(header_grid_z),
    .header_scale(header_scale),
    .lost_valid(lost_valid),
    .lost_entry(lost_entry),
    .resident_valid(resident_valid),
    .resident_entry(resident_entry),
    .stored_valid(stored_valid),
    .stored_entry(stored_entry),
    .query_tag(query_tag),
    .query_advance(query_advance),
    .query_candidate_tag(query_candidate_tag),
    .query_waiting(query_waiting),
    .bind_valid(bind_valid),
    .close_all(close_all),
    .bind_found(bind_found),
    .bind_entry(bind_entry),
    .bind_header(bind_header),
    .bind_scale(bind_scale),
    .grid_header(grid_header),
    .grid_x(grid_x),
    .grid_y(grid_y),
    .grid_z(grid_z),
    .receiving_match(receiving_match),
    .newest_tag(newest_tag),
    .any_received(any_received),
    .launch_valid(launch_valid),
    .launch_entry(launch_entry),
    .entry_loaded(entry_loaded),
    .entry_bank(entry_bank),
    .bank_header_write(bank_header_write),
    .bank_header_bank(bank_header_bank),
    .bank_header_grid_x(bank_header_grid_x),
    .bank_header_grid_y(bank_header_grid_y),
    .bank_header_grid_z(bank_header_grid_z),
    .bank_header_scale(bank_header_scale),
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
    .entry_alloc(entry_alloc),
    .entry_stored(entry_stored),
    .entry_closed(entry_closed),
    .entry_used(entry_used),
    .entry_loader_done(entry_loader_done),
    .entry_finished(entry_finished),
    .entry_slot(entry_slot),
    .subtriangle_resident(subtriangle_resident),
    .subtriangle_dropped(subtriangle_dropped)
  );

  // VERTEX INTAKE
  logic [1:0]   vertex_read;
  logic [5:0]   vertex_read_address;
  logic [1:0]   vertex_write;
  logic [5:0]   vertex_write_address;
  logic [255:0] vertex_write_data;
  logic [255:0] vertex_read_data_0;
  logic [255:0] vertex_read_data_1;

  rti_vtx_intake u_vtx_intake (
    .clk(core_clk),
    .reset(core_reset),
    .vertex_enable(vertex_enable),
    .vtx_valid(vtx_valid),
    .vtx_ready(vtx_ready),
    .vtx_data(vtx_data),
    .next_entry(next_entry),
    .next_slot(next_slot),
    .room(room),
    .header_valid(header_valid),
    .header_new(header_new),
    .header_entry(header_entry),
    .header_slot(header_slot),
    .header_tag(header_tag),
    .header_grid_x(header_grid_x),
    .header_grid_y(header_grid_y),
    .header_grid_z(header_grid_z),
    .header_scale(header_scale),
    .lost_valid(lost_valid),
    .lost_entry(lost_entry),
    .resident_valid(resident_valid),
    .resident_entry(resident_entry),
    .stored_valid(stored_valid),
    .stored_entry(stored_entry),
    .vertex_read(vertex_read),
    .vertex_write(vertex_write),
    .vertex_write_address(vertex_write_address),
    .vertex_write_data(vertex_write_data),
    .framing_error(framing_error)
  );

  // The loader's read wins, and the intake retries its write.
  logic [5:0]   vertex_address_0;
  logic [5:0]   vertex_address_1;

  assign vertex_address_0 = vertex_read[0] ? vertex_read_address : vertex_write_address;
  assign vertex_address_1 = vertex_read[1] ? vertex_read_address : vertex_write_address;

  rti_sram u_vbank0 (
    .clk(core_clk),
    .read(vertex_read[0]),
    .write(vertex_write[0]),
    .address(vertex_address_0),
    .write_data(vertex_write_data),
    .read_data(vertex_read_data_0)
  );

  rti_sram u_vbank1 (
    .clk(core_clk),
    .read(vertex_read[1]),
    .write(vertex_write[1]),
    .address(vertex_address_1),
    .write_data(vertex_write_data),
    .read_data(vertex_read_data_1)
  );

  // RAY INTAKE
  logic [6:0]           fill_count;
  logic                 ray_write_valid;
  logic [WORD_BITS-1:0] ray_write_word;

  rti_ray_intake u_ray_intake (
    .clk(core_clk),
    .reset(core_reset),
    .ray_enable(ray_enable),
    .wait_limit(wait_limit),
    .ray_valid(ray_valid),
    .ray_ready(ray_ready),
    .ray_data(ray_data),
    .query_tag(query_tag),
    .query_advance(query_advance),
    .query_candidate_tag(query_candidate_tag),
    .query_waiting(query_waiting),
    .bind_valid(bind_valid),
    .close_all(close_all),
    .bind_found(bind_found),
    .bind_entry(bind_entry),
    .bind_header(bind_header),
    .bind_scale(bind_scale),
    .grid_header(grid_header),
    .grid_x(grid_x),
    .grid_y(grid_y),
    .grid_z(grid_z),
    .receiving_match(receiving_match),
    .newest_tag(newest_tag),
    .any_received(any_received),
    .fill_count(fill_count),
    .write_valid(ray_write_valid),
    .write_word(ray_write_word),
    .ray_taken(ray_taken)
  );

  // LAUNCHER
  logic [1:0]   ray_bank_read;
  logic [1:0]   ray_bank_write;
  logic [5:0]   ray_bank_address_0;
  logic [5:0]   ray_bank_address_1;
  logic [255:0] ray_bank_write_data;
  logic [255:0] ray_bank_read_data_0;
  logic [255:0] ray_bank_read_data_1;
  logic [LEAD_BITS-1:0]  launch_lead;
  logic [TRAIL_BITS-1:0] launch_trail;

  rti_launch u_launch (
    .clk(core_clk),
    .reset(core_reset),
    .freeze(freeze_q),
    .ray_write_valid(ray_write_valid),
    .ray_write_word(ray_write_word),
    .fill_count(fill_count),
    .ray_bank_read(ray_bank_read),
    .ray_bank_write(ray_bank_write),
    .ray_bank_address_0(ray_bank_address_0),
    .ray_bank_address_1(ray_bank_address_1),
    .ray_bank_write_data(ray_bank_write_data),
    .ray_bank_read_data_0(ray_bank_read_data_0),
    .ray_bank_read_data_1(ray_bank_read_data_1),
    .vertex_read(vertex_read),
    .vertex_read_address(vertex_read_address),
    .vertex_read_data_0(vertex_read_data_0),
    .vertex_read_data_1(vertex_read_data_1),
    .entry_alloc(entry_alloc),
    .entry_stored(entry_stored),
    .entry_closed(entry_closed),
    .entry_used(entry_used),
    .entry_loader_done(entry_loader_done),
    .entry_finished(entry_finished),
    .entry_slot(entry_slot),
    .entry_loaded(entry_loaded),
    .entry_bank(entry_bank),
    .bank_header_write(bank_header_write),
    .bank_header_bank(bank_header_bank),
    .bank_header_grid_x(bank_header_grid_x),
    .bank_header_grid_y(bank_header_grid_y),
    .bank_header_grid_z(bank_header_grid_z),
    .bank_header_scale(bank_header_scale),
    .launch_valid(launch_valid),
    .launch_entry(launch_entry),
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
    .lead_out(launch_lead),
    .trail_out(launch_trail)
  );

  rti_sram u_rbank0 (
    .clk(core_clk),
    .read(ray_bank_read[0]),
    .write(ray_bank_write[0]),
    .address(ray_bank_address_0),
    .write_data(ray_bank_write_data),
    .read_data(ray_bank_read_data_0)
  );

  rti_sram u_rbank1 (
    .clk(core_clk),
    .read(ray_bank_read[1]),
    .write(ray_bank_write[1]),
    .address(ray_bank_address_1),
    .write_data(ray_bank_write_data),
    .read_data(ray_bank_read_data_1)
  );

  // TILE ARRAY JOINS
  // Flattened per tile: tile k uses slice k of each vector.
  logic [TILES-1:0]            tile_reset_in;
  logic [TILES-1:0]            tile_reset_out;
  logic [TILES*4-1:0]          tile_index_in;
  logic [TILES*4-1:0]          tile_index_out;
  logic [TILES*LEAD_BITS-1:0]  tile_lead_in;
  logic [TILES*LEAD_BITS-1:0]  tile_lead_out;
  logic [TILES*TRAIL_BITS-1:0] tile_trail_in;
  logic [TILES*TRAIL_BITS-1:0] tile_trail_out;
  logic [TILES*64-1:0]         tile_bus_in;
  logic [TILES*64-1:0]         tile_bus_out;
  logic [TILES-1:0]            tile_scan_en_in;
  logic [TILES-1:0]            tile_scan_en_out;
  logic [TILES*4-1:0]          tile_scan_in;
  logic [TILES*4-1:0]          tile_scan_out;

  // Chain: each tile's inputs are the previous tile's outputs.
  assign tile_reset_in = {tile_reset_out[TILES-2:0], chain_reset_q};
  assign tile_index_in = {tile_index_out[(TILES-1)*4-1:0], 4'd0};
  assign tile_lead_in = {tile_lead_out[(TILES-1)*LEAD_BITS-1:0], launch_lead};
  assign tile_trail_in = {tile_trail_out[(TILES-1)*TRAIL_BITS-1:0], launch_trail};
  assign tile_scan_en_in = {tile_scan_en_out[TILES-2:0], scan_en};
  assign tile_scan_in = {tile_scan_out[(TILES-1)*4-1:0], scan_in[3:0]};

  // Return bus: column c has tile c in the south row and tile TILES-1-c in the north row, and
  // each row mirrors the bus bits.
  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    for (genvar j = 0; j < 64; j++) begin : g_bit
      assign tile_bus_in[(TILES - 1 - c) * 64 + 63 - j] = lsu_in[c * 64 + j];
      assign tile_bus_in[c * 64 + j] = tile_bus_out[(TILES - 1 - c) * 64 + 63 - j];
      assign lsu_out[c * 64 + j] = tile_bus_out[c * 64 + j];
    end
  end

  // TILES
  // An array of instances, so that the tiles are named u_tile[0] to u_tile[TILES-1].
  rti_tile u_tile [TILES-1:0] (
    .core_clk(core_clk),
    .hold(hold_q),
    .reset_in(tile_reset_in),
    .reset_out(tile_reset_out),
    .index_in(tile_index_in),
    .index_out(tile_index_out),
    .lead_in(tile_lead_in),
    .lead_out(tile_lead_out),
    .trail_in(tile_trail_in),
    .trail_out(tile_trail_out),
    .bus_in(tile_bus_in),
    .bus_out(tile_bus_out),
    .scan_en_in(tile_scan_en_in),
    .scan_en_out(tile_scan_en_out),
    .scan_in(tile_scan_in),
    .scan_out(tile_scan_out)
  );

  // RESULT STAGE
  // The result stage stays in reset until the reset wave has passed the last tile, since a short core reset
  // would otherwise let it take the last tile's uncleared outputs.
  logic result_reset;

  assign result_reset = core_reset | chain_reset_q | tile_reset_out[TILES-1];

  rti_result u_result (
    .clk(core_clk),
    .reset(result_reset),
    .freeze(freeze_q),
    .lead_in(tile_lead_out[(TILES-1)*LEAD_BITS +: LEAD_BITS]),
    .trail_in(tile_trail_out[(TILES-1)*TRAIL_BITS +: TRAIL_BITS]),
    .hit_valid(hit_valid),
    .hit_ready(hit_ready),
    .hit_data(hit_data),
    .hold_request(hold_request),
    .record_sent(record_sent),
    .hit_sent(hit_sent),
    .error_sent(error_sent),
    .error_cause(error_cause)
  );

  // SCAN
  // The top's own chains on scan_in[6:4] are stitched by the flow.
  assign scan_out[3:0] = tile_scan_out[(TILES-1)*4 +: 4];
  assign scan_out[6:4] = 3'd0;

endmodule
