`timescale 1ns/1ps

module rti_tile_tb;
  import rti_pkg::lead_t;
  import rti_pkg::trail_t;
  import rti_pkg::projected_t;
  import rti_pkg::PROJ_BITS;
  import rti_pkg::OFFSET_BITS;
  import rti_pkg::NUM_BITS;
  import rti_pkg::ABS_DET_BITS;
  import rti_pkg::BARY_NUM_BITS;
  import rti_pkg::MANT_BITS;
  import rti_pkg::NUM_EXP_BITS;
  import rti_pkg::DET_EXP_BITS;
  import rti_pkg::SHEAR_BITS;
  import rti_pkg::ORIGIN_BITS;
  import rti_pkg::ZMAX_BITS;
  import rti_pkg::EDGE_BITS;
  import rti_pkg::LEAD_BITS;
  import rti_pkg::TRAIL_BITS;
  import rti_model_pkg::*;

  // CLOCK
  real period_ns = 0.8889;
  logic core_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  // DUT
  logic hold = 1'b0;
  logic reset_in = 1'b1;
  logic reset_out;
  logic [3:0] index_in = '0;
  logic [3:0] index_out;
  lead_t lead_in;
  lead_t lead_out;
  trail_t trail_in;
  trail_t trail_out;
  logic [63:0] bus_in = '0;
  logic [63:0] bus_out;
  logic scan_en_in = 1'b0;
  logic scan_en_out;
  logic [3:0] scan_in = '0;
  logic [3:0] scan_out;

  rti_tile dut (
    .core_clk(core_clk),
    .hold(hold),
    .reset_in(reset_in),
    .reset_out(reset_out),
    .index_in(index_in),
    .index_out(index_out),
    .lead_in(lead_in),
    .lead_out(lead_out),
    .trail_in(trail_in),
    .trail_out(trail_out),
    .bus_in(bus_in),
    .bus_out(bus_out),
    .scan_en_in(scan_en_in),
    .scan_en_out(scan_en_out),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // FAILURES
  int failures = 0;
  int reported = 0;

  function automatic void fail(string text);
    failures++;
    if (reported < 30) $display("ERROR %0.3f ns: %s", $realtime, text);
    reported++;
  endfunction

  // SCHEDULE
  // Words by the number of active (unfrozen) edges: inputs as driven, outputs as expected four words later.
  lead_t lead_word[int];
  trail_t trail_word[int];
  lead_t lead_expect[int];
  trail_t trail_expect[int];
  bit edges_checked[int];      // lead_out edge_a and edge_b are checked for this word
  bit candidate_checked[int];
  bit best_checked[int];
  int active = 0;
  int tile_index = 7;

  // FORMATS
  function automatic projected_t to_projected(point_t p);
    projected_t q;
    q.x = PROJ_BITS'(p.x);
    q.y = PROJ_BITS'(p.y);
    q.z = OFFSET_BITS'(p.z);
    return q;
  endfunction

  function automatic rti_pkg::candidate_t to_chain_candidate(rti_model_pkg::candidate_t c);
    rti_pkg::candidate_t chain;
    chain = '0;
    chain.valid = c.valid;
    chain.index = 4'(c.index);
    chain.numerator = NUM_BITS'(c.numerator);
    chain.det = ABS_DET_BITS'(c.det);
    chain.bary_1 = BARY_NUM_BITS'(c.bary_1);
    chain.bary_2 = BARY_NUM_BITS'(c.bary_2);
    return chain;
  endfunction

  function automatic rti_model_pkg::candidate_t from_chain_candidate(rti_pkg::candidate_t chain);
    rti_model_pkg::candidate_t c;
    c.valid = chain.valid;
    c.index = int'(chain.index);
    c.numerator = wide_t'(chain.numerator);
    c.det = longint'(chain.det);
    c.bary_1 = longint'(chain.bary_1);
    c.bary_2 = longint'(chain.bary_2);
    return c;
  endfunction

  function automatic rti_pkg::best_t to_chain_best(rti_model_pkg::best_t b);
    rti_pkg::best_t chain;
    chain = '0;
    chain.valid = b.valid;
    chain.index = 4'(b.index);
    chain.num_mant = MANT_BITS'(b.num_mant);
    chain.num_exp = NUM_EXP_BITS'(b.num_exp);
    chain.det_mant = MANT_BITS'(b.det_mant);
    chain.det_exp = DET_EXP_BITS'(b.det_exp);
    chain.bary_1 = BARY_NUM_BITS'(b.bary_1);
    chain.bary_2 = BARY_NUM_BITS'(b.bary_2);
    return chain;
  endfunction

  function automatic rti_model_pkg::best_t from_chain_best(rti_pkg::best_t chain);
    rti_model_pkg::best_t b;
    b.valid = chain.valid;
    b.index = int'(chain.index);
    b.num_mant = longint'(chain.num_mant);
    b.num_exp = int'(chain.num_exp);
    b.det_mant = longint'(chain.det_mant);
    b.det_exp = int'(chain.det_exp);
    b.bary_1 = longint'(chain.bary_1);
    b.bary_2 = longint'(chain.bary_2);
    return b;
  endfunction

  // STIMULUS
  function automatic longint random_range(longint low, longint high);
    longint span;
    span = high - low + 1;
    return low + longint'({$urandom, $urandom} % span);
  endfunction

  function automatic wide_t random_magnitude(int bits);
    wide_t value;
    int length;
    length = 1 + $urandom_range(bits - 1);
    value = wide_t'({$urandom, $urandom, $urandom}) & ((wide_t'(1) <<< length) - 1);
    if (value == 0) value = 1;
    return value;
  endfunction

  // Fields that no valid bit covers carry random bits, and so does every field during a reset.
  function automatic lead_t random_lead();
    logic [LEAD_BITS+31:0] bits;
    for (int i = 0; i < LEAD_BITS; i += 32) bits[i+:32] = $urandom;
    return lead_t'(bits[LEAD_BITS-1:0]);
  endfunction

  function automatic trail_t random_trail();
    logic [TRAIL_BITS+31:0] bits;
    for (int i = 0; i < TRAIL_BITS; i += 32) bits[i+:32] = $urandom;
    return trail_t'(bits[TRAIL_BITS-1:0]);
  endfunction

  // An idle load field names this tile half the time, so that load.valid alone must keep it out.
  function automatic lead_t lead_at(int at);
    lead_t word;
    lead_t junk;
    junk = random_lead();
    word = lead_word.exists(at) ? lead_word[at] : junk;
    if (!word.ray.valid) begin
      word.ray = junk.ray;
      word.ray.valid = 1'b0;
      word.edge_a = junk.edge_a;
      word.edge_b = junk.edge_b;
    end
    if (!word.load.valid) begin
      word.load = junk.load;
      word.load.valid = 1'b0;
      if ($urandom_range(1) == 0) word.load.index = 4'(tile_index);
    end
    return word;
  endfunction

  function automatic trail_t trail_at(int at);
    trail_t word;
    if (trail_word.exists(at)) return trail_word[at];
    word = random_trail();
    word.candidate.valid = 1'b0;
    word.best.valid = 1'b0;
    return word;
  endfunction

  // A candidate from an earlier tile, or nothing
  function automatic rti_model_pkg::candidate_t random_candidate();
    rti_model_pkg::candidate_t c;
    int shift;
    c.valid = $urandom_range(3) != 0;
    c.index = $urandom_range(15);
    c.numerator = random_magnitude(NUM_BITS);
    c.det = longint'(random_magnitude(ABS_DET_BITS));
    shift = bitlen(wide_t'(c.det)) - 18;
    c.bary_1 = longint'(floor_shift(wide_t'(random_range(0, c.det)), -shift));
    c.bary_2 = longint'(floor_shift(wide_t'(random_range(0, c.det)), -shift));
    return c;
  endfunction

  // Triangle registers as the tile should hold them
  int triangle_c[2][3];
  bit triangle_exit[2];
  bit triangle_entry[2];
  bit triangle_second[2];
  int triangle_b[2][3];

  // A beat entered at a vertex carries its B; the loader never sends one to tile 0
  function automatic void schedule_load(int at, int bank, int index, int vertex[3], bit exit_edge, int vertex_b[3]);
    lead_t word;
    lead_t out;
    word = lead_word.exists(at) ? lead_word[at] : '0;
    word.load.valid = 1'b1;
    word.load.bank = 1'(bank);
    word.load.index = 4'(index);
    word.load.exit_edge = exit_edge;
    word.load.vertex_entry = (index != 0) && $urandom_range(2) != 0;
    word.load.shared_second = $urandom_range(1);
    word.load.vertex_b.x = 11'(vertex_b[0]);
    word.load.vertex_b.y = 11'(vertex_b[1]);
    word.load.vertex_b.z = 11'(vertex_b[2]);
    word.load.vertex.x = 11'(vertex[0]);
    word.load.vertex.y = 11'(vertex[1]);
    word.load.vertex.z = 11'(vertex[2]);
    lead_word[at] = word;
    out = lead_expect.exists(at + 4) ? lead_expect[at + 4] : '0;
    out.load = word.load;
    lead_expect[at + 4] = out;
    if (index == tile_index) begin
      triangle_c[bank] = vertex;
      triangle_exit[bank] = exit_edge;
      triangle_entry[bank] = word.load.vertex_entry;
      triangle_second[bank] = word.load.shared_second;
      triangle_b[bank] = vertex_b;
    end
  endfunction

  // A ray at word at, with (P, Q) the edge that the tile before passes, against the triangle that the tile should hold
  // in its bank by then: (P, Q, C) across that edge, (P or Q, B, C) at a vertex
  function automatic void schedule_ray(int at, int bank, bit tested, int passed_p[3], int passed_q[3]);
    int a[3];
    int b[3];
    int c[3];
    bit exit_edge;
    point_t pp;
    point_t pq;
    ray_t ray;
    point_t pa;
    point_t pb;
    point_t pc;
    edges_t e;
    lead_t word;
    lead_t out;
    trail_t trail;
    trail_t after;
    rti_model_pkg::candidate_t incoming;
    rti_model_pkg::candidate_t own;
    rti_model_pkg::best_t best;
    real target[3];
    real weight[3];
    longint az;
    for (int i = 0; i < 3; i++) begin
      a[i] = (triangle_entry[bank] && triangle_second[bank]) ? passed_q[i] : passed_p[i];
      b[i] = triangle_entry[bank] ? triangle_b[bank][i] : passed_q[i];
      c[i] = triangle_c[bank][i];
    end
    exit_edge = triangle_exit[bank];

    // ray constants aimed near a point of the triangle, sometimes exactly at a vertex
    ray = '{default: 0};
    ray.origin = '{0, 0, 0};
    ray.kz = $urandom_range(2);
    ray.kx = (ray.kz + 1) % 3;
    ray.ky = (ray.kz + 2) % 3;
    ray.flip = $urandom_range(1);
    ray.shear_x = ($urandom_range(3) == 0) ? 0 : random_range(-65536, 65536);
    ray.shear_y = ($urandom_range(3) == 0) ? 0 : random_range(-65536, 65536);
    weight[0] = real'($urandom_range(1000)) / 1000.0;
    weight[1] = (1.0 - weight[0]) * real'($urandom_range(1000)) / 1000.0;
    weight[2] = 1.0 - weight[0] - weight[1];
    for (int i = 0; i < 3; i++) target[i] = weight[0] * a[i] + weight[1] * b[i] + weight[2] * c[i];
    ray.origin_z = longint'(256.0 * target[ray.kz]) + (ray.flip ? 1 : -1) * random_range(1, 400000);
    az = 256 * longint'($rtoi(target[ray.kz])) - ray.origin_z;
    if (ray.flip) az = -az;
    ray.origin_x = longint'(256.0 * target[ray.kx]) - ((ray.shear_x * az) >>> 16) + random_range(-300, 300);
    ray.origin_y = longint'(256.0 * target[ray.ky]) - ((ray.shear_y * az) >>> 16) + random_range(-300, 300);
    if ($urandom_range(5) == 0) begin
      ray.origin_x = 0;
      ray.origin_y = 0;
      pa = project(a, ray);
      ray.origin_x = pa.x;
      ray.origin_y = pa.y;
    end
    if (ray.origin_x < -(64'sd1 << 20) || ray.origin_x >= (64'sd1 << 20)) ray.origin_x = 0;
    if (ray.origin_y < -(64'sd1 << 20) || ray.origin_y >= (64'sd1 << 20)) ray.origin_y = 0;
    if (ray.origin_z < -(64'sd1 << 20) || ray.origin_z >= (64'sd1 << 20)) ray.origin_z = 0;
    ray.zmax = $urandom_range(24'hff_ffff);
    ray.id = 16'($urandom);
    pa = project(a, ray);
    pb = project(b, ray);
    pc = project(c, ray);
    pp = project(passed_p, ray);
    pq = project(passed_q, ray);
    e = edges(pa, pb, pc);

    word = lead_word.exists(at) ? lead_word[at] : '0;
    word.ray.valid = 1'b1;
    word.ray.test = tested;
    word.ray.bank = 1'(bank);
    word.ray.axis = 2'(ray.kz);
    word.ray.flip = ray.flip;
    word.ray.shear_x = SHEAR_BITS'(ray.shear_x);
    word.ray.shear_y = SHEAR_BITS'(ray.shear_y);
    word.ray.origin_x = ORIGIN_BITS'(ray.origin_x);
    word.ray.origin_y = ORIGIN_BITS'(ray.origin_y);
    word.ray.origin_z = ORIGIN_BITS'(ray.origin_z);
    word.ray.id = ray.id;
    word.ray.zmax = ZMAX_BITS'(ray.zmax);
    word.ray.cause = tested ? 3'd0 : 3'd3;
    word.edge_a = to_projected(pp);
    word.edge_b = to_projected(pq);
    lead_word[at] = word;

    // leading group four words later: the ray unchanged, the exit edge as the next entry edge
    out = lead_expect.exists(at + 4) ? lead_expect[at + 4] : '0;
    out.ray = word.ray;
    out.edge_a = exit_edge ? to_projected(pa) : to_projected(pc);
    out.edge_b = exit_edge ? to_projected(pc) : to_projected(pb);
    lead_expect[at + 4] = out;
    edges_checked[at + 4] = tested;

    // trailing group one tile behind, and its result four words after that
    incoming = random_candidate();
    if (!tested) incoming.valid = 0;
    best = best_of(random_candidate());
    if ($urandom_range(3) == 0) best.valid = 0;
    trail = '0;
    trail.edge_function = EDGE_BITS'(edge_function(pp, pq));
    trail.candidate = to_chain_candidate(incoming);
    trail.best = to_chain_best(best);
    trail_word[at + 4] = trail;
    own = candidate_of(pa, pb, pc, tile_index, tested);
    after = '0;
    after.edge_function = EDGE_BITS'(exit_edge ? -e.edge_ca : -e.edge_bc);
    after.candidate = to_chain_candidate(own);
    after.best = to_chain_best(compare(incoming, best));
    trail_expect[at + 8] = after;
    candidate_checked[at + 8] = tested;
    best_checked[at + 8] = 1;
  endfunction

  // CHECKS
  function automatic void check_words(int at);
    lead_t want_lead;
    trail_t want_trail;
    want_lead = lead_expect.exists(at) ? lead_expect[at] : '0;
    want_trail = trail_expect.exists(at) ? trail_expect[at] : '0;
    if (lead_out.ray.valid !== want_lead.ray.valid)
      fail($sformatf("word %0d: lead_out ray valid %0d, expected %0d", at, lead_out.ray.valid, want_lead.ray.valid));
    else if (want_lead.ray.valid && lead_out.ray !== want_lead.ray)
      fail($sformatf("word %0d: lead_out ray %h, expected %h", at, lead_out.ray, want_lead.ray));
    if (lead_out.load.valid !== want_lead.load.valid)
      fail($sformatf("word %0d: lead_out load valid %0d, expected %0d", at, lead_out.load.valid, want_lead.load.valid));
    else if (want_lead.load.valid && lead_out.load !== want_lead.load)
      fail($sformatf("word %0d: lead_out load %h, expected %h", at, lead_out.load, want_lead.load));
    if (edges_checked.exists(at) && edges_checked[at]) begin
      if (lead_out.edge_a !== want_lead.edge_a || lead_out.edge_b !== want_lead.edge_b)
        fail($sformatf("word %0d: exit edge %h %h, expected %h %h", at, lead_out.edge_a, lead_out.edge_b,
                       want_lead.edge_a, want_lead.edge_b));
    end
    if (candidate_checked.exists(at) && candidate_checked[at]) begin
      if (trail_out.edge_function !== want_trail.edge_function)
        fail($sformatf("word %0d: passed edge function %0d, expected %0d", at, $signed(trail_out.edge_function),
                       $signed(want_trail.edge_function)));
      if (trail_out.candidate.valid !== want_trail.candidate.valid)
        fail($sformatf("word %0d: candidate valid %0d, expected %0d", at, trail_out.candidate.valid,
                       want_trail.candidate.valid));
      else if (want_trail.candidate.valid && trail_out.candidate.index !== 4'(tile_index))
        fail($sformatf("word %0d: candidate labelled %0d in tile %0d", at, trail_out.candidate.index, tile_index));
      else if (want_trail.candidate.valid && trail_out.candidate !== want_trail.candidate)
        fail($sformatf("word %0d: candidate %h, expected %h", at, trail_out.candidate, want_trail.candidate));
    end else if (trail_out.candidate.valid !== 1'b0) begin
      fail($sformatf("word %0d: candidate valid with no tested ray", at));
    end
    if (best_checked.exists(at) && best_checked[at]) begin
      if (trail_out.best.valid !== want_trail.best.valid)
        fail($sformatf("word %0d: best valid %0d, expected %0d", at, trail_out.best.valid, want_trail.best.valid));
      else if (want_trail.best.valid && trail_out.best !== want_trail.best)
        fail($sformatf("word %0d: best %h, expected %h", at, trail_out.best, want_trail.best));
    end else if (trail_out.best.valid !== 1'b0) begin
      fail($sformatf("word %0d: best valid with no ray", at));
    end
  endfunction

  // EDGE PROCESS
  int hold_pct = 0;
  bit hold_sampled = 0;
  bit random_index = 0;
  bit reset_sampled = 1;
  int reset_edges = 0;
  longint checks = 0;
  logic [63:0] bus_before;
  logic [3:0] index_before;
  bit reset_before;
  bit started = 0;
  event tick;

  always @(posedge core_clk) begin
    bit frozen;

    // pass-through flops, every cycle, through hold and reset
    if (started) begin
      if (bus_out !== bus_before) fail($sformatf("bus_out %h, expected bus_in of the cycle before %h", bus_out,
                                                 bus_before));
      if (index_out !== 4'(index_before + 1)) fail($sformatf("index_out %0d after index_in %0d", index_out,
                                                             index_before));
      if (reset_out !== reset_before) fail("reset_out is not reset_in of the cycle before");
      if (scan_en_out !== scan_en_in) fail("scan_en_out does not follow scan_en_in");
    end
    bus_before = bus_in;
    index_before = index_in;
    reset_before = reset_in;
    started = 1;

    // chain words, after the reset has flushed the pipeline
    reset_edges = reset_in ? reset_edges + 1 : 0;
    if (reset_edges == 0 && !reset_sampled) begin
      check_words(active);
      checks++;
    end else if (reset_edges >= 6) begin
      if (lead_out.ray.valid !== 1'b0 || lead_out.load.valid !== 1'b0 || trail_out.candidate.valid !== 1'b0 ||
          trail_out.best.valid !== 1'b0)
        fail("chain outputs are valid during reset");
    end

    // reset_in overrides the registered hold
    frozen = hold_sampled && !reset_sampled;
    hold_sampled = hold;
    reset_sampled = reset_in;
    if (!frozen && !reset_in) begin
      active++;
      lead_in <= lead_at(active);
      trail_in <= trail_at(active);
    end else if (reset_in) begin
      lead_in <= random_lead();
      trail_in <= random_trail();
    end
    hold <= $urandom_range(99) < hold_pct;
    bus_in <= {$urandom, $urandom};

    // Only this process drives index_in, because a second driver at the same edge races with it and can leave the
    // tile on the last random index.
    index_in <= random_index ? 4'($urandom) : 4'(tile_index);
    -> tick;
  end

  // PORT FLOPS
  // Random inputs for the first eighth of the low phase must not move any output, and the tile must still capture
  // the words restored before the next edge: every input goes into a flop and every output comes from one.
  always @(negedge core_clk) begin
    lead_t lead_kept;
    trail_t trail_kept;
    logic [63:0] bus_kept;
    logic [3:0] index_kept;
    logic hold_kept;
    logic reset_kept;
    lead_t lead_seen;
    trail_t trail_seen;
    logic [63:0] bus_seen;
    logic [3:0] index_seen;
    logic reset_seen;
    if (started) begin
      lead_kept = lead_in;
      trail_kept = trail_in;
      bus_kept = bus_in;
      index_kept = index_in;
      hold_kept = hold;
      reset_kept = reset_in;
      lead_seen = lead_out;
      trail_seen = trail_out;
      bus_seen = bus_out;
      index_seen = index_out;
      reset_seen = reset_out;

      lead_in = random_lead();
      trail_in = random_trail();
      bus_in = {$urandom, $urandom};
      index_in = 4'($urandom);
      hold = 1'($urandom);
      reset_in = 1'($urandom);
      #(period_ns / 8.0);
      if (lead_out !== lead_seen || trail_out !== trail_seen) fail("chain outputs moved between edges");
      if (bus_out !== bus_seen) fail("bus_out moved between edges");
      if (index_out !== index_seen || reset_out !== reset_seen) fail("index_out or reset_out moved between edges");

      lead_in = lead_kept;
      trail_in = trail_kept;
      bus_in = bus_kept;
      index_in = index_kept;
      hold = hold_kept;
      reset_in = reset_kept;
    end
  end

  // RUN
  int a[3];
  int b[3];
  int c[3];
  int fresh[3];
  int second[3];

  function automatic void random_vertex(ref int v[3], input int near[3], input int size);
    for (int i = 0; i < 3; i++) begin
      v[i] = near[i] + $urandom_range(2 * size) - size;
      if (v[i] < 0) v[i] = 0;
      if (v[i] > 2047) v[i] = 2047;
    end
  endfunction

  // Words from now on, loads of both banks first, then rays that alternate banks, with reloads in between
  task automatic traffic(int words, int size, bit wait_out = 1);
    int base;
    int centre[3];
    int entry_a[2][3];
    int entry_b[2][3];
    int bank;
    int at;
    base = active + 8;
    for (int i = 0; i < 3; i++) centre[i] = $urandom_range(2047);
    for (int k = 0; k < 2; k++) begin
      random_vertex(entry_a[k], centre, size);
      random_vertex(entry_b[k], centre, size);
      random_vertex(fresh, centre, size);
      random_vertex(second, centre, size);
      schedule_load(base + k, k, tile_index, fresh, $urandom_range(1), second);
    end
    // loads for the other 15 tiles pass by without being taken
    at = base + 1;
    for (int k = 1; k < 16; k++) begin
      at++;
      random_vertex(fresh, centre, size);
      random_vertex(second, centre, size);
      schedule_load(at, $urandom_range(1), (tile_index + k) % 16, fresh, $urandom_range(1), second);
    end
    for (int i = 0; i < words; i++) begin
      at++;
      if ($urandom_range(9) == 0) begin
        // reload one bank; a ray in the same word or the word before reads the old triangle, the word after the new
        bank = $urandom_range(1);
        schedule_ray(at, bank, 1, entry_a[bank], entry_b[bank]);
        at++;
        if ($urandom_range(2) == 0) begin
          schedule_ray(at, bank, 1, entry_a[bank], entry_b[bank]);
        end else if ($urandom_range(1) == 0) begin
          schedule_ray(at, 1 - bank, 1, entry_a[1 - bank], entry_b[1 - bank]);
        end
        random_vertex(fresh, centre, size);
        random_vertex(second, centre, size);
        schedule_load(at, bank, tile_index, fresh, $urandom_range(1), second);
        at++;
        schedule_ray(at, bank, 1, entry_a[bank], entry_b[bank]);
        continue;
      end
      if ($urandom_range(7) == 0) begin
        // a beat for another tile, then a ray that would see it if it were taken
        bank = $urandom_range(1);
        random_vertex(fresh, centre, size);
        random_vertex(second, centre, size);
        schedule_load(at, bank, (tile_index + 1 + $urandom_range(14)) % 16, fresh, $urandom_range(1), second);
        at++;
        schedule_ray(at, bank, 1, entry_a[bank], entry_b[bank]);
        continue;
      end
      if ($urandom_range(7) == 0) continue;
      bank = $urandom_range(1);
      if ($urandom_range(5) == 0) begin
        random_vertex(entry_a[bank], centre, size);
        random_vertex(entry_b[bank], centre, size);
      end
      schedule_ray(at, bank, $urandom_range(9) != 0, entry_a[bank], entry_b[bank]);
    end
    if (wait_out) while (active < at + 12) @(tick);
  endtask

  function automatic void forget();
    lead_word.delete();
    trail_word.delete();
    lead_expect.delete();
    trail_expect.delete();
    edges_checked.delete();
    candidate_checked.delete();
    best_checked.delete();
  endfunction

  initial begin
    int seed;
    int places[3];
    int reset_hold[4];
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    void'($value$plusargs("index=%d", tile_index));
    tile_index = tile_index % 16;
    lead_in = '0;
    trail_in = '0;

    // reset with random pass-through data, then words without and with hold
    // the index is a static input in the array, so it settles well before the reset ends
    repeat (10) @(tick);
    random_index = 1;
    repeat (40) @(tick);
    random_index = 0;
    repeat (20) @(tick);
    reset_in <= 1'b0;
    repeat (4) @(tick);
    traffic(300, 300);
    traffic(200, 4);
    hold_pct = 30;
    traffic(300, 200);
    hold_pct = 70;
    traffic(100, 50);
    hold_pct = 0;

    // a reset in mid-traffic flushes the chain and wins over hold; the words not yet sent are dropped
    // the later resets keep hold high throughout, so a frozen pipeline would keep words from before the reset
    reset_hold[0] = 50;
    reset_hold[1] = 100;
    reset_hold[2] = 100;
    reset_hold[3] = 100;
    foreach (reset_hold[r]) begin
      traffic(60, 100, 0);
      repeat (30) @(tick);
      hold_pct = reset_hold[r];
      reset_in <= 1'b1;
      repeat (12) @(tick);
      hold_pct = 0;
      reset_in <= 1'b0;
      forget();
      repeat (12) @(tick);
      traffic(200, 100);
    end

    // the two ends of the chain and one more place, each set during a reset
    places[0] = 0;
    places[1] = 15;
    places[2] = $urandom_range(15);
    foreach (places[p]) begin
      reset_in <= 1'b1;
      random_index = 1;
      repeat (10) @(tick);
      random_index = 0;
      tile_index = places[p];
      repeat (8) @(tick);
      reset_in <= 1'b0;
      forget();
      repeat (12) @(tick);
      hold_pct = 20;
      traffic(150, 100);
      hold_pct = 0;
    end

    // scan enable is a feedthrough
    scan_en_in = 1'b1;
    #(period_ns * 0.1);
    if (scan_en_out !== 1'b1) fail("scan_en_out does not follow scan_en_in");
    scan_en_in = 1'b0;

    $display("tile words checked %0d", checks);
    if (checks < 1000) fail("too few words were checked");
    if (failures != 0) $display("BENCH FAIL rti_tile: %0d errors", failures);
    else $display("BENCH PASS");
    $finish;
  end

  initial begin
    #(200000.0);
    $display("BENCH FAIL rti_tile: watchdog");
    $finish;
  end

endmodule
