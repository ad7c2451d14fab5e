`timescale 1ns/1ps

module rti_tb;
  import rti_model_pkg::*;

  // REGISTER MAP
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CONTROL = 8'h04;
  localparam logic [7:0] ADDR_WAIT_LIMIT = 8'h08;
  localparam logic [7:0] ADDR_ERROR_STATUS = 8'h0c;
  localparam logic [7:0] ADDR_RAY_COUNT = 8'h10;
  localparam logic [7:0] ADDR_RECORD_COUNT = 8'h14;
  localparam logic [7:0] ADDR_HIT_COUNT = 8'h18;
  localparam logic [7:0] ADDR_ERROR_COUNT = 8'h1c;
  localparam logic [7:0] ADDR_SUBTRIANGLE_COUNT = 8'h20;
  localparam logic [7:0] ADDR_DROP_COUNT = 8'h24;
  localparam logic [7:0] ADDR_CORE_STATE = 8'h28;
  localparam logic [31:0] ID_VALUE = 32'h5254_4901;
  localparam int WAIT_LIMIT_RESET = 32'h400;

  // Cycles of slack around a ray's binding time for wait-limit predictions
  localparam int BIND_MARGIN = 24;

  // Edges a reset needs before the ports must be quiet
  localparam int RESET_GRACE = 4;

  // CLOCKS AND RESETS
  real period_ns = 0.8889;
  real fabric_period_ns = 2.0;
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #0.37;
    forever #(fabric_period_ns / 2.0) fabric_clk = ~fabric_clk;
  end

  // DUT
  logic ray_valid = 1'b0;
  logic ray_ready;
  logic [255:0] ray_data = '0;
  logic vtx_valid = 1'b0;
  logic vtx_ready;
  logic [255:0] vtx_data = '0;
  logic hit_valid;
  logic hit_ready = 1'b1;
  logic [127:0] hit_data;
  logic [511:0] lsu_in = '0;
  logic [511:0] lsu_out;
  logic ahb_hsel = 1'b0;
  logic [7:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic scan_en = 1'b0;
  logic [6:0] scan_in = '0;
  logic [6:0] scan_out;

  // One slave on the bus, so its own HREADYOUT is the bus HREADY
  assign ahb_hready = ahb_hreadyout;

  rti_top dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .fabric_clk(fabric_clk),
    .fabric_rst_n(fabric_rst_n),
    .ray_valid(ray_valid),
    .ray_ready(ray_ready),
    .ray_data(ray_data),
    .vtx_valid(vtx_valid),
    .vtx_ready(vtx_ready),
    .vtx_data(vtx_data),
    .hit_valid(hit_valid),
    .hit_ready(hit_ready),
    .hit_data(hit_data),
    .lsu_in(lsu_in),
    .lsu_out(lsu_out),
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
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // FAILURES
  int failures = 0;
  int reported = 0;

  function automatic void fail(string text);
    failures++;
    if (reported < 40) $display("ERROR %0t ns: %s", $realtime, text);
    reported++;
  endfunction

  // TAGS
  function automatic bit newer(logic [15:0] a, logic [15:0] b);
    /* verilator no_inline_task */
    logic [15:0] difference;
    difference = a - b;
    return difference != 0 && difference < 16'h8000;
  endfunction

  // BENCH RECORDS
  class ray_item;
    logic [255:0] record;
    logic [15:0] tag;
    longint not_before;
    bit isolated;          // counts for the latency figure
    int outcome;           // 0 free, 1 bound, 2 cause 1, 3 cause 2: what the case itself fixes
    int expect_cause;      // cause the case itself fixes, -1 for any
    longint max_latency;   // 0 for no bound
    longint min_latency;
    bit taken;
    longint taken_cycle;
    int epoch;
    int wait_limit;
    bit done;
    logic [127:0] seen;
    function new(logic [255:0] record);
      this.record = record;
      tag = record[255:240];
      not_before = 0;
      isolated = 0;
      outcome = 0;
      expect_cause = -1;
      max_latency = 0;
      min_latency = 0;
      taken = 0;
      done = 0;
    endfunction
  endclass

  class beat_item;
    logic [255:0] data;
    longint not_before;
    function new(logic [255:0] data, longint not_before);
      this.data = data;
      this.not_before = not_before;
    endfunction
  endclass

  class track;
    subtriangle model;
    logic [255:0] beats[16];
    logic [15:0] tag;
    int epoch;
    longint received_cycle;
    longint resident_cycle;
    bit lost;
    int rays;
    function new(logic [255:0] first, int epoch, longint cycle);
      beats[0] = first;
      tag = first[119:104];
      this.epoch = epoch;
      received_cycle = cycle;
      resident_cycle = -1;
      lost = 0;
      rays = 0;
      model = null;
    endfunction
  endclass

  class ahb_request;
    logic [7:0] address;
    bit write;
    logic [31:0] wdata;
    logic [2:0] size;
    bit pipelined;
    bit done;
    bit error;
    bit aborted;
    bit first_error_cycle;  // HRESP high with HREADYOUT low before the last error cycle
    logic [31:0] rdata;
    int waits;
    longint accept_core_cycle;
    longint done_core_cycle;
    function new(logic [7:0] address, bit write, logic [31:0] wdata, logic [2:0] size);
      this.address = address;
      this.write = write;
      this.wdata = wdata;
      this.size = size;
      pipelined = 0;
      done = 0;
      error = 0;
      aborted = 0;
      first_error_cycle = 0;
      waits = 0;
    endfunction
  endclass

  // CORE-SIDE STATE
  longint cycle = 0;
  event core_tick;
  int epoch = 0;
  int core_low = 0;
  int core_high = 0;
  int core_low_run = 0;
  bit core_judging = 0;
  bit core_quiet = 0;

  ray_item ray_queue[$];
  ray_item expect_queue[$];
  beat_item beat_queue[$];
  int ray_idle_pct = 0;
  longint beats_taken = 0;
  int beat_idle_pct = 0;

  // hit_ready: always high, explicit low windows, or random
  int hit_ready_mode = 0;
  int hit_ready_pct = 50;
  longint hit_low_start[$];
  longint hit_low_end[$];

  // epoch binding state
  track receiving = null;
  int expect_index = 0;
  track tracks[logic [15:0]];
  track received[$];
  longint last_resolve = 0;
  int bench_wait_limit = WAIT_LIMIT_RESET;

  // counts since the last core reset, as the registers should hold them
  longint count_rays = 0;
  longint count_records = 0;
  longint count_hits = 0;
  longint count_errors = 0;
  longint count_subtriangles = 0;
  longint resident_cycles[$];      // beat 15 handshakes since the last core reset
  logic [5:0] status_seen = '0;
  longint drop_low = 0;
  longint drop_high = 0;

  // run statistics
  longint ray_stall_total = 0;
  longint hit_stall_total = 0;
  longint ray_stalls = 0;
  longint beat_stalls = 0;
  longint ray_gaps = 0;
  longint beat_gaps = 0;
  bit stall_window = 0;
  longint total_records = 0;
  longint tested_records = 0;
  longint hit_records = 0;
  longint tie_records = 0;
  longint vertex_entry_hits = 0;
  longint error_records = 0;
  longint lost_rays = 0;
  longint ambiguous = 0;
  longint max_latency = 0;
  longint max_isolated_latency = 0;
  longint rate_first_index = -1;
  longint rate_last_index = -1;
  longint rate_first_cycle = 0;
  longint rate_last_cycle = 0;
  logic [127:0] last_hit_data = '0;
  bit last_hit_stalled = 0;

  // return bus history: the value sampled at each of the last three edges
  logic [511:0] lsu_history[2];
  longint lsu_checked = 0;
  bit lsu_random = 1;
  logic [511:0] lsu_pattern = '0;

  // PREDICTION
  function automatic bit resident_now(logic [15:0] tag);
    if (!tracks.exists(tag)) return 0;
    return tracks[tag].epoch == epoch && tracks[tag].resident_cycle >= 0;
  endfunction

  // Closures made by rays already predicted in this epoch: a bound ray closes every subtriangle received before its
  // own; a ray that waited for a newer tag closes those older than it that were received before it left.
  longint closed_below[$];
  logic [15:0] closed_tag[$];
  longint closed_until[$];

  function automatic bit is_closed(track own);
    foreach (closed_below[i]) if (own.received_cycle < closed_below[i]) return 1;
    foreach (closed_tag[i]) if (newer(closed_tag[i], own.tag) && own.received_cycle <= closed_until[i]) return 1;
    return 0;
  endfunction

  // The records that a ray may produce, from what the ports have shown
  function automatic void predict(ray_item item, ref logic [127:0] accepted[$]);
    track own;
    track newest;
    bit resident;
    longint start;
    longint limit;
    longint bind_time;
    longint other_time;
    logic [127:0] bound_record;
    logic [127:0] no_subtriangle;
    logic [127:0] wait_limit;
    bit at_once;
    accepted.delete();
    no_subtriangle = error_record(item.record[239:224], CAUSE_NO_SUBTRIANGLE);
    wait_limit = error_record(item.record[239:224], CAUSE_WAIT_LIMIT);
    own = tracks.exists(item.tag) ? tracks[item.tag] : null;
    if (own != null) begin
      if (own.epoch != item.epoch) own = null;
    end
    resident = 0;
    if (own != null) resident = own.resident_cycle >= 0 && !own.lost;
    start = (item.taken_cycle > last_resolve) ? item.taken_cycle : last_resolve;
    limit = start + item.wait_limit;
    newest = null;
    foreach (received[i]) begin
      if (newest == null && received[i].epoch == item.epoch && newer(received[i].tag, item.tag)) newest = received[i];
    end

    // closed already, or older than the newest received: an error at once that closes nothing
    at_once = 0;
    if (own != null) at_once = is_closed(own);
    if (newest != null) begin
      if (newest.received_cycle <= start) begin
        if (own == null) at_once = 1;
        else if (own.lost || own.received_cycle > start) at_once = 1;
      end
    end
    if (at_once) begin
      accepted.push_back(no_subtriangle);
      last_resolve = start;
      return;
    end

    if (resident) begin
      bound_record = trace(item.record, own.model);
      bind_time = (own.resident_cycle > start) ? own.resident_cycle : start;
      if (bind_time <= limit - BIND_MARGIN) begin
        accepted.push_back(bound_record);
        closed_below.push_back(own.received_cycle);
        last_resolve = bind_time;
        return;
      end
      if (bind_time < limit + BIND_MARGIN) begin
        accepted.push_back(bound_record);
        accepted.push_back(wait_limit);
        closed_below.push_back(own.received_cycle);
        last_resolve = bind_time;
        ambiguous++;
        return;
      end
    end

    // waiting for a newer tag: a newer subtriangle or the wait limit ends it
    last_resolve = limit;
    if (newest != null) begin
      other_time = newest.received_cycle;
      if (other_time <= limit - BIND_MARGIN) begin
        accepted.push_back(no_subtriangle);
        last_resolve = other_time;
      end else if (other_time < limit + BIND_MARGIN) begin
        accepted.push_back(no_subtriangle);
        ambiguous++;
      end
    end
    accepted.push_back(wait_limit);
    closed_tag.push_back(item.tag);
    closed_until.push_back(last_resolve);
  endfunction

  // Zero edge functions met by a tested ray in non-degenerate micro-triangles
  function automatic int ties_of(logic [255:0] record, subtriangle st);
    /* verilator no_inline_task */
    ray_t ray;
    edges_t e;
    int ties;
    ray = convert_ray(record, st.grid, st.scale);
    ties = 0;
    if (ray.cause != 0) return 0;
    for (int k = 0; k < 16; k++) begin
      e = edges(project(st.tri_a[k], ray), project(st.tri_b[k], ray), project(st.tri_c[k], ray));
      if (e.det != 0) ties += (e.edge_ab == 0) + (e.edge_bc == 0) + (e.edge_ca == 0);
    end
    return ties;
  endfunction

  // PORT EVENTS
  function automatic void core_released();
    lost_rays += expect_queue.size();
    expect_queue.delete();
    epoch++;
    closed_below.delete();
    closed_tag.delete();
    closed_until.delete();
    receiving = null;
    expect_index = 0;
    last_resolve = 0;
    bench_wait_limit = WAIT_LIMIT_RESET;
    count_rays = 0;
    count_records = 0;
    count_hits = 0;
    count_errors = 0;
    count_subtriangles = 0;
    resident_cycles.delete();
    status_seen = '0;
    drop_low = 0;
    drop_high = 0;
  endfunction

  function automatic void ray_taken();
    ray_item item;
    if (ray_queue.size() == 0) begin
      fail("ray handshake with no ray offered");
      return;
    end
    item = ray_queue.pop_front();
    item.taken_cycle = cycle;
    item.taken = 1;
    item.epoch = epoch;
    item.wait_limit = bench_wait_limit;
    if (tracks.exists(item.tag)) begin
      if (tracks[item.tag].epoch == epoch) tracks[item.tag].rays++;
    end
    expect_queue.push_back(item);
    count_rays++;
  endfunction

  function automatic void beat_taken();
    beat_item item;
    logic [255:0] data;
    int index;
    track fresh;
    if (beat_queue.size() == 0) begin
      fail("vertex handshake with no beat offered");
      return;
    end
    item = beat_queue.pop_front();
    beats_taken++;
    data = item.data;
    index = int'(data[3:0]);
    if (index == 0) begin
      if (receiving != null) begin
        receiving.lost = 1;
        status_seen[5] = 1'b1;
      end
      fresh = new(data, epoch, cycle);
      receiving = fresh;
      tracks[fresh.tag] = fresh;
      received.push_back(fresh);
      expect_index = 1;
    end else if (receiving != null && index == expect_index) begin
      receiving.beats[index] = data;
      expect_index++;
      if (index == 15) begin
        receiving.model = new(receiving.tag);
        receiving.model.from_beats(receiving.beats);
        receiving.resident_cycle = cycle;
        resident_cycles.push_back(cycle);
        count_subtriangles++;
        receiving = null;
        expect_index = 0;
      end
    end else begin
      status_seen[5] = 1'b1;
      if (receiving != null) receiving.lost = 1;
      receiving = null;
      expect_index = 0;
    end
  endfunction

  function automatic void record_taken();
    ray_item item;
    logic [127:0] accepted[$];
    bit match;
    longint latency;
    if (expect_queue.size() == 0) begin
      fail($sformatf("hit record with no ray outstanding: %s", record_text(hit_data)));
      return;
    end
    item = expect_queue.pop_front();
    predict(item, accepted);
    match = 0;
    foreach (accepted[i]) match = match || (accepted[i] === hit_data);
    if (!match) begin
      fail($sformatf("record of ray taken at cycle %0d (tag %04h):\n  ray      %064h\n  expected %s\n  seen     %s",
                     item.taken_cycle, item.tag, item.record, record_text(accepted[0]), record_text(hit_data)));
    end
    if (item.outcome != 0) begin
      case (item.outcome)
        1: match = hit_data[17] == 1'b0 || hit_data[20:18] >= 3;
        2: match = hit_data[17] == 1'b1 && hit_data[20:18] == 1;
        default: match = hit_data[17] == 1'b1 && hit_data[20:18] == 2;
      endcase
      if (!match) fail($sformatf("ray taken at cycle %0d (tag %04h) should have had outcome %0d: %s",
                                 item.taken_cycle, item.tag, item.outcome, record_text(hit_data)));
    end
    if (item.expect_cause >= 0 && (hit_data[17] ? int'(hit_data[20:18]) : 0) != item.expect_cause)
      fail($sformatf("ray taken at cycle %0d should have had cause %0d: %s", item.taken_cycle, item.expect_cause,
                     record_text(hit_data)));
    item.done = 1;
    item.seen = hit_data;
    latency = cycle - item.taken_cycle;
    if (item.max_latency > 0 && latency > item.max_latency)
      fail($sformatf("record of ray taken at cycle %0d (tag %04h) came after %0d cycles, more than %0d", item.taken_cycle,
                     item.tag, latency, item.max_latency));
    if (latency < item.min_latency)
      fail($sformatf("record of ray taken at cycle %0d (tag %04h) came after %0d cycles, fewer than %0d", item.taken_cycle,
                     item.tag, latency, item.min_latency));
    if (latency > max_latency) max_latency = latency;
    if (item.isolated && latency > max_isolated_latency) max_isolated_latency = latency;
    count_records++;
    total_records++;
    if (hit_data[16]) count_hits++;
    if (hit_data[17]) begin
      count_errors++;
      error_records++;
      if (hit_data[20:18] >= 1 && hit_data[20:18] <= 5) status_seen[hit_data[20:18] - 1] = 1'b1;
    end else begin
      tested_records++;
      if (hit_data[16]) hit_records++;
      if (tracks.exists(item.tag)) begin
        if (tracks[item.tag].model != null) begin
          tie_records += (ties_of(item.record, tracks[item.tag].model) > 0);
          if (accepted[0][16]) vertex_entry_hits += tracks[item.tag].model.vertex_entry[accepted[0][24:21]];
        end
      end
      if (tested_records == rate_first_index) begin
        rate_first_cycle = cycle;
        stall_window = 1;
      end
      if (tested_records == rate_last_index) begin
        rate_last_cycle = cycle;
        stall_window = 0;
      end
    end
  endfunction

  function automatic bit hit_ready_next(longint at);
    case (hit_ready_mode)
      0: return 1'b1;
      1: begin
        foreach (hit_low_start[i]) if (at >= hit_low_start[i] && at < hit_low_end[i]) return 1'b0;
        return 1'b1;
      end
      default: return $urandom_range(99) < hit_ready_pct;
    endcase
  endfunction

  // port trace for diagnosis, +trace_from=N +trace_to=M
  longint trace_from = -1;
  longint trace_to = -1;
  initial begin
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));
  end

  // CORE CYCLE
  always @(posedge core_clk) begin
    cycle++;

    // reset seen at this edge
    if (core_rst_n !== 1'b1) begin
      core_low++;
      core_high = 0;
    end else begin
      if (core_low > 0) core_low_run = core_low;
      core_low = 0;
      core_high++;
    end
    if (core_low >= RESET_GRACE) core_judging = 1;
    if (core_judging && core_high == 1 && core_low_run > 0) core_released();
    core_quiet = core_judging && (core_low >= RESET_GRACE || (core_high >= 1 && core_high <= 2 && core_low_run >= RESET_GRACE));
    if (core_quiet) begin
      if (ray_ready !== 1'b0) fail("ray_ready is not low during a core reset");
      if (vtx_ready !== 1'b0) fail("vtx_ready is not low during a core reset");
      if (hit_valid !== 1'b0) fail("hit_valid is not low during a core reset");
    end

    if (trace_from >= 0 && cycle >= trace_from && cycle <= trace_to)
      $display("cycle %0d ray %0d%0d vtx %0d%0d beat %0d hit %0d%0d rst %0d", cycle, ray_valid, ray_ready, vtx_valid,
               vtx_ready, vtx_data[3:0], hit_valid, hit_ready, core_rst_n);

    if (core_judging && !core_quiet) begin
      // hit_ stability while stalled
      if (last_hit_stalled && core_low == 0) begin
        if (hit_valid !== 1'b1) fail("hit_valid fell before its record was taken");
        else if (hit_data !== last_hit_data) fail("hit_data changed before its record was taken");
      end
      ray_stall_total += ray_valid && ray_ready !== 1'b1;
      hit_stall_total += hit_valid === 1'b1 && !hit_ready;
      if (stall_window) begin
        ray_stalls += ray_valid && ray_ready !== 1'b1;
        beat_stalls += vtx_valid && vtx_ready !== 1'b1;
        ray_gaps += !ray_valid;
        beat_gaps += !vtx_valid;
      end
      if (ray_valid && ray_ready === 1'b1) ray_taken();
      if (vtx_valid && vtx_ready === 1'b1) beat_taken();
      if (hit_valid === 1'b1 && hit_ready) record_taken();
      last_hit_stalled = hit_valid === 1'b1 && !hit_ready;
      last_hit_data = hit_data;
    end else begin
      last_hit_stalled = 0;
    end

    // return bus, two cycles through the two tile rows
    if (cycle > 3 && lsu_out !== lsu_history[1]) begin
      fail($sformatf("lsu_out differs from lsu_in two cycles earlier in bits %0h", lsu_out ^ lsu_history[1]));
    end
    lsu_checked++;
    lsu_history[1] = lsu_history[0];
    lsu_history[0] = lsu_in;

    // next inputs
    if (!(ray_valid && ray_ready !== 1'b1)) begin
      if (ray_queue.size() > 0 && ray_queue[0].not_before <= cycle && $urandom_range(99) >= ray_idle_pct) begin
        ray_valid <= 1'b1;
        ray_data <= ray_queue[0].record;
      end else begin
        ray_valid <= 1'b0;
      end
    end
    if (!(vtx_valid && vtx_ready !== 1'b1)) begin
      if (beat_queue.size() > 0 && beat_queue[0].not_before <= cycle && $urandom_range(99) >= beat_idle_pct) begin
        vtx_valid <= 1'b1;
        vtx_data <= beat_queue[0].data;
      end else begin
        vtx_valid <= 1'b0;
      end
    end
    hit_ready <= hit_ready_next(cycle + 1);
    if (lsu_random) lsu_in <= {random_bits(), random_bits()};
    else lsu_in <= lsu_pattern;
    -> core_tick;
  end

  // FABRIC CYCLE AND AHB-LITE MASTER
  longint fabric_cycle = 0;
  event fabric_tick;
  int fabric_low = 0;
  int fabric_high = 0;
  int fabric_low_run = 0;
  bit fabric_judging = 0;
  bit fabric_quiet = 0;
  ahb_request ahb_queue[$];
  ahb_request address_phase = null;
  ahb_request data_phase = null;
  bit data_phase_error_first = 0;

  always @(posedge fabric_clk) begin
    fabric_cycle++;
    if (trace_from >= 0 && cycle >= trace_from && cycle <= trace_to)
      $display("fabric %0d (core %0d) rst %0d hsel %0d htrans %0d hwrite %0d haddr %02h hwdata %08h hready %0d hresp %0d hrdata %08h",
               fabric_cycle, cycle, fabric_rst_n, ahb_hsel, ahb_htrans, ahb_hwrite, ahb_haddr, ahb_hwdata, ahb_hreadyout,
               ahb_hresp, ahb_hrdata);
    if (fabric_rst_n !== 1'b1) begin
      fabric_low++;
      fabric_high = 0;
    end else begin
      if (fabric_low > 0) fabric_low_run = fabric_low;
      fabric_low = 0;
      fabric_high++;
    end
    if (fabric_low >= RESET_GRACE) fabric_judging = 1;
    fabric_quiet = fabric_judging && (fabric_low >= RESET_GRACE ||
                                      (fabric_high >= 1 && fabric_high <= 2 && fabric_low_run >= RESET_GRACE));
    if (fabric_quiet && ahb_hreadyout !== 1'b0) fail("ahb_hreadyout is not low during a fabric reset");

    if (fabric_rst_n !== 1'b1 || !fabric_judging) begin
      // The bus is reset with the slave, so a transfer in progress is abandoned. The slave's own reset comes
      // through a synchroniser, so it may still accept an address phase at this edge; its write data is driven.
      if (address_phase != null && ahb_hready === 1'b1 && address_phase.write) ahb_hwdata <= address_phase.wdata;
      if (address_phase != null) begin
        address_phase.aborted = 1;
        address_phase.done = 1;
      end
      if (data_phase != null) begin
        data_phase.aborted = 1;
        data_phase.done = 1;
      end
      address_phase = null;
      data_phase = null;
      ahb_hsel <= 1'b0;
      ahb_htrans <= 2'b00;
    end else begin
      if (ahb_hready === 1'b1) begin
        if (data_phase != null) begin
          data_phase.rdata = ahb_hrdata;
          data_phase.error = ahb_hresp === 1'b1;
          data_phase.first_error_cycle = data_phase_error_first;
          data_phase.done_core_cycle = cycle;
          data_phase.done = 1;
          if (ahb_hresp === 1'b1 && !data_phase_error_first)
            fail($sformatf("ERROR response to address %02h without its first cycle", data_phase.address));
        end else if (ahb_hresp !== 1'b0) begin
          fail("ahb_hresp is high with no transfer in its data phase");
        end
        data_phase = address_phase;
        address_phase = null;
        data_phase_error_first = 0;
        if (data_phase != null) begin
          data_phase.accept_core_cycle = cycle;
          ahb_hwdata <= data_phase.write ? data_phase.wdata : 32'hdead_beef;
        end
      end else if (ahb_hready === 1'b0) begin
        if (data_phase != null) begin
          data_phase.waits++;
          data_phase_error_first = ahb_hresp === 1'b1;
        end
      end
      if (address_phase == null) begin
        if (ahb_queue.size() > 0 && (data_phase == null || ahb_queue[0].pipelined)) begin
          address_phase = ahb_queue.pop_front();
          ahb_hsel <= 1'b1;
          ahb_htrans <= 2'b10;
          ahb_haddr <= address_phase.address;
          ahb_hwrite <= address_phase.write;
          ahb_hsize <= address_phase.size;
        end else begin
          ahb_hsel <= $urandom_range(1);
          ahb_htrans <= 2'b00;
          ahb_haddr <= 8'($urandom);
          ahb_hwrite <= $urandom_range(1);
        end
      end
    end
    -> fabric_tick;
  end

  function automatic void push_beat(logic [255:0] data, longint not_before = 0);
    beat_item item;
    item = new(data, not_before);
    beat_queue.push_back(item);
  endfunction

  function automatic ahb_request push_request(logic [7:0] address, bit write = 0, logic [31:0] wdata = 0);
    ahb_request request;
    request = new(address, write, wdata, 3'd2);
    ahb_queue.push_back(request);
    return request;
  endfunction

  function automatic void send_subtriangle(subtriangle st, longint not_before = 0);
    beat_item item;
    for (int k = 0; k < 16; k++) begin
      item = new(st.beat(k), not_before);
      beat_queue.push_back(item);
    end
  endfunction

  function automatic ray_item send_ray(logic [255:0] record, longint not_before = 0, int outcome = 0);
    ray_item item;
    item = new(record);
    item.not_before = not_before;
    item.outcome = outcome;
    ray_queue.push_back(item);
    return item;
  endfunction

  // RAY AIMING
  localparam int AIM_INSIDE = 0;
  localparam int AIM_EDGE = 1;
  localparam int AIM_VERTEX = 2;
  localparam int AIM_MISS = 3;
  localparam int AIM_BEHIND = 4;
  localparam int AIM_GRAZING = 5;
  localparam int AIM_TIGHT = 6;
  localparam int AIM_AXIS_EDGE = 7;

  logic [15:0] next_id = 16'h0000;

  // MESH ORDERS
  localparam int ORDER_STRIP = 0;
  localparam int ORDER_ROWS = 1;
  localparam int ORDER_RECURSIVE = 2;
  localparam int ORDER_PATH = 3;

  // Rows in turn from the edge j = 0, with steps across a vertex alone at each turn
  localparam string ROW_ORDER = "u00 d00 u10 d10 u20 d20 u30 u21 d11 u11 d01 u01 u02 d02 u12 u03";

  // Each level-1 triangle in the order corner, middle, corner, corner, and the four of them in that order
  localparam string RECURSIVE_ORDER = "u00 d00 u10 u01 d01 u11 d11 d10 u20 d20 u30 u21 u12 d02 u02 u03";

  // +order=N keeps the generator to one order, -1 mixes them
  int forced_order = -1;

  class stimulus;
    // STIMULUS
    static function logic [255:0] random_bits();
      logic [255:0] bits;
      for (int i = 0; i < 8; i++) bits[32*i +: 32] = $urandom;
      return bits;
    endfunction

    static function real uniform(real low, real high);
      return low + (high - low) * (real'($urandom) / 4294967296.0);
    endfunction

    static function int clamp_grid(real value);
      if (value < 0.0) return 0;
      if (value > 2047.0) return 2047;
      return int'($floor(value));
    endfunction

    static function int pick(int weights[]);
      int total;
      int draw;
      total = 0;
      foreach (weights[i]) total += weights[i];
      draw = $urandom_range(total - 1);
      foreach (weights[i]) begin
        if (draw < weights[i]) return i;
        draw -= weights[i];
      end
      return 0;
    endfunction

    // A strip of 16 micro-triangles on a displaced plane, each entered across an edge. Styles: 0 mixed sizes, 1 with
    // degenerate triangles, 2 tiny triangles, 3 large triangles reaching the grid's bounds, 4 far grid origin (inexact
    // origins only).
    static function subtriangle make_strip(logic [15:0] tag, int style);
      subtriangle st;
      int height_axis;
      int axis_u;
      int axis_v;
      real size;
      real base_u;
      real base_v;
      real base_h;
      real slope_u;
      real slope_v;
      real bump;
      real point[3];
      int a[3];
      int b[3];
      int c[3];
      int shared_p[3];
      int shared_q[3];
      int opposite[3];
      int fresh[3];
      int kind;
      st = new(tag);
      height_axis = $urandom_range(2);
      axis_u = (height_axis + 1 + $urandom_range(1)) % 3;
      axis_v = 3 - height_axis - axis_u;
      case (style)
        2: size = uniform(1.0, 6.0);
        3: size = uniform(400.0, 1200.0);
        default: size = (($urandom_range(3) == 0) ? uniform(2.0, 12.0) : uniform(12.0, 260.0));
      endcase
      base_u = uniform(0.0, 2047.0 - 3.0 * size);
      base_v = uniform(0.0, 2047.0 - 3.0 * size);
      if (base_u < 0.0) base_u = uniform(0.0, 200.0);
      if (base_v < 0.0) base_v = uniform(0.0, 200.0);
      base_h = uniform(0.0, 2047.0);
      slope_u = uniform(-0.7, 0.7);
      slope_v = uniform(-0.7, 0.7);
      bump = (style == 3) ? 300.0 : size * uniform(0.0, 0.6);
      for (int i = 0; i < 3; i++) st.grid[i] = (style == 4) ? int'($urandom) : int'($urandom_range(60000)) - 30000;
      st.scale = (style == 4) ? int'($urandom_range(40)) - 20 : int'($urandom_range(12)) - 6;
      for (int k = 0; k < 16; k++) st.filler[k] = random_bits();

      point[axis_u] = base_u;
      point[axis_v] = base_v;
      point[height_axis] = base_h;
      foreach (a[i]) a[i] = clamp_grid(point[i]);
      point[axis_u] = base_u + size;
      point[axis_v] = base_v + uniform(-0.3, 0.3) * size;
      point[height_axis] = base_h + slope_u * size + uniform(-bump, bump);
      foreach (b[i]) b[i] = clamp_grid(point[i]);
      point[axis_u] = base_u + size * uniform(0.3, 0.7);
      point[axis_v] = base_v + size * uniform(0.7, 1.1);
      point[height_axis] = base_h + slope_v * size + uniform(-bump, bump);
      foreach (c[i]) c[i] = clamp_grid(point[i]);
      st.vertex_a = a;
      st.vertex_b = b;
      st.vertex_c[0] = c;

      for (int k = 1; k < 16; k++) begin
        st.exit_edge[k-1] = ($urandom_range(2) == 0) ? ~st.exit_edge[(k > 1) ? k-2 : 0] : $urandom_range(1);
        if (st.exit_edge[k-1] == 0) begin
          shared_p = c;
          shared_q = b;
          opposite = a;
        end else begin
          shared_p = a;
          shared_q = c;
          opposite = b;
        end
        foreach (point[i]) point[i] = shared_p[i] + shared_q[i] - opposite[i] + uniform(-0.25, 0.25) * size;
        point[height_axis] = base_h + slope_u * (point[axis_u] - base_u) + slope_v * (point[axis_v] - base_v) +
                             uniform(-bump, bump);
        foreach (fresh[i]) fresh[i] = clamp_grid(point[i]);
        if (style == 1 && $urandom_range(3) == 0) begin
          kind = $urandom_range(2);
          if (kind == 0) fresh = shared_p;
          else if (kind == 1) fresh = shared_q;
          else foreach (fresh[i]) fresh[i] = clamp_grid(2.0 * shared_q[i] - shared_p[i]);
        end
        if (style == 3 && $urandom_range(2) == 0) begin
          foreach (fresh[i]) fresh[i] = ($urandom_range(1) == 0) ? 0 : 2047;
        end
        a = shared_p;
        b = shared_q;
        c = fresh;
        st.vertex_c[k] = c;
      end
      st.exit_edge[15] = $urandom_range(1);
      st.derive();
      return st;
    endfunction

    // MESH ORDERS
    // Micro-triangles of the 4 by 4 subdivision by grid point (i, j), i + j <= 4: "u" is (i, j), (i+1, j), (i, j+1)
    // and "d" is (i+1, j), (i, j+1), (i+1, j+1). A point is coded 5 i + j.
    static function void order_points(string text, output int points[16][3]);
      int i;
      int j;
      for (int n = 0; n < 16; n++) begin
        i = int'(text.getc(4 * n + 1)) - int'("0");
        j = int'(text.getc(4 * n + 2)) - int'("0");
        if (text.getc(4 * n) == "u") points[n] = '{5 * i + j, 5 * (i + 1) + j, 5 * i + j + 1};
        else points[n] = '{5 * (i + 1) + j, 5 * i + j + 1, 5 * (i + 1) + j + 1};
      end
    endfunction

    static function int common_points(int a[3], int b[3], output int both[2]);
      int count;
      count = 0;
      both = '{-1, -1};
      foreach (a[i]) begin
        foreach (b[j]) begin
          if (a[i] == b[j] && count < 2) begin
            both[count] = a[i];
            count++;
          end
        end
      end
      return count;
    endfunction

    static function int third_point(int a[3], int both[2]);
      for (int i = 0; i < 3; i++) if (a[i] != both[0] && a[i] != both[1]) return a[i];
      return a[0];
    endfunction

    static function bit same_point(int a[3], int b[3]);
      return a[0] == b[0] && a[1] == b[1] && a[2] == b[2];
    endfunction

    // A random walk over the 16 micro-triangles that steps across an edge three times in four where it can, and across
    // a vertex otherwise. About one walk in eight covers all 16.
    static function bit random_path(output int points[16][3]);
      int all[16][3];
      int path[16];
      bit used[16];
      int any_step[16];
      int edge_step[16];
      int any_count;
      int edge_count;
      int both[2];
      int length;
      order_points(ROW_ORDER, all);
      for (int attempt = 0; attempt < 1000; attempt++) begin
        used = '{default: 0};
        path[0] = $urandom_range(15);
        used[path[0]] = 1;
        for (length = 1; length < 16; length++) begin
          any_count = 0;
          edge_count = 0;
          for (int t = 0; t < 16; t++) begin
            if (used[t]) continue;
            case (common_points(all[path[length - 1]], all[t], both))
              0: ;
              1: begin
                any_step[any_count] = t;
                any_count++;
              end
              default: begin
                any_step[any_count] = t;
                any_count++;
                edge_step[edge_count] = t;
                edge_count++;
              end
            endcase
          end
          if (any_count == 0) break;
          if (edge_count > 0 && $urandom_range(3) != 0) path[length] = edge_step[$urandom_range(edge_count - 1)];
          else path[length] = any_step[$urandom_range(any_count - 1)];
          used[path[length]] = 1;
        end
        if (length == 16) begin
          foreach (path[n]) points[n] = all[path[n]];
          return 1;
        end
      end
      return 0;
    endfunction

    // Beats of a subtriangle whose micro-triangles, in order, each share at least one vertex with the one before.
    // The names put every edge shared with the next micro-triangle at B to C or C to A, and a vertex entry takes A
    // from the passed edge.
    static function subtriangle label_mesh(logic [15:0] tag, int position[25][3], int points[16][3]);
      subtriangle st;
      int names[16][3];
      int both[2];
      int next[2];
      int others[2];
      int count;
      int shared;
      int turn;
      int third;
      bit across;
      int passed_p;
      int passed_q;
      bit exit_edge;
      st = new(tag);
      for (int k = 0; k < 16; k++) st.filler[k] = random_bits();

      // triangle 0
      // Every random choice goes into a variable first, because the simulator draws a call in the condition of an if
      // afresh for each element of an array assigned in its branches.
      turn = $urandom_range(2);
      for (int i = 0; i < 3; i++) names[0][i] = points[0][(i + turn) % 3];
      if (common_points(points[0], points[1], both) == 2) begin
        turn = $urandom_range(1);
        third = third_point(points[0], both);
        across = $urandom_range(1);
        names[0][0] = across ? both[1 - turn] : third;
        names[0][1] = across ? third : both[1 - turn];
        names[0][2] = both[turn];
      end

      for (int k = 1; k < 16; k++) begin
        count = common_points(names[k-1], points[k], both);
        if (count == 0) fail($sformatf("mesh order: micro-triangle %0d shares no vertex with the one before", k));
        if (count == 2) begin
          // across the passed edge
          if ((both[0] == names[k-1][1] || both[1] == names[k-1][1]) &&
              (both[0] == names[k-1][2] || both[1] == names[k-1][2])) begin
            exit_edge = 0;
            passed_p = names[k-1][2];
            passed_q = names[k-1][1];
          end else begin
            exit_edge = 1;
            passed_p = names[k-1][0];
            passed_q = names[k-1][2];
            if (both[0] != names[k-1][2] && both[1] != names[k-1][2])
              fail($sformatf("mesh labels: micro-triangle %0d is entered across A to B", k));
          end
          names[k][0] = passed_p;
          names[k][1] = passed_q;
          names[k][2] = third_point(points[k], both);
        end else begin
          // at one vertex, which the exit edge passes as its first or second vertex
          shared = both[0];
          if (shared == names[k-1][0]) exit_edge = 1;
          else if (shared == names[k-1][1]) exit_edge = 0;
          else exit_edge = $urandom_range(1);
          st.vertex_entry[k] = 1;
          st.shared_second[k] = (shared == names[k-1][1]) || (shared == names[k-1][2] && exit_edge);
          count = 0;
          for (int i = 0; i < 3; i++) begin
            if (points[k][i] != shared) begin
              others[count] = points[k][i];
              count++;
            end
          end
          turn = $urandom_range(1);
          if (k < 15) begin
            if (common_points(points[k], points[k+1], next) == 2) begin
              if (next[0] == shared) turn = (others[0] == next[1]) ? 1 : 0;
              if (next[1] == shared) turn = (others[0] == next[0]) ? 1 : 0;
            end
          end
          names[k][0] = shared;
          names[k][1] = others[turn];
          names[k][2] = others[1 - turn];
        end
        st.exit_edge[k-1] = exit_edge;
      end
      st.exit_edge[15] = $urandom_range(1);

      st.vertex_a = position[names[0][0]];
      st.vertex_b = position[names[0][1]];
      for (int k = 0; k < 16; k++) begin
        st.vertex_c[k] = position[names[k][2]];
        if (st.vertex_entry[k]) st.second_vertex[k] = position[names[k][1]];
      end
      st.derive();

      // the chain rule must give back the named micro-triangles
      for (int k = 0; k < 16; k++) begin
        if (!same_point(st.tri_a[k], position[names[k][0]]) || !same_point(st.tri_b[k], position[names[k][1]]) ||
            !same_point(st.tri_c[k], position[names[k][2]]))
          fail($sformatf("mesh labels: the model derives micro-triangle %0d as %p %p %p, named %p %p %p", k,
                         st.tri_a[k], st.tri_b[k], st.tri_c[k], position[names[k][0]], position[names[k][1]],
                         position[names[k][2]]));
      end
      return st;
    endfunction

    // The 4 by 4 subdivision of a random triangle, displaced along one axis, in one of the mesh orders, under a
    // random choice of its corners and direction. Styles as for the strip.
    static function subtriangle make_mesh(logic [15:0] tag, int style, int order);
      int position[25][3];
      int base_position[25][3];
      int points[16][3];
      int reversed[16][3];
      int corner_order[3];
      real corner_u[3];
      real corner_v[3];
      int height_axis;
      int axis_u;
      int axis_v;
      real size;
      real side;
      real room;
      real base_u;
      real base_v;
      real base_h;
      real slope_u;
      real slope_v;
      real bump;
      real jitter;
      real u;
      real v;
      real point[3];
      int p;
      int q;
      int swap;
      bit flatten;
      subtriangle st;
      height_axis = $urandom_range(2);
      axis_u = (height_axis + 1 + $urandom_range(1)) % 3;
      axis_v = 3 - height_axis - axis_u;
      case (style)
        2: size = uniform(1.0, 6.0);
        3: size = uniform(380.0, 650.0);
        default: size = (($urandom_range(3) == 0) ? uniform(2.0, 12.0) : uniform(12.0, 260.0));
      endcase
      side = 4.0 * size;
      room = 2047.0 - 1.1 * side;
      base_u = (room > 0.0) ? uniform(0.0, room) : uniform(room, 0.0);
      base_v = (room > 0.0) ? uniform(0.0, room) : uniform(room, 0.0);
      base_h = uniform(0.0, 2047.0);
      slope_u = uniform(-0.7, 0.7);
      slope_v = uniform(-0.7, 0.7);
      bump = (style == 3) ? 300.0 : size * uniform(0.0, 0.6);
      jitter = (style == 0 && $urandom_range(1) == 0) ? 0.2 * size : 0.0;

      // corners, in a random order
      corner_order = '{0, 1, 2};
      for (int i = 2; i > 0; i--) begin
        swap = $urandom_range(i);
        p = corner_order[i];
        corner_order[i] = corner_order[swap];
        corner_order[swap] = p;
      end
      corner_u[corner_order[0]] = base_u;
      corner_v[corner_order[0]] = base_v;
      corner_u[corner_order[1]] = base_u + side;
      corner_v[corner_order[1]] = base_v + uniform(-0.3, 0.3) * side;
      corner_u[corner_order[2]] = base_u + side * uniform(0.3, 0.7);
      corner_v[corner_order[2]] = base_v + side * uniform(0.7, 1.1);

      // grid points, each displaced once so that neighbours share it exactly
      foreach (position[n]) position[n] = '{0, 0, 0};
      for (int i = 0; i <= 4; i++) begin
        for (int j = 0; i + j <= 4; j++) begin
          u = ((4 - i - j) * corner_u[0] + i * corner_u[1] + j * corner_u[2]) / 4.0 + uniform(-jitter, jitter);
          v = ((4 - i - j) * corner_v[0] + i * corner_v[1] + j * corner_v[2]) / 4.0 + uniform(-jitter, jitter);
          point[axis_u] = u;
          point[axis_v] = v;
          point[height_axis] = base_h + slope_u * (u - base_u) + slope_v * (v - base_v) + uniform(-bump, bump);
          foreach (point[a]) position[5 * i + j][a] = clamp_grid(point[a]);
        end
      end
      base_position = position;
      for (int i = 0; i <= 4; i++) begin
        for (int j = 0; i + j <= 4; j++) begin
          p = 5 * i + j;
          if (style == 1 && i + j < 4 && $urandom_range(3) == 0) begin
            // onto a neighbour, or onto the middle of two, which flattens micro-triangles
            q = ($urandom_range(1) == 0) ? p + 5 : p + 1;
            flatten = $urandom_range(1);
            foreach (point[a]) position[p][a] = flatten ? (base_position[p + 5][a] + base_position[p + 1][a]) / 2 :
                                                          base_position[q][a];
          end
          if (style == 3 && $urandom_range(5) == 0) begin
            foreach (point[a]) position[p][a] = ($urandom_range(1) == 0) ? 0 : 2047;
          end
        end
      end

      case (order)
        ORDER_ROWS: order_points(ROW_ORDER, points);
        ORDER_RECURSIVE: order_points(RECURSIVE_ORDER, points);
        ORDER_PATH: if (!random_path(points)) order_points(ROW_ORDER, points);
        default: order_points(ROW_ORDER, points);
      endcase
      if ($urandom_range(1) == 0) begin
        foreach (points[n]) reversed[n] = points[15 - n];
        points = reversed;
      end

      st = label_mesh(tag, position, points);
      for (int i = 0; i < 3; i++) st.grid[i] = (style == 4) ? int'($urandom) : int'($urandom_range(60000)) - 30000;
      st.scale = (style == 4) ? int'($urandom_range(40)) - 20 : int'($urandom_range(12)) - 6;
      return st;
    endfunction

    static function int random_order();
      int weights[] = '{15, 25, 30, 30};
      if (forced_order >= 0) return forced_order;
      return pick(weights);
    endfunction

    static function subtriangle make_subtriangle(logic [15:0] tag, int style);
      int order;
      order = random_order();
      if (order == ORDER_STRIP) return make_strip(tag, style);
      return make_mesh(tag, style, order);
    endfunction

    // The planar subtriangle with corners (200, 300, 1000), (1800, 300, 1040) and (600, 1800, 960) in a grid at the
    // origin with scale 0, 4 by 4, in the recursive order
    static function subtriangle whole_subtriangle(logic [15:0] tag);
      int position[25][3];
      int points[16][3];
      foreach (position[n]) position[n] = '{0, 0, 0};
      for (int i = 0; i <= 4; i++) begin
        for (int j = 0; i + j <= 4; j++) begin
          position[5 * i + j] = '{200 + 400 * i + 100 * j, 300 + 375 * j, 1000 + 10 * (i - j)};
        end
      end
      order_points(RECURSIVE_ORDER, points);
      return label_mesh(tag, position, points);
    endfunction

    // Through the centroid of micro-triangle k, along z from 100 grid units below it
    static function logic [255:0] centroid_ray(subtriangle st, int k, logic [15:0] id);
      logic [31:0] origin[3];
      logic [31:0] direction[3];
      real centre;
      for (int i = 0; i < 3; i++) begin
        centre = real'(st.tri_a[k][i] + st.tri_b[k][i] + st.tri_c[k][i]) / 3.0;
        origin[i] = fp32_from_real((i == 2) ? centre - 100.0 : centre);
        direction[i] = (i == 2) ? 32'h3f80_0000 : 32'h0000_0000;
      end
      return pack_ray(origin, direction, 32'h7f80_0000, id, st.tag);
    endfunction

    static function int gcd(longint a, longint b);
      longint t;
      if (a < 0) a = -a;
      if (b < 0) b = -b;
      while (b != 0) begin
        t = a % b;
        a = b;
        b = t;
      end
      return int'(a);
    endfunction

    // A ray at micro-triangle k of st. Exact aims put the ray's projected point on an edge or a vertex, which needs an
    // origin exactly representable from the grid, so a far grid falls back to an inside aim.
    static function logic [255:0] aim_ray_core(subtriangle st, int k, int aim, logic [15:0] id);
      real weight[3];
      real target[3];
      real normal[3];
      real direction[3];
      real origin[3];
      real edge_1[3];
      real edge_2[3];
      real length;
      real distance;
      real tau;
      real t_world;
      logic [31:0] origin_bits[3];
      logic [31:0] direction_bits[3];
      logic [31:0] tmax;
      logic [255:0] probe;
      ray_t ray;
      longint w[3];
      point_t p;
      point_t q;
      int corner;
      int divisor;
      int step;
      int scale;
      bit exact;
      bit far_grid;
      far_grid = st.grid[0] > 40000 || st.grid[0] < -40000 || st.grid[1] > 40000 || st.grid[1] < -40000 ||
            st.grid[2] > 40000 || st.grid[2] < -40000;
      if (far_grid && (aim == AIM_EDGE || aim == AIM_VERTEX || aim == AIM_AXIS_EDGE)) aim = AIM_INSIDE;

      // target point by barycentric weights
      case (aim)
        AIM_MISS: begin
          weight[0] = uniform(1.05, 1.6);
          weight[1] = uniform(-0.5, -0.02);
          weight[2] = 1.0 - weight[0] - weight[1];
        end
        default: begin
          weight[0] = uniform(0.02, 1.0);
          weight[1] = uniform(0.02, 1.0);
          if (weight[0] + weight[1] > 0.98) begin
            weight[0] = 1.0 - weight[0];
            weight[1] = 1.0 - weight[1];
          end
          weight[2] = 1.0 - weight[0] - weight[1];
        end
      endcase
      for (int i = 0; i < 3; i++) begin
        target[i] = weight[0] * st.tri_a[k][i] + weight[1] * st.tri_b[k][i] + weight[2] * st.tri_c[k][i];
        edge_1[i] = st.tri_b[k][i] - st.tri_a[k][i];
        edge_2[i] = st.tri_c[k][i] - st.tri_a[k][i];
      end
      normal[0] = edge_1[1] * edge_2[2] - edge_1[2] * edge_2[1];
      normal[1] = edge_1[2] * edge_2[0] - edge_1[0] * edge_2[2];
      normal[2] = edge_1[0] * edge_2[1] - edge_1[1] * edge_2[0];
      length = $sqrt(normal[0] * normal[0] + normal[1] * normal[1] + normal[2] * normal[2]);
      if (length == 0.0) begin
        normal = '{0.0, 0.0, 0.0};
        corner = $urandom_range(2);
        normal[corner] = 1.0;
        length = 1.0;
      end
      foreach (normal[i]) normal[i] = normal[i] / length;
      if ($urandom_range(1) == 0) foreach (normal[i]) normal[i] = -normal[i];

      // direction near the normal; grazing rays lie nearly in the plane
      if (aim == AIM_AXIS_EDGE) begin
        direction = '{0.0, 0.0, 0.0};
        corner = 0;
        for (int i = 1; i < 3; i++) if ((normal[i] < 0 ? -normal[i] : normal[i]) > (normal[corner] < 0 ? -normal[corner] :
                                                                                     normal[corner])) corner = i;
        direction[corner] = (normal[corner] < 0) ? -1.0 : 1.0;
      end else begin
        for (int i = 0; i < 3; i++) begin
          direction[i] = normal[i] + ((aim == AIM_GRAZING) ? uniform(-3.0, 3.0) : uniform(-0.5, 0.5));
        end
        corner = $urandom_range(2);
        if ($urandom_range(7) == 0) direction[corner] = 0.0;
      end
      if (direction[0] == 0.0 && direction[1] == 0.0 && direction[2] == 0.0) direction[2] = 1.0;
      scale = int'($urandom_range(60)) - 30;
      if ($urandom_range(3) == 0) foreach (direction[i]) direction[i] = direction[i] * (2.0 ** scale);

      // origin before the target, or past it for rays that look away
      distance = ($urandom_range(3) == 0) ? uniform(0.5, 20.0) : uniform(20.0, 1500.0);
      length = $sqrt(direction[0] * direction[0] + direction[1] * direction[1] + direction[2] * direction[2]);
      tau = distance / length;
      for (int i = 0; i < 3; i++) begin
        origin[i] = target[i] + ((aim == AIM_BEHIND) ? tau : -tau) * direction[i];
        if (origin[i] < -4000.0 || origin[i] > 4000.0) begin
          tau = tau * 0.25;
          i = -1;
        end
      end
      foreach (direction[i]) direction_bits[i] = fp32_from_real(direction[i]);

      // tmax mostly open; tight ones sit at the hit's own parameter
      t_world = tau * (2.0 ** st.scale);
      if (aim == AIM_TIGHT) tmax = fp32_from_real(t_world * (1.0 + uniform(-0.002, 0.002)));
      else if ($urandom_range(4) == 0) tmax = fp32_from_real(t_world * uniform(2.0, 100.0));
      else tmax = 32'h7f80_0000;

      exact = aim == AIM_EDGE || aim == AIM_VERTEX || aim == AIM_AXIS_EDGE || (!far_grid && $urandom_range(1) == 0);
      if (!exact) begin
        foreach (origin[i]) origin_bits[i] = fp32_from_real((2.0 ** st.scale) * (st.grid[i] + origin[i]));
        return pack_ray(origin_bits, direction_bits, tmax, id, st.tag);
      end

      // exact origin in 2^-8 grid units, moved onto the chosen edge or vertex in projected space
      foreach (w[i]) w[i] = longint'($floor(origin[i] * 256.0));
      // the probe's origin sits at the grid origin, so that only the direction decides its constants
      foreach (origin_bits[i]) origin_bits[i] = fp32_exact(256 * longint'(st.grid[i]), st.scale - 8);
      probe = pack_ray(origin_bits, direction_bits, tmax, 0, st.tag);
      ray = convert_ray(probe, st.grid, st.scale);
      if (ray.cause == 0 && (aim == AIM_EDGE || aim == AIM_VERTEX || aim == AIM_AXIS_EDGE)) begin
        ray.origin_x = 0;
        ray.origin_y = 0;
        ray.origin_z = w[ray.kz];
        corner = $urandom_range(2);
        case (corner)
          0: begin p = project(st.tri_a[k], ray); q = project(st.tri_b[k], ray); end
          1: begin p = project(st.tri_b[k], ray); q = project(st.tri_c[k], ray); end
          default: begin p = project(st.tri_c[k], ray); q = project(st.tri_a[k], ray); end
        endcase
        divisor = gcd(q.x - p.x, q.y - p.y);
        if (aim != AIM_VERTEX && divisor > 1) begin
          step = $urandom_range(divisor - 1) + 1;
          w[ray.kx] = p.x + (q.x - p.x) / divisor * step;
          w[ray.ky] = p.y + (q.y - p.y) / divisor * step;
        end else begin
          w[ray.kx] = p.x;
          w[ray.ky] = p.y;
        end
      end
      foreach (w[i]) begin
        if (w[i] < -(64'sd1 << 20)) w[i] = -(64'sd1 << 20);
        if (w[i] >= (64'sd1 << 20)) w[i] = (64'sd1 << 20) - 1;
        origin_bits[i] = fp32_exact(w[i] + 256 * longint'(st.grid[i]), st.scale - 8);
      end
      return pack_ray(origin_bits, direction_bits, tmax, id, st.tag);
    endfunction

    static function int random_aim();
      int weights[] = '{40, 12, 8, 14, 5, 8, 6, 7};
      return pick(weights);
    endfunction

    static function int random_style();
      int weights[] = '{50, 20, 10, 10, 10};
      return pick(weights);
    endfunction

    // Error rays: FP specials, zero direction, origin out of range
    static function logic [255:0] plain_ray(subtriangle st, logic [15:0] id);
      logic [31:0] origin[3];
      logic [31:0] direction[3];
      for (int i = 0; i < 3; i++) begin
        origin[i] = fp32_exact(256 * 100 + 256 * longint'(st.grid[i]), st.scale - 8);
        direction[i] = 32'h3f80_0000;
      end
      return pack_ray(origin, direction, 32'h7f80_0000, id, st.tag);
    endfunction
  endclass

  function automatic logic [255:0] random_bits();
    return stimulus::random_bits();
  endfunction

  function automatic subtriangle make_subtriangle(logic [15:0] tag, int style);
    return stimulus::make_subtriangle(tag, style);
  endfunction

  function automatic logic [255:0] plain_ray(subtriangle st, logic [15:0] id);
    return stimulus::plain_ray(st, id);
  endfunction

  function automatic int random_aim();
    return stimulus::random_aim();
  endfunction

  function automatic int random_style();
    return stimulus::random_style();
  endfunction

  function automatic logic [255:0] aim_ray(subtriangle st, int k, int aim);
    return stimulus::aim_ray_core(st, k, aim, next_id++);
  endfunction

  // Rays for one subtriangle; order 0 random, 1 first at triangle 15 and last at triangle 0
  function automatic void send_rays_for(subtriangle st, int count, int order = 0, longint not_before = 0);
    int k;
    ray_item item;
    for (int i = 0; i < count; i++) begin
      if (order == 1 && i == 0) k = 15;
      else if (order == 1 && i == count - 1) k = 0;
      else k = $urandom_range(15);
      item = send_ray(aim_ray(st, k, (order == 1) ? AIM_INSIDE : random_aim()), not_before);
    end
  endfunction

  // Counts accepted as the registers' values after a write of each
  function automatic void counters_written(longint value);
    count_rays = value;
    count_records = value;
    count_hits = value;
    count_errors = value;
    count_subtriangles = value;
  endfunction

  // MODEL CASES
  // Hand-worked expectations for the reference model, run before any traffic.
  function automatic logic [127:0] hit_expect(logic [15:0] id, int triangle, int b1, int b2, int distance, int axis,
                                              bit flip);
    /* verilator no_inline_task */
    logic [127:0] record;
    record = '0;
    record[15:0] = id;
    record[16] = 1'b1;
    record[24:21] = 4'(triangle);
    record[40:25] = 16'(b1);
    record[56:41] = 16'(b2);
    record[80:57] = 24'(distance);
    record[82:81] = 2'(axis);
    record[83] = flip;
    return record;
  endfunction

  function automatic logic [127:0] miss_expect(logic [15:0] id);
    /* verilator no_inline_task */
    logic [127:0] record;
    record = '0;
    record[15:0] = id;
    return record;
  endfunction

  function automatic logic [255:0] real_ray(real ox, real oy, real oz, real dx, real dy, real dz, logic [31:0] tmax,
                                            logic [15:0] id, logic [15:0] tag);
    /* verilator no_inline_task */
    logic [31:0] origin[3];
    logic [31:0] direction[3];
    origin[0] = fp32_from_real(ox);
    origin[1] = fp32_from_real(oy);
    origin[2] = fp32_from_real(oz);
    direction[0] = fp32_from_real(dx);
    direction[1] = fp32_from_real(dy);
    direction[2] = fp32_from_real(dz);
    return pack_ray(origin, direction, tmax, id, tag);
  endfunction

  function automatic void set_vertex(ref int vertex[3], input int x, input int y, input int z);
    /* verilator no_inline_task */
    vertex[0] = x;
    vertex[1] = y;
    vertex[2] = z;
  endfunction

  // Square of side 4 at z = 10 split along its diagonal, and 14 triangles collapsed onto (4, 0, 10)
  function automatic subtriangle square_subtriangle(logic [15:0] tag, int gx, int gy, int gz, int scale);
    subtriangle st;
    st = new(tag);
    st.grid = '{gx, gy, gz};
    st.scale = scale;
    set_vertex(st.vertex_a, 0, 0, 10);
    set_vertex(st.vertex_b, 4, 0, 10);
    set_vertex(st.vertex_c[0], 0, 4, 10);
    set_vertex(st.vertex_c[1], 4, 4, 10);
    for (int k = 2; k < 16; k++) set_vertex(st.vertex_c[k], 4, 0, 10);
    st.derive();
    return st;
  endfunction

  // Two layers along z over the same half square: triangle 0 at height 10 and triangle far at height 1500. The
  // triangles between them stand upright and those after far are collapsed, so that rays along z meet only the two.
  function automatic subtriangle layered_subtriangle(logic [15:0] tag, int far);
    subtriangle st;
    st = new(tag);
    foreach (st.grid[i]) st.grid[i] = int'($urandom_range(2000)) - 1000;
    st.scale = 0;
    set_vertex(st.vertex_a, 0, 0, 10);
    set_vertex(st.vertex_b, 400, 0, 10);
    set_vertex(st.vertex_c[0], 0, 400, 10);
    set_vertex(st.vertex_c[1], 400, 0, 1500);
    set_vertex(st.vertex_c[2], 0, 0, 1500);
    for (int k = 3; k < 16; k++) begin
      if (k < far) set_vertex(st.vertex_c[k], 0, 0, 1500);
      else set_vertex(st.vertex_c[k], 0, 400, 1500);
    end
    for (int k = 2; k < 16; k++) st.exit_edge[k] = 1;
    st.derive();
    return st;
  endfunction

  // A ray along z through both layers, from below, where triangle 0 is nearer, or from above
  function automatic logic [255:0] layered_ray(subtriangle st, bit from_above, logic [15:0] id);
    logic [31:0] origin[3];
    logic [31:0] direction[3];
    longint local_origin[3];
    local_origin[0] = 256 * 40 + longint'($urandom_range(256 * 120));
    local_origin[1] = 256 * 40 + longint'($urandom_range(256 * 120));
    local_origin[2] = from_above ? 256 * 1530 : 256 * 2;
    foreach (origin[i]) origin[i] = fp32_exact(local_origin[i] + 256 * longint'(st.grid[i]), -8);
    direction[0] = 32'h0000_0000;
    direction[1] = 32'h0000_0000;
    direction[2] = from_above ? 32'hbf80_0000 : 32'h3f80_0000;
    return pack_ray(origin, direction, 32'h7f80_0000, id, st.tag);
  endfunction

  // Flat micro-triangles at one height that all have their right angle at one corner: triangle k is (corner,
  // corner + (width, 0, 0), corner + (0, depth, 0)), and a width of 0 collapses it onto the corner. Every triangle
  // after the first is entered at the corner, which the triangle before passes as the first vertex of its edge C to A.
  localparam int CORNER_X = 600;
  localparam int CORNER_Y = 700;
  localparam int CORNER_Z = 1000;

  function automatic subtriangle corner_subtriangle(logic [15:0] tag, int width[16], int depth[16]);
    subtriangle st;
    st = new(tag);
    foreach (st.grid[i]) st.grid[i] = int'($urandom_range(2000)) - 1000;
    st.scale = 0;
    set_vertex(st.vertex_a, CORNER_X, CORNER_Y, CORNER_Z);
    set_vertex(st.vertex_b, CORNER_X + width[0], CORNER_Y, CORNER_Z);
    set_vertex(st.vertex_c[0], CORNER_X, CORNER_Y + depth[0], CORNER_Z);
    for (int k = 1; k < 16; k++) begin
      st.vertex_entry[k] = 1'b1;
      set_vertex(st.second_vertex[k], CORNER_X + width[k], CORNER_Y, CORNER_Z);
      set_vertex(st.vertex_c[k], CORNER_X, CORNER_Y + depth[k], CORNER_Z);
    end
    for (int k = 0; k < 16; k++) st.exit_edge[k] = 1'b1;
    st.derive();
    return st;
  endfunction

  // A ray along z at (across, along) from the corner, in 2^-8 grid units, that meets the triangles' plane after
  // distance units of 2^-8 grid
  function automatic logic [255:0] corner_ray(subtriangle st, int across, int along, int distance, bit from_above,
                                              logic [15:0] id);
    logic [31:0] origin[3];
    logic [31:0] direction[3];
    longint local_origin[3];
    local_origin[0] = 256 * CORNER_X + across;
    local_origin[1] = 256 * CORNER_Y + along;
    local_origin[2] = 256 * CORNER_Z + (from_above ? distance : -distance);
    foreach (origin[i]) origin[i] = fp32_exact(local_origin[i] + 256 * longint'(st.grid[i]), -8);
    direction[0] = 32'h0000_0000;
    direction[1] = 32'h0000_0000;
    direction[2] = from_above ? 32'hbf80_0000 : 32'h3f80_0000;
    return pack_ray(origin, direction, 32'h7f80_0000, id, st.tag);
  endfunction

  function automatic int check_case(string name, logic [127:0] seen, logic [127:0] expected);
    /* verilator no_inline_task */
    if (seen === expected) return 0;
    $display("MODEL CASE %s: expected %s", name, record_text(expected));
    $display("MODEL CASE %s: model    %s", name, record_text(seen));
    return 1;
  endfunction

  function automatic int check_value(string name, longint seen, longint expected);
    /* verilator no_inline_task */
    if (seen == expected) return 0;
    $display("MODEL CASE %s: expected %0d, model %0d", name, expected, seen);
    return 1;
  endfunction

  function automatic int model_cases();
    subtriangle square;
    subtriangle grid_square;
    subtriangle clockwise;
    subtriangle line;
    subtriangle whole;
    logic [127:0] result;
    int entries;
    ray_t ray;
    int grid_zero[3];
    int failures;
    logic [31:0] pos_inf;
    logic [31:0] neg_zero;
    logic [31:0] nan;
    logic [31:0] tmax_100;
    failures = 0;
    pos_inf = 32'h7f80_0000;
    neg_zero = 32'h8000_0000;
    nan = 32'h7fc0_0000;
    tmax_100 = fp32_from_real(100.0);
    grid_zero = '{0, 0, 0};
    square = square_subtriangle(16'h0001, 0, 0, 0, 0);

    // inside T0, its edges all positive
    failures += check_case("inside", trace(real_ray(1, 1, 0, 0, 0, 1, tmax_100, 16'h1234, 1), square),
                           hit_expect(16'h1234, 0, 16384, 16384, 40960, 2, 0));
    // centre of the square on the shared diagonal: T1 owns B to A going down
    failures += check_case("edge tie", trace(real_ray(2, 2, 0, 0, 0, 1, tmax_100, 16'h0002, 1), square),
                           hit_expect(16'h0002, 1, 32768, 0, 40960, 2, 0));
    // vertex A of T0 lies on a horizontal edge going right and an edge going down
    failures += check_case("vertex owned", trace(real_ray(0, 0, 0, 0, 0, 1, tmax_100, 16'h0003, 1), square),
                           hit_expect(16'h0003, 0, 0, 0, 40960, 2, 0));
    // vertex B lies on edges going up in both triangles, and in the collapsed ones
    failures += check_case("vertex not owned", trace(real_ray(4, 0, 0, 0, 0, 1, tmax_100, 16'h0004, 1), square),
                           miss_expect(16'h0004));
    failures += check_case("miss", trace(real_ray(5, 5, 0, 0, 0, 1, tmax_100, 16'h0005, 1), square),
                           miss_expect(16'h0005));
    failures += check_case("behind", trace(real_ray(1, 1, 12, 0, 0, 1, tmax_100, 16'h0006, 1), square),
                           miss_expect(16'h0006));
    failures += check_case("flip", trace(real_ray(1, 1, 20, 0, 0, -1, tmax_100, 16'h0007, 1), square),
                           hit_expect(16'h0007, 0, 16384, 16384, 40960, 2, 1));
    failures += check_case("tmax equal", trace(real_ray(1, 1, 0, 0, 0, 1, fp32_from_real(10.0), 16'h0008, 1), square),
                           hit_expect(16'h0008, 0, 16384, 16384, 40960, 2, 0));
    failures += check_case("tmax short", trace(real_ray(1, 1, 0, 0, 0, 1, fp32_from_real(9.75), 16'h0009, 1), square),
                           miss_expect(16'h0009));
    failures += check_case("tmax infinite", trace(real_ray(1, 1, 0, 0, 0, 1, pos_inf, 16'h000a, 1), square),
                           hit_expect(16'h000a, 0, 16384, 16384, 40960, 2, 0));

    // sheared ray in a scaled, offset grid: (1, 1, 10) seen from (-3, -1, 2) along (0.5, 0.25, 1)
    grid_square = square_subtriangle(16'h0002, 100, -50, 7, -2);
    failures += check_case("shear", trace(real_ray(24.25, -12.75, 2.25, 0.5, 0.25, 1, fp32_from_real(2.0), 16'h0011, 2),
                                          grid_square),
                           hit_expect(16'h0011, 0, 16384, 16384, 32768, 2, 0));
    failures += check_case("shear short", trace(real_ray(24.25, -12.75, 2.25, 0.5, 0.25, 1, fp32_from_real(1.99),
                                                         16'h0012, 2), grid_square),
                           miss_expect(16'h0012));

    // clockwise triangle: det < 0, and the diagonal goes up for sigma = -1
    clockwise = new(16'h0003);
    set_vertex(clockwise.vertex_a, 0, 0, 10);
    set_vertex(clockwise.vertex_b, 0, 4, 10);
    for (int k = 0; k < 16; k++) set_vertex(clockwise.vertex_c[k], 4, 0, 10);
    clockwise.derive();
    failures += check_case("clockwise", trace(real_ray(1, 1, 0, 0, 0, 1, tmax_100, 16'h0021, 3), clockwise),
                           hit_expect(16'h0021, 0, 16384, 16384, 40960, 2, 0));
    failures += check_case("clockwise edge", trace(real_ray(2, 2, 0, 0, 0, 1, tmax_100, 16'h0022, 3), clockwise),
                           miss_expect(16'h0022));

    // collinear triangle: det = 0 gives no candidate
    line = new(16'h0004);
    set_vertex(line.vertex_a, 0, 0, 10);
    set_vertex(line.vertex_b, 4, 4, 10);
    for (int k = 0; k < 16; k++) set_vertex(line.vertex_c[k], 8, 8, 10);
    line.derive();
    failures += check_case("det zero", trace(real_ray(4, 4, 0, 0, 0, 1, tmax_100, 16'h0031, 4), line),
                           miss_expect(16'h0031));

    // conversion: axis, flip, shear rounding
    ray = convert_ray(real_ray(0, 0, 0, 1, -1, 0.5, tmax_100, 0, 0), grid_zero, 0);
    failures += check_value("axis y", ray.kz, 1) + check_value("flip y", ray.flip, 1);
    failures += check_value("shear x of y", ray.shear_x, 32768) + check_value("shear y of y", ray.shear_y, 65536);
    ray = convert_ray(real_ray(0, 0, 0, -3, 1, 0, tmax_100, 0, 0), grid_zero, 0);
    failures += check_value("axis x", ray.kz, 0) + check_value("flip x", ray.flip, 1);
    failures += check_value("shear third", ray.shear_x, 21845) + check_value("shear zero", ray.shear_y, 0);
    ray = convert_ray(real_ray(0, 0, 0, -1, 0, 3, tmax_100, 0, 0), grid_zero, 0);
    failures += check_value("axis z", ray.kz, 2) + check_value("shear floor", ray.shear_x, -21846);
    ray = convert_ray(real_ray(0, 0, 0, 1, 1, 1, tmax_100, 0, 0), grid_zero, 0);
    failures += check_value("axis tie", ray.kz, 2);
    ray = convert_ray(real_ray(0, 0, 0, 1, 1, 0.5, tmax_100, 0, 0), grid_zero, 0);
    failures += check_value("axis tie y", ray.kz, 1);
    ray = convert_ray(real_ray(-4096, 4095.99609375, 0.001953125, 0, 0, 1, tmax_100, 0, 0), grid_zero, 0);
    failures += check_value("origin low", ray.origin[0], -1048576) + check_value("origin high", ray.origin[1], 1048575);
    failures += check_value("origin floor", ray.origin[2], 0) + check_value("origin range", ray.cause, 0);
    failures += check_value("zmax", ray.zmax, 409600);
    ray = convert_ray(real_ray(-0.001953125, 0, 0, 0, 0, 1, fp32_from_real(5000.0), 0, 0), grid_zero, 0);
    failures += check_value("origin floor negative", ray.origin[0], -1);
    failures += check_value("zmax saturated", ray.zmax, 16777215);

    // error causes and their order
    failures += check_value("origin out", convert_ray(real_ray(4096, 0, 0, 0, 0, 1, tmax_100, 0, 0), grid_zero,
                                                       0).cause, 5);
    failures += check_value("origin out low", convert_ray(real_ray(0, -4096.00390625, 0, 0, 0, 1, tmax_100, 0, 0),
                                                           grid_zero, 0).cause, 5);
    failures += check_value("zero direction", convert_ray(real_ray(0, 0, 0, 0, 0, 0, tmax_100, 0, 0), grid_zero,
                                                           0).cause, 4);
    failures += check_value("subnormal direction", convert_ray(pack_ray('{0, 0, 0}, '{32'h0000_0001, 32'h8000_0100,
                                                                       32'h007f_ffff}, tmax_100, 0, 0),
                                                              grid_zero, 0).cause, 4);
    failures += check_value("nan origin", convert_ray(pack_ray('{0, nan, 0}, '{0, 0, 32'h3f80_0000}, tmax_100, 0, 0),
                                                      grid_zero, 0).cause, 3);
    failures += check_value("infinite direction", convert_ray(pack_ray('{0, 0, 0}, '{pos_inf, 0, 32'h3f80_0000},
                                                                       tmax_100, 0, 0), grid_zero, 0).cause, 3);
    failures += check_value("negative zero tmax", convert_ray(pack_ray('{0, 0, 0}, '{0, 0, 32'h3f80_0000}, neg_zero,
                                                                       0, 0), grid_zero, 0).cause, 3);
    failures += check_value("nan tmax", convert_ray(pack_ray('{0, 0, 0}, '{0, 0, 32'h3f80_0000}, nan, 0, 0),
                                                    grid_zero, 0).cause, 3);
    failures += check_value("special before zero", convert_ray(pack_ray('{pos_inf, 0, 0}, '{0, 0, 0}, tmax_100, 0, 0),
                                                               grid_zero, 0).cause, 3);
    failures += check_value("zero before range", convert_ray(real_ray(5000, 0, 0, 0, 0, 0, tmax_100, 0, 0), grid_zero,
                                                             0).cause, 4);

    // the planar 4 by 4 subtriangle in the recursive order, five steps across a vertex: each centroid hits its own
    whole = stimulus::whole_subtriangle(16'h0005);
    entries = 0;
    for (int k = 0; k < 16; k++) entries += whole.vertex_entry[k];
    failures += check_value("whole subtriangle vertex entries", entries, 5);
    for (int k = 0; k < 16; k++) begin
      result = trace(stimulus::centroid_ray(whole, k, 16'(k)), whole);
      failures += check_value($sformatf("whole subtriangle hit %0d", k), result[16], 1);
      failures += check_value($sformatf("whole subtriangle triangle %0d", k), result[24:21], k);
    end
    return failures;
  endfunction

  // R3: REGISTERS
  localparam logic [7:0] CORE_REGISTERS[9] = '{ADDR_CONTROL, ADDR_WAIT_LIMIT, ADDR_ERROR_STATUS, ADDR_RAY_COUNT,
                                                ADDR_RECORD_COUNT, ADDR_HIT_COUNT, ADDR_ERROR_COUNT,
                                                ADDR_SUBTRIANGLE_COUNT, ADDR_DROP_COUNT};

  // R5: CORE RESET IN MID-TRANSFER ON VTX_
  // ERRORS
  function automatic ray_item error_ray(subtriangle st, int field, logic [31:0] value, int cause);
    ray_item item;
    item = send_ray(plain_ray(st, next_id++));
    item.record[32*field +: 32] = value;
    item.expect_cause = cause;
    return item;
  endfunction

  // Outcomes of the generated geometry against the model alone, without the design
  function automatic void aim_statistics();
    subtriangle st;
    logic [255:0] record;
    logic [127:0] result;
    int style;
    int aim;
    int rays[8];
    int hits[8];
    int ties[8];
    int causes[8];
    int style_rays[5];
    int style_errors[5];
    rays = '{default: 0};
    hits = '{default: 0};
    ties = '{default: 0};
    causes = '{default: 0};
    style_rays = '{default: 0};
    style_errors = '{default: 0};
    for (int n = 0; n < 300; n++) begin
      style = random_style();
      st = make_subtriangle(16'(n), style);
      for (int i = 0; i < 16; i++) begin
        aim = random_aim();
        record = stimulus::aim_ray_core(st, $urandom_range(15), aim, 16'(i));
        result = trace(record, st);
        rays[aim]++;
        style_rays[style]++;
        if (result[16]) hits[aim]++;
        if (ties_of(record, st) > 0) ties[aim]++;
        if (result[17]) begin
          if (causes[result[20:18]] < 3) $display("aim %0d style %0d record %064h", aim, style, record);
          causes[result[20:18]]++;
          style_errors[style]++;
        end
      end
    end
    $display("rays by aim %p", rays);
    $display("hits by aim %p", hits);
    $display("ties by aim %p", ties);
    $display("error causes %p", causes);
    $display("errors by style %p of %p", style_errors, style_rays);
  endfunction

  // SUBTRIANGLE_COUNT reader of run r7
  bit reader_stop = 0;
  bit reader_running = 0;
  int reader_reads = 0;
  int reader_close = 0;

  // SCENARIOS
  // Timed steps are methods of a class, so that each is compiled once and not copied into every caller.
  class scenario;

    // AHB TASKS
    static task ahb_wait(ahb_request request, int limit = 400);
      int waited;
      waited = 0;
      while (!request.done) begin
        @(fabric_tick);
        waited++;
        if (waited > limit) begin
          fail($sformatf("AHB access to %02h has not completed after %0d fabric cycles", request.address, limit));
          return;
        end
      end
    endtask

    static task ahb_access(logic [7:0] address, bit write, logic [31:0] wdata, logic [2:0] size,
                              output ahb_request request);
      request = new(address, write, wdata, size);
      ahb_queue.push_back(request);
      ahb_wait(request);
    endtask

    static task ahb_read(logic [7:0] address, output logic [31:0] data, output bit error);
      ahb_request request;
      ahb_access(address, 0, 0, 3'd2, request);
      data = request.rdata;
      error = request.error || request.aborted;
    endtask

    static task ahb_write(logic [7:0] address, logic [31:0] data, output bit error);
      ahb_request request;
      ahb_access(address, 1, data, 3'd2, request);
      error = request.error || request.aborted;
      if (!error && address == ADDR_WAIT_LIMIT) bench_wait_limit = data[15:0];
    endtask

    static task expect_read(logic [7:0] address, logic [31:0] expected, string what);
      logic [31:0] data;
      bit error;
      ahb_read(address, data, error);
      if (error) fail($sformatf("%s: read of %02h got ERROR", what, address));
      else if (data !== expected) fail($sformatf("%s: read of %02h gave %08h, expected %08h", what, address, data,
                                                 expected));
    endtask

    static task write_ok(logic [7:0] address, logic [31:0] data, string what);
      bit error;
      ahb_write(address, data, error);
      if (error) fail($sformatf("%s: write of %08h to %02h got ERROR", what, data, address));
    endtask

    static task expect_error(logic [7:0] address, bit write, logic [2:0] size, int max_waits, string what);
      ahb_request request;
      ahb_access(address, write, 32'h0000_0005, size, request);
      if (!request.error) fail($sformatf("%s: access to %02h (write %0d, size %0d) got OKAY", what, address, write, size));
      else if (request.waits > max_waits) fail($sformatf("%s: ERROR for %02h came after %0d wait states", what, address,
                                                         request.waits));
    endtask

    // WAITING
    static task core_cycles(int count);
      repeat (count) @(core_tick);
    endtask

    static task fabric_cycles(int count);
      repeat (count) @(fabric_tick);
    endtask

    static task drain(int limit = 20000, string what = "drain");
      int waited;
      waited = 0;
      while (ray_queue.size() > 0 || expect_queue.size() > 0 || beat_queue.size() > 0) begin
        @(core_tick);
        waited++;
        if (waited > limit) begin
          fail($sformatf("%s: %0d rays unsent, %0d records missing, %0d beats unsent after %0d cycles", what,
                         ray_queue.size(), expect_queue.size(), beat_queue.size(), limit));
          ray_queue.delete();
          expect_queue.delete();
          beat_queue.delete();
          return;
        end
      end
    endtask

    static task wait_ray_done(ray_item item, int limit = 3000);
      int waited;
      waited = 0;
      while (!item.done) begin
        @(core_tick);
        waited++;
        if (waited > limit) begin
          fail($sformatf("no record for ray with tag %04h after %0d cycles", item.tag, limit));
          return;
        end
      end
    endtask

    // RESETS
    // Drive a reset low for a number of its own clock's edges, starting away from the edge
    static task core_reset_pulse(int edges);
      @(core_tick);
      #(period_ns * 0.3);
      core_rst_n = 1'b0;
      repeat (edges) @(core_tick);
      #(period_ns * 0.3);
      core_rst_n = 1'b1;
    endtask

    static task fabric_reset_pulse(int edges);
      @(fabric_tick);
      #(fabric_period_ns * 0.3);
      fabric_rst_n = 1'b0;
      repeat (edges) @(fabric_tick);
      #(fabric_period_ns * 0.3);
      fabric_rst_n = 1'b1;
    endtask

    // With rays or beats still offered the ports may be busy at once, so only the release is awaited then
    static task wait_core_ready(int limit = 200);
      int waited;
      waited = 0;
      while (core_high <= 2 || ((ray_ready !== 1'b1 || vtx_ready !== 1'b1) && ray_queue.size() == 0 &&
                                beat_queue.size() == 0)) begin
        @(core_tick);
        waited++;
        if (waited > limit) begin
          fail("ray_ready and vtx_ready did not rise after the core reset");
          return;
        end
      end
    endtask

    static task wait_core_state(logic [31:0] expected, int limit = 60);
      logic [31:0] data;
      bit error;
      for (int i = 0; i < limit; i++) begin
        ahb_read(ADDR_CORE_STATE, data, error);
        if (!error && data === expected) return;
      end
      fail($sformatf("CORE_STATE did not read %0d", expected));
    endtask

    // Both resets from time 0, for the given numbers of their own clock edges
    static task power_on(int core_edges, int fabric_edges);
      fork
        begin
          repeat (core_edges) @(core_tick);
          #(period_ns * 0.3);
          core_rst_n = 1'b1;
        end
        begin
          repeat (fabric_edges) @(fabric_tick);
          #(fabric_period_ns * 0.3);
          fabric_rst_n = 1'b1;
        end
      join
      wait_core_ready();
      fabric_cycles(4);
    endtask

    // COUNTERS
    static task check_counters(string what);
      logic [31:0] data;
      bit error;
      expect_read(ADDR_RAY_COUNT, 32'(count_rays), {what, " RAY_COUNT"});
      expect_read(ADDR_RECORD_COUNT, 32'(count_records), {what, " RECORD_COUNT"});
      expect_read(ADDR_HIT_COUNT, 32'(count_hits), {what, " HIT_COUNT"});
      expect_read(ADDR_ERROR_COUNT, 32'(count_errors), {what, " ERROR_COUNT"});
      expect_read(ADDR_SUBTRIANGLE_COUNT, 32'(count_subtriangles), {what, " SUBTRIANGLE_COUNT"});
      expect_read(ADDR_ERROR_STATUS, 32'(status_seen), {what, " ERROR_STATUS"});
      ahb_read(ADDR_DROP_COUNT, data, error);
      if (error || data < drop_low || data > drop_high)
        fail($sformatf("%s DROP_COUNT reads %0d (error %0d), expected %0d to %0d", what, data, error, drop_low, drop_high));
    endtask

    // SCENARIO HELPERS
    static task wait_taken(ray_item item, int limit = 3000);
      int waited;
      waited = 0;
      while (!item.taken) begin
        @(core_tick);
        waited++;
        if (waited > limit) begin
          fail($sformatf("ray with tag %04h was not taken after %0d cycles", item.tag, limit));
          return;
        end
      end
    endtask

    static task wait_resident(logic [15:0] tag, int limit = 3000);
      int waited;
      waited = 0;
      while (!resident_now(tag)) begin
        @(core_tick);
        waited++;
        if (waited > limit) begin
          fail($sformatf("subtriangle %04h did not become resident after %0d cycles", tag, limit));
          return;
        end
      end
    endtask

    // A resident subtriangle and rays that hit it, to show that the block works after some event
    static task traffic(logic [15:0] first_tag, int subtriangles, int rays, string what);
      subtriangle st;
      for (int n = 0; n < subtriangles; n++) begin
        st = make_subtriangle(first_tag + 16'(n), random_style());
        send_subtriangle(st);
        send_rays_for(st, rays);
      end
      drain(20000, what);
    endtask

    static task print_rate(bit full_rate);
      real rate;
      if (rate_last_cycle <= rate_first_cycle) begin
        fail("the steady window for the test rate was not seen");
        return;
      end
      rate = 100.0 * real'(rate_last_index - rate_first_index) / real'(rate_last_cycle - rate_first_cycle);
      $display("FIGURE test_rate_pct %0.1f", rate);
      $display("rate window: records %0d to %0d in cycles %0d to %0d", rate_first_index, rate_last_index,
               rate_first_cycle, rate_last_cycle);
      $display("rate window: rays offered and not taken %0d cycles, not offered %0d; beats offered and not taken %0d, not offered %0d",
               ray_stalls, ray_gaps, beat_stalls, beat_gaps);

      // With the decoder ahead, the interface promises a ray and a record every cycle
      if (full_rate && rate < 100.0) fail($sformatf("the steady test rate is %0.1f%%, not one ray a cycle", rate));
    endtask

    // WORKLOAD
    static task run_workload();
      subtriangle st;
      ray_item item;
      int subtriangles;
      int head_start;
      logic [15:0] tag;
      if (!$value$plusargs("subtriangles=%d", subtriangles)) subtriangles = 96;
      if (!$value$plusargs("head_start=%d", head_start)) head_start = 200;
      tag = 16'h0100;
      power_on(20, 10);

      // sustained: decoder ahead (a head start, then always valid), rays always valid, hit_ready high
      for (int n = 0; n < subtriangles; n++) begin
        st = make_subtriangle(tag, random_style());
        send_subtriangle(st);
        send_rays_for(st, 16, 0, cycle + head_start);
        tag++;
      end
      rate_first_index = 16 * subtriangles / 4;
      rate_last_index = 16 * subtriangles * 3 / 4;
      drain(40000, "workload");
      print_rate(head_start >= 200);

      // quiet phase: isolated rays at a resident, loaded subtriangle
      st = make_subtriangle(tag, 0);
      send_subtriangle(st);
      core_cycles(300);
      for (int i = 0; i < 8; i++) begin
        item = send_ray(aim_ray(st, $urandom_range(15), (i < 4) ? AIM_INSIDE : random_aim()));
        item.isolated = 1;
        wait_ray_done(item);
        core_cycles(40);
      end
      $display("FIGURE latency_cycles %0d", max_isolated_latency);
      if (max_isolated_latency == 0) fail("no isolated ray was measured");
      check_counters("workload");
    endtask

    // R1: MANY RAYS A SUBTRIANGLE
    static task run_r1();
      subtriangle st;
      logic [15:0] tag;
      tag = 16'h2000;
      power_on(20, 10);
      for (int n = 0; n < 20; n++) begin
        st = make_subtriangle(tag, random_style());
        send_subtriangle(st);
        send_rays_for(st, 64);
        tag++;
      end
      drain(40000, "r1");
      check_counters("r1");
    endtask

    // R4: BACK-TO-BACK LOADS
    static task run_r4();
      subtriangle st;
      logic [15:0] tag;
      ray_item item;
      int count;
      tag = 16'h4000;
      power_on(20, 10);

      // 16 rays a subtriangle, the first at triangle 15 and the last at triangle 0
      for (int n = 0; n < 40; n++) begin
        st = make_subtriangle(tag, (n % 5 == 4) ? 1 : 0);
        send_subtriangle(st);
        send_rays_for(st, 16, 1);
        tag++;
      end
      drain(40000, "r4 sixteen");

      // fewer rays than beats, so every load is on the critical path
      for (int n = 0; n < 40; n++) begin
        st = make_subtriangle(tag, 0);
        send_subtriangle(st);
        count = 1 + n % 4;
        for (int i = 0; i < count; i++) item = send_ray(aim_ray(st, (i % 2 == 0) ? 15 : 0, AIM_INSIDE));
        tag++;
      end
      drain(40000, "r4 few");
      $display("r4: %0d of %0d tested rays hit", hit_records, tested_records);
      if (hit_records * 2 < tested_records) fail("r4: fewer than half the aimed rays hit, so the check is weak");
      check_counters("r4");
    endtask

    // R2: BINDING BY TAG ORDER
    static task run_r2();
      subtriangle st[16];
      ray_item item;
      ray_item waiting;
      ray_item behind;
      ray_item behind_second;
      ray_item held;
      ray_item stream[20];
      subtriangle first;
      subtriangle later;
      subtriangle oldest;
      subtriangle wanted;
      int early;
      logic [15:0] t;
      logic [15:0] base;
      power_on(20, 10);
      write_ok(ADDR_WAIT_LIMIT, 300, "r2 wait limit");
      expect_read(ADDR_WAIT_LIMIT, 300, "r2 wait limit");

      // ray-less subtriangles between used ones, across the tag wrap
      t = 16'hfff0;
      for (int n = 0; n < 6; n++) begin
        st[n] = make_subtriangle(t + 16'(n), random_style());
        send_subtriangle(st[n]);
      end
      send_rays_for(st[0], 16);
      send_rays_for(st[3], 16);
      send_rays_for(st[5], 8);
      drop_low += 1;
      drop_high += 3;
      drain(20000, "r2 ray-less");

      // a tag never sent, older than the newest received: error at once, nothing closed
      t = t + 6;
      st[6] = make_subtriangle(t, 0);
      send_subtriangle(st[6]);
      send_rays_for(st[6], 4);
      st[7] = make_subtriangle(t + 2, 0);
      send_subtriangle(st[7]);
      wait_resident(t + 2);
      core_cycles(40);
      item = send_ray(plain_ray(st[6], next_id++), 0, 2);
      item.tag = t + 1;
      item.record[255:240] = t + 1;
      item.max_latency = 200;
      send_rays_for(st[7], 6);
      drain(20000, "r2 never sent");

      // a never-sent newer tag waits out the wait limit; rays behind it are held, apart from two that the port
      // may have taken before the wait began
      t = t + 3;
      waiting = send_ray(plain_ray(st[7], next_id++), 0, 3);
      waiting.tag = t + 5;
      waiting.record[255:240] = t + 5;
      waiting.min_latency = 300;
      wait_taken(waiting);
      st[8] = make_subtriangle(t + 6, 0);
      behind = send_ray(aim_ray(st[8], $urandom_range(15), AIM_INSIDE), 0, 1);
      behind_second = send_ray(aim_ray(st[8], $urandom_range(15), AIM_INSIDE), 0, 1);
      held = send_ray(aim_ray(st[8], $urandom_range(15), AIM_INSIDE), 0, 1);
      wait_ray_done(waiting, 2000);
      if (behind.taken && behind.taken_cycle > waiting.taken_cycle + 4 && behind.taken_cycle < waiting.taken_cycle + 250)
        fail($sformatf("r2: a ray was taken %0d cycles after a waiting one", behind.taken_cycle - waiting.taken_cycle));
      if (behind_second.taken && behind_second.taken_cycle > waiting.taken_cycle + 4 &&
          behind_second.taken_cycle < waiting.taken_cycle + 250)
        fail($sformatf("r2: a second ray was taken %0d cycles after a waiting one",
                       behind_second.taken_cycle - waiting.taken_cycle));
      if (held.taken && held.taken_cycle < waiting.taken_cycle + 250)
        fail($sformatf("r2: three rays were taken %0d cycles after a waiting one", held.taken_cycle - waiting.taken_cycle));

      // the wait limit not reached: the next ray's subtriangle arrives 60 cycles after the first ray left
      send_subtriangle(st[8], cycle + 60);
      drain(20000, "r2 wait limit");

      // a waiting ray let go by a newer subtriangle; an older one received meanwhile is closed as it arrives
      item = send_ray(plain_ray(st[8], next_id++), 0, 2);
      item.tag = t + 8;
      item.record[255:240] = t + 8;
      wait_taken(item);
      st[9] = make_subtriangle(t + 7, 0);
      st[10] = make_subtriangle(t + 9, 0);
      send_subtriangle(st[9], cycle + 50);
      send_subtriangle(st[10], cycle + 100);
      drop_low += 1;
      drop_high += 1;
      send_rays_for(st[10], 6);
      item = send_ray(aim_ray(st[9], 3, AIM_INSIDE), 0, 2);
      send_rays_for(st[10], 4);
      drain(20000, "r2 newer");

      // a late ray for a closed subtriangle
      st[11] = make_subtriangle(t + 10, 0);
      st[12] = make_subtriangle(t + 11, 0);
      send_subtriangle(st[11]);
      send_subtriangle(st[12]);
      send_rays_for(st[11], 4);
      send_rays_for(st[12], 4);
      item = send_ray(aim_ray(st[11], 5, AIM_INSIDE), 0, 2);
      item.max_latency = 200;
      send_rays_for(st[12], 4);
      drain(20000, "r2 late");
      check_counters("r2 before reset");

      // after a core reset, tags older than every open one fail at once and close nothing
      core_reset_pulse(20);
      wait_core_ready();
      write_ok(ADDR_WAIT_LIMIT, 300, "r2 wait limit");
      st[13] = make_subtriangle(t + 20, 0);
      st[14] = make_subtriangle(t + 21, 0);
      send_subtriangle(st[13]);
      send_subtriangle(st[14]);
      wait_resident(t + 21);
      core_cycles(40);
      item = send_ray(aim_ray(st[12], 2, AIM_INSIDE), 0, 2);
      item.max_latency = 200;
      item = send_ray(plain_ray(st[12], next_id++), 0, 2);
      item.tag = t + 19;
      item.record[255:240] = t + 19;
      item.max_latency = 200;
      send_rays_for(st[13], 6);
      send_rays_for(st[14], 6);
      drain(20000, "r2 after reset");
      check_counters("r2 after reset");

      // a ray that waits for a newer tag closes every open subtriangle, so a late ray for one of them fails at once
      st[15] = make_subtriangle(t + 22, 0);
      send_subtriangle(st[15]);
      send_rays_for(st[15], 4);
      drain(20000, "r2 before closing");
      waiting = send_ray(plain_ray(st[15], next_id++), 0, 3);
      waiting.tag = t + 24;
      waiting.record[255:240] = t + 24;
      item = send_ray(aim_ray(st[15], 7, AIM_INSIDE), 0, 2);
      item = send_ray(aim_ray(st[15], 2, AIM_INSIDE), 0, 2);
      drain(20000, "r2 closed by a wait");
      check_counters("r2 closed by a wait");

      // one ray a cycle up to a ray whose subtriangle comes later: the rays up to it are taken back to back, and at
      // most two behind it before its subtriangle is resident
      first = make_subtriangle(t + 25, 0);
      later = make_subtriangle(t + 26, 0);
      send_subtriangle(first);
      wait_resident(t + 25);
      core_cycles(40);
      for (int i = 0; i < 12; i++) stream[i] = send_ray(aim_ray(first, $urandom_range(15), AIM_INSIDE), 0, 1);
      for (int i = 12; i < 20; i++) stream[i] = send_ray(aim_ray(later, $urandom_range(15), AIM_INSIDE), 0, 1);
      send_subtriangle(later, cycle + 150);
      drain(20000, "r2 full rate into a wait");
      for (int i = 1; i <= 12; i++) begin
        if (stream[i].taken_cycle != stream[i-1].taken_cycle + 1)
          fail($sformatf("r2: ray %0d of a stream at one ray a cycle was taken %0d cycles after the one before", i,
                         stream[i].taken_cycle - stream[i-1].taken_cycle));
      end
      early = 0;
      for (int i = 13; i < 20; i++) early += stream[i].taken_cycle < tracks[16'(t + 26)].resident_cycle;
      $display("r2: %0d rays taken behind a waiting one before its subtriangle was resident", early);
      if (early > 2) fail($sformatf("r2: %0d rays were taken behind a waiting one before its subtriangle was resident",
                                    early));
      check_counters("r2 full rate into a wait");

      // a match closes the oldest open subtriangle from every later table entry
      // Each pass starts from a core reset, so the oldest subtriangle is in entry 0 and the match in entry distance.
      // The ray waits for a subtriangle that is cut after beat 3, which closes nothing, and the subtriangles sent
      // next are older than its tag, so they are closed as they arrive and free their slots while entry 0 stays
      // open. Only the match then closes entry 0, and a late ray for it must fail at once.
      for (int distance = 1; distance < 16; distance++) begin
        core_reset_pulse(20);
        wait_core_ready();
        base = 16'h7000 + 16'(32 * distance);
        oldest = make_subtriangle(base, 0);
        wanted = make_subtriangle(base + 16, 0);
        send_subtriangle(oldest);
        send_rays_for(oldest, 2);
        for (int k = 0; k < 4; k++) push_beat(wanted.beat(k));
        while (beat_queue.size() > 0) @(core_tick);
        waiting = send_ray(aim_ray(wanted, $urandom_range(15), AIM_INSIDE), 0, 1);
        wait_taken(waiting);
        core_cycles(20);
        for (int n = 1; n < distance; n++) send_subtriangle(make_subtriangle(base + 16'(n), 0));
        send_subtriangle(wanted);
        item = send_ray(aim_ray(oldest, $urandom_range(15), AIM_INSIDE), 0, 2);
        drop_low += distance - 1;
        drop_high += distance - 1;
        drain(20000, $sformatf("r2 closed from entry %0d", distance));
        check_counters($sformatf("r2 closed from entry %0d", distance));
      end
    endtask

    // No handshake on a disabled port for a while, with both ports offered
    static task expect_port_idle(bit rays_off, bit beats_off, int cycles_count, string what);
      longint rays_before;
      longint beats_before;
      rays_before = count_rays;
      beats_before = beats_taken;
      core_cycles(cycles_count);
      if (rays_off && count_rays != rays_before) fail($sformatf("%s: %0d rays taken while disabled", what,
                                                                count_rays - rays_before));
      if (beats_off && beats_taken != beats_before) fail($sformatf("%s: %0d beats taken while disabled", what,
                                                                    beats_taken - beats_before));
    endtask

    static task registers_during_core_reset(string what);
      ahb_request request;
      logic [31:0] data;
      bit error;
      fork
        core_reset_pulse(400);
        begin
          // the core-in-reset flag needs its synchroniser
          fabric_cycles(8);
          foreach (CORE_REGISTERS[i]) begin
            expect_error(CORE_REGISTERS[i], 0, 3'd2, 3, {what, " read in core reset"});
            expect_error(CORE_REGISTERS[i], 1, 3'd2, 3, {what, " write in core reset"});
          end
          expect_read(ADDR_ID, ID_VALUE, {what, " ID in core reset"});
          expect_read(ADDR_CORE_STATE, 1, {what, " CORE_STATE in core reset"});
          if (core_rst_n !== 1'b0) fail({what, ": the core reset ended before the accesses did"});
        end
      join
      wait_core_ready();
      wait_core_state(0);
      expect_read(ADDR_CONTROL, 3, {what, " CONTROL after reset"});
      expect_read(ADDR_WAIT_LIMIT, WAIT_LIMIT_RESET, {what, " WAIT_LIMIT after reset"});
      check_counters({what, " after reset"});
    endtask

    // A core register read with a core reset asserted offset fabric cycles after it was queued
    static task read_with_core_reset(int offset, real phase, int reset_edges, logic [31:0] marker,
                                        ref int errors_seen, ref int okays_seen, input string what);
      ahb_request request;
      request = new(ADDR_WAIT_LIMIT, 0, 0, 3'd2);
      fork
        begin
          if (offset < 0) fabric_cycles(-offset);
          ahb_queue.push_back(request);
          ahb_wait(request, 200);
        end
        begin
          if (offset > 0) fabric_cycles(offset);
          #(phase);
          core_rst_n = 1'b0;
          repeat (reset_edges) @(core_tick);
          #(period_ns * 0.3);
          core_rst_n = 1'b1;
        end
      join
      if (!request.done) begin
        fail($sformatf("%s: the read with a core reset at offset %0d hung", what, offset));
      end else if (request.error) begin
        errors_seen++;
      end else begin
        okays_seen++;
        if (request.rdata !== marker)
          fail($sformatf("%s: OKAY read at offset %0d gave %08h, expected %08h", what, offset, request.rdata, marker));
      end
      wait_core_ready();
      wait_core_state(0);
      expect_read(ADDR_WAIT_LIMIT, WAIT_LIMIT_RESET, $sformatf("%s after offset %0d", what, offset));
    endtask

    static task core_reset_sweep(int reset_edges, string what);
      ahb_request request;
      int errors_seen;
      int okays_seen;
      int length;
      logic [31:0] marker;
      ahb_access(ADDR_RAY_COUNT, 0, 0, 3'd2, request);
      length = request.waits;
      $display("%s: a core register read takes %0d wait states", what, length);
      errors_seen = 0;
      okays_seen = 0;
      for (int offset = -3; offset <= length + 3; offset++) begin
        for (int half = 0; half < 2; half++) begin
          marker = 32'h100 + 32'(offset + 8) * 2 + half;
          write_ok(ADDR_WAIT_LIMIT, marker, what);
          read_with_core_reset(offset, half * fabric_period_ns * 0.5 + 0.1, reset_edges, marker, errors_seen, okays_seen,
                               what);
        end
      end
      $display("%s: %0d reads ended with ERROR, %0d with OKAY", what, errors_seen, okays_seen);
      if (errors_seen == 0) fail({what, ": no read in flight ended with ERROR"});
      if (okays_seen == 0) fail({what, ": no read completed before the core reset"});
    endtask

    static task run_r3();
      subtriangle st[8];
      ray_item item;
      ahb_request request;
      logic [31:0] data;
      logic [31:0] value;
      bit error;
      longint low_bound;
      longint high_bound;
      longint rays_at_accept;
      longint rays_at_done;
      logic [15:0] t;
      int size_codes[3] = '{0, 1, 3};
      logic [7:0] bad_addresses[6] = '{8'h2c, 8'h30, 8'h40, 8'hfc, 8'h05, 8'h0a};
      power_on(20, 10);

      // identification and reset values
      expect_read(ADDR_ID, ID_VALUE, "r3 ID");
      expect_read(ADDR_CORE_STATE, 0, "r3 CORE_STATE");
      expect_read(ADDR_CONTROL, 3, "r3 CONTROL reset");
      expect_read(ADDR_WAIT_LIMIT, WAIT_LIMIT_RESET, "r3 WAIT_LIMIT reset");
      check_counters("r3 reset");

      // unused bits and widths
      write_ok(ADDR_WAIT_LIMIT, 32'habcd_1234, "r3 WAIT_LIMIT");
      expect_read(ADDR_WAIT_LIMIT, 32'h0000_1234, "r3 WAIT_LIMIT width");
      write_ok(ADDR_WAIT_LIMIT, WAIT_LIMIT_RESET, "r3 WAIT_LIMIT");

      // sizes other than a word, and unlisted addresses
      foreach (size_codes[i]) begin
        expect_error(ADDR_ID, 0, 3'(size_codes[i]), 3, "r3 size");
        expect_error(ADDR_CONTROL, 1, 3'(size_codes[i]), 3, "r3 size");
        expect_error(ADDR_RAY_COUNT, 0, 3'(size_codes[i]), 3, "r3 size");
      end
      foreach (bad_addresses[i]) begin
        expect_error(bad_addresses[i], 0, 3'd2, 3, "r3 address");
        expect_error(bad_addresses[i], 1, 3'd2, 3, "r3 address");
      end
      expect_read(ADDR_CONTROL, 3, "r3 CONTROL after bad writes");

      // read-only registers keep their value whatever the response
      ahb_write(ADDR_ID, 32'h0, error);
      expect_read(ADDR_ID, ID_VALUE, "r3 ID after write");
      ahb_write(ADDR_CORE_STATE, 32'h1, error);
      expect_read(ADDR_CORE_STATE, 0, "r3 CORE_STATE after write");

      // CONTROL enables, each port alone
      t = 16'h3000;
      write_ok(ADDR_CONTROL, 32'hffff_fffc, "r3 CONTROL");
      expect_read(ADDR_CONTROL, 0, "r3 CONTROL off");
      st[0] = make_subtriangle(t, 0);
      send_subtriangle(st[0]);
      send_rays_for(st[0], 8);
      expect_port_idle(1, 1, 200, "r3 both disabled");
      write_ok(ADDR_CONTROL, 2, "r3 CONTROL");
      expect_read(ADDR_CONTROL, 2, "r3 CONTROL vertex");
      expect_port_idle(1, 0, 200, "r3 rays disabled");
      if (beat_queue.size() != 0) fail("r3: beats were not taken with the vertex port enabled");
      write_ok(ADDR_CONTROL, 3, "r3 CONTROL");
      drain(5000, "r3 enabled");
      st[1] = make_subtriangle(t + 1, 0);
      write_ok(ADDR_CONTROL, 1, "r3 CONTROL");
      expect_read(ADDR_CONTROL, 1, "r3 CONTROL ray");
      send_subtriangle(st[1]);
      send_rays_for(st[0], 8);
      expect_port_idle(0, 1, 200, "r3 beats disabled");
      if (ray_queue.size() != 0) fail("r3: rays were not taken with the ray port enabled");
      write_ok(ADDR_CONTROL, 3, "r3 CONTROL");
      send_rays_for(st[1], 8);
      drain(5000, "r3 enabled again");
      check_counters("r3 enables");

      // every ERROR_STATUS bit, and W1C one at a time
      write_ok(ADDR_WAIT_LIMIT, 60, "r3 WAIT_LIMIT");
      st[2] = make_subtriangle(t + 2, 0);
      send_subtriangle(st[2]);
      wait_resident(t + 2);
      value = 0;
      item = send_ray(plain_ray(st[2], next_id++));
      item.record[31:0] = 32'h7fc0_0000;
      item.expect_cause = 3;
      item = send_ray(plain_ray(st[2], next_id++));
      item.record[191:96] = '0;
      item.expect_cause = 4;
      item = send_ray(plain_ray(st[2], next_id++));
      item.record[63:32] = fp32_exact((64'sd1 << 20) + 256 * longint'(st[2].grid[1]), st[2].scale - 8);
      item.expect_cause = 5;
      item = send_ray(aim_ray(st[0], 1, AIM_INSIDE), 0, 2);
      drain(5000, "r3 causes");
      item = send_ray(plain_ray(st[2], next_id++), 0, 3);
      item.tag = t + 9;
      item.record[255:240] = t + 9;
      drain(5000, "r3 wait limit");
      push_beat(st[2].beat(5));
      core_cycles(20);
      expect_read(ADDR_ERROR_STATUS, 32'h3f, "r3 ERROR_STATUS all");
      write_ok(ADDR_ERROR_STATUS, 0, "r3 ERROR_STATUS");
      expect_read(ADDR_ERROR_STATUS, 32'h3f, "r3 ERROR_STATUS after writing 0");
      value = 32'h3f;
      for (int i = 0; i < 6; i++) begin
        write_ok(ADDR_ERROR_STATUS, 32'h1 << i, "r3 W1C");
        value[i] = 1'b0;
        expect_read(ADDR_ERROR_STATUS, value, $sformatf("r3 ERROR_STATUS after clearing bit %0d", i));
      end
      status_seen = '0;
      write_ok(ADDR_WAIT_LIMIT, WAIT_LIMIT_RESET, "r3 WAIT_LIMIT");
      check_counters("r3 causes");

      // counters are writable and wrap at 32 bits
      write_ok(ADDR_RAY_COUNT, 32'hffff_fffe, "r3 counter");
      write_ok(ADDR_RECORD_COUNT, 32'hffff_fffe, "r3 counter");
      write_ok(ADDR_HIT_COUNT, 32'hffff_fffe, "r3 counter");
      write_ok(ADDR_ERROR_COUNT, 32'hffff_fffe, "r3 counter");
      write_ok(ADDR_SUBTRIANGLE_COUNT, 32'hffff_fffe, "r3 counter");
      write_ok(ADDR_DROP_COUNT, 32'h7fff_fffe, "r3 counter");
      expect_read(ADDR_DROP_COUNT, 32'h7fff_fffe, "r3 DROP_COUNT written");
      counters_written(32'hffff_fffe);
      drop_low = 32'h7fff_fffe;
      drop_high = 32'h7fff_fffe;
      st[3] = make_subtriangle(t + 3, 0);
      send_subtriangle(st[3]);
      for (int i = 0; i < 6; i++) item = send_ray(aim_ray(st[3], i, AIM_INSIDE));
      item = send_ray(plain_ray(st[3], next_id++));
      item.record[223:192] = 32'hbf80_0000;
      item.expect_cause = 3;
      drain(5000, "r3 wrap");
      check_counters("r3 wrap");

      // a read while rays stream returns a value from within the access
      st[4] = make_subtriangle(t + 4, 0);
      send_subtriangle(st[4]);
      wait_resident(t + 4);
      for (int i = 0; i < 400; i++) item = send_ray(aim_ray(st[4], $urandom_range(15), random_aim()));
      core_cycles(60);
      request = new(ADDR_RAY_COUNT, 0, 0, 3'd2);
      rays_at_accept = count_rays;
      ahb_queue.push_back(request);
      ahb_wait(request);
      rays_at_done = count_rays;
      if (request.error || 32'(request.rdata - 32'(rays_at_accept - 4)) > 32'(rays_at_done - rays_at_accept + 8))
        fail($sformatf("r3: RAY_COUNT read %08h while streaming, taken counts were %0d to %0d", request.rdata,
                       rays_at_accept, rays_at_done));

      // a write while rays stream: the written value plus the rays from the write's cycle on
      request = new(ADDR_RAY_COUNT, 1, 32'h1000_0000, 3'd2);
      rays_at_accept = count_rays;
      ahb_queue.push_back(request);
      ahb_wait(request);
      rays_at_done = count_rays;
      drain(5000, "r3 streaming");
      ahb_read(ADDR_RAY_COUNT, data, error);
      low_bound = 32'h1000_0000 + (count_rays - rays_at_done);
      high_bound = 32'h1000_0000 + (count_rays - rays_at_accept) + 1;
      if (error || data < low_bound - 4 || data > high_bound + 4)
        fail($sformatf("r3: RAY_COUNT written while streaming reads %08h, expected %08h to %08h", data, low_bound,
                       high_bound));
      count_rays = data;
      check_counters("r3 streaming");

      // a W1C while errors stream leaves the bit set by the later ones
      for (int i = 0; i < 200; i++) begin
        item = send_ray(plain_ray(st[4], next_id++));
        item.record[95:64] = 32'hff80_0000;
        item.expect_cause = 3;
      end
      core_cycles(140);
      write_ok(ADDR_ERROR_STATUS, 32'h3f, "r3 W1C streaming");
      drain(5000, "r3 error stream");
      expect_read(ADDR_ERROR_STATUS, 32'h04, "r3 ERROR_STATUS set again");
      status_seen = 6'h04;

      // pipelined accesses back to back
      for (int i = 0; i < 6; i++) begin
        request = new((i % 2 == 0) ? ADDR_ID : ADDR_WAIT_LIMIT, 0, 0, 3'd2);
        request.pipelined = 1;
        ahb_queue.push_back(request);
      end
      ahb_wait(request);
      if (request.error || request.rdata !== WAIT_LIMIT_RESET) fail("r3: pipelined reads went wrong");

      // accesses during a core reset, and a core reset in each cycle of a handshake
      registers_during_core_reset("r3");
      core_reset_sweep(40, "r3 sweep");
      traffic(16'h3100, 3, 16, "r3 after sweep");
      check_counters("r3 end");
    endtask

    static task reset_after_beats(longint beats, int edges);
      while (beats_taken < beats) @(core_tick);
      #(period_ns * 0.2);
      core_rst_n = 1'b0;
      repeat (edges) @(core_tick);
      #(period_ns * 0.3);
      core_rst_n = 1'b1;
    endtask

    static task run_r5();
      subtriangle st[4];
      subtriangle other;
      logic [15:0] t;
      int cut[3] = '{8, 1, 12};
      beat_item item;
      power_on(20, 10);
      t = 16'h5000;
      foreach (cut[c]) begin
        for (int n = 0; n < 4; n++) st[n] = make_subtriangle(t + 16'(n), random_style());
        for (int n = 0; n < 4; n++) send_subtriangle(st[n]);
        for (int n = 0; n < 4; n++) send_rays_for(st[n], 16);
        reset_after_beats(beats_taken + 3 * 16 + cut[c], 20);
        wait_core_ready();
        for (int n = 4; n < 7; n++) begin
          other = make_subtriangle(t + 16'(n), random_style());
          send_subtriangle(other);
          send_rays_for(other, 16);
        end
        drain(20000, $sformatf("r5 cut after %0d beats", cut[c]));
        if (status_seen[5] !== 1'b1) fail("r5: the bench saw no framing error after the cut");
        check_counters($sformatf("r5 cut after %0d beats", cut[c]));
        write_ok(ADDR_ERROR_STATUS, 32'h3f, "r5 clear");
        status_seen = '0;
        t = t + 16;
      end

      // a beat 0 in the middle of a subtriangle loses the old one
      st[0] = make_subtriangle(t, 0);
      st[1] = make_subtriangle(t + 1, 0);
      for (int k = 0; k < 6; k++) push_beat(st[0].beat(k));
      send_subtriangle(st[1]);
      send_rays_for(st[0], 4);
      send_rays_for(st[1], 16);
      drain(20000, "r5 beat 0 in the middle");

      // a skipped index loses the subtriangle; the rest of it is discarded
      st[2] = make_subtriangle(t + 2, 0);
      st[3] = make_subtriangle(t + 3, 0);
      for (int k = 0; k < 16; k++) if (k != 4) push_beat(st[2].beat(k));
      send_subtriangle(st[3]);
      send_rays_for(st[2], 4);
      send_rays_for(st[3], 16);
      drain(20000, "r5 skipped index");
      check_counters("r5 framing");
    endtask

    // R6: WHOLE SUBTRIANGLES IN MESH ORDER
    static task run_r6();
      subtriangle st;
      ray_item through[16];
      logic [15:0] tag;
      string entry;
      int entries;
      longint hits_before;
      power_on(20, 10);

      // the planar subtriangle: the ray through each centroid hits that micro-triangle
      st = stimulus::whole_subtriangle(16'h6a00);
      entries = 0;
      for (int k = 0; k < 16; k++) entries += st.vertex_entry[k];
      $display("r6: %0d micro-triangles of the planar subtriangle are entered at a vertex", entries);
      send_subtriangle(st);
      wait_resident(16'h6a00);
      for (int k = 0; k < 16; k++) through[k] = send_ray(stimulus::centroid_ray(st, k, next_id++));
      drain(5000, "r6 planar subtriangle");
      for (int k = 0; k < 16; k++) begin
        if (!through[k].done) continue;
        if (st.vertex_entry[k]) entry = "at a vertex";
        else entry = "across an edge";
        if (through[k].seen[16] !== 1'b1 || through[k].seen[24:21] !== 4'(k))
          fail($sformatf("r6: the ray through the centroid of micro-triangle %0d, entered %s, should hit it: %s", k,
                         entry, record_text(through[k].seen)));
      end
      check_counters("r6 planar subtriangle");

      // the three mesh orders in turn, a ray at every micro-triangle
      tag = 16'h6b00;
      hits_before = vertex_entry_hits;
      for (int n = 0; n < 48; n++) begin
        st = stimulus::make_mesh(tag, random_style(), ORDER_ROWS + n % 3);
        send_subtriangle(st);
        for (int k = 0; k < 16; k++) void'(send_ray(aim_ray(st, k, (k % 2 == 0) ? AIM_INSIDE : random_aim())));
        tag++;
      end
      drain(20000, "r6 orders");
      $display("r6: %0d expected hits on micro-triangles entered at a vertex", vertex_entry_hits - hits_before);
      if (vertex_entry_hits - hits_before < 80)
        fail($sformatf("r6: only %0d hits on micro-triangles entered at a vertex, so the check is weak",
                       vertex_entry_hits - hits_before));
      check_counters("r6");
    endtask

    // R7: RESIDENCY FROM THE HANDSHAKE OF BEAT 15
    // A read includes every subtriangle whose beat 15 was taken at least three cycles before the core performed it,
    // which is after the address phase, and none taken after the read returned.
    static task read_subtriangle_count(string what);
      ahb_request request;
      longint low;
      longint high;
      longint newest;
      bit close;
      reader_running = 1;
      while (!reader_stop) begin
        ahb_access(ADDR_SUBTRIANGLE_COUNT, 0, 0, 3'd2, request);
        if (request.error || request.aborted) begin
          fail($sformatf("%s: a read of SUBTRIANGLE_COUNT got ERROR", what));
          continue;
        end
        low = 0;
        high = 0;
        newest = -1;
        close = 0;
        foreach (resident_cycles[i]) begin
          if (resident_cycles[i] + 3 <= request.accept_core_cycle) begin
            low++;
            newest = resident_cycles[i];
            close = close || resident_cycles[i] + 20 > request.accept_core_cycle;
          end
          if (resident_cycles[i] <= request.done_core_cycle) high++;
        end
        reader_reads++;
        reader_close += close;
        if (longint'(request.rdata) < low || longint'(request.rdata) > high)
          fail($sformatf("%s: SUBTRIANGLE_COUNT read %0d in core cycles %0d to %0d, expected %0d to %0d (beat 15 number %0d at cycle %0d)",
                         what, request.rdata, request.accept_core_cycle, request.done_core_cycle, low, high, low,
                         newest));
      end
      reader_running = 0;
    endtask

    static task run_r7();
      subtriangle st[30];
      subtriangle extra;
      ray_item later[30];
      logic [15:0] base;
      longint start;
      longint waited_for;
      int waiting;
      int timeouts;
      int limit;
      power_on(20, 10);
      write_ok(ADDR_WAIT_LIMIT, 13, "r7 wait limit");
      reader_stop = 0;
      reader_reads = 0;
      reader_close = 0;
      fork
        read_subtriangle_count("r7");
      join_none

      // 30 subtriangles back to back fill the vertex banks. The first ten get one ray each 400 cycles on, so the loader
      // loads back to back and frees slots that the decoder refills, and each later subtriangle gets its ray 10 cycles
      // after its beat 0, which then waits a few cycles for beat 15.
      base = 16'hb710;
      for (int n = 0; n < 30; n++) begin
        st[n] = stimulus::make_strip(base + 16'(n), 0);
        send_subtriangle(st[n]);
      end
      start = cycle;
      for (int n = 0; n < 10; n++) void'(send_ray(aim_ray(st[n], $urandom_range(15), AIM_INSIDE), start + 400));
      for (int n = 10; n < 30; n++) begin
        later[n] = null;
        limit = 0;
        while (!tracks.exists(base + 16'(n)) || tracks[base + 16'(n)].epoch != epoch) begin
          @(core_tick);
          limit++;
          if (limit > 5000) break;
        end
        if (limit > 5000) begin
          fail($sformatf("r7: beat 0 of subtriangle %04h was not taken", base + 16'(n)));
          break;
        end
        later[n] = send_ray(aim_ray(st[n], $urandom_range(15), AIM_INSIDE), tracks[base + 16'(n)].received_cycle + 10);
      end
      drain(20000, "r7 wait limit 13");

      // a ray that waited fewer cycles than the limit for beat 15 is bound
      waiting = 0;
      timeouts = 0;
      for (int n = 10; n < 30; n++) begin
        if (later[n] == null) continue;
        if (!later[n].done) continue;
        waited_for = tracks[base + 16'(n)].resident_cycle - later[n].taken_cycle;
        waiting += waited_for > 0;
        if (later[n].seen[17] && later[n].seen[20:18] == 3'd2) begin
          timeouts++;
          if (waited_for <= 10)
            fail($sformatf("r7: ray %04h, taken at cycle %0d, waited for subtriangle %04h, whose beat 15 was taken at cycle %0d, %0d cycles later with WAIT_LIMIT 13, and left with cause 2",
                           later[n].record[239:224], later[n].taken_cycle, base + 16'(n),
                           tracks[base + 16'(n)].resident_cycle, waited_for));
        end
      end
      $display("r7: %0d of 20 rays waited for beat 15 of their subtriangle, %0d left with cause 2", waiting, timeouts);
      if (waiting < 10) fail($sformatf("r7: only %0d rays waited for beat 15 of their subtriangle, so the check is weak",
                                       waiting));

      // each subtriangle whose ray left with cause 2 is dropped once the next ray is bound
      drop_low += timeouts;
      drop_high += timeouts;
      write_ok(ADDR_WAIT_LIMIT, WAIT_LIMIT_RESET, "r7 wait limit");

      // the decoder 300 cycles ahead and one to three rays a subtriangle
      base = 16'hb740;
      for (int n = 0; n < 30; n++) begin
        extra = stimulus::make_strip(base + 16'(n), 0);
        send_subtriangle(extra);
        send_rays_for(extra, 1 + n % 3, 0, cycle + 300);
      end
      drain(20000, "r7 decoder ahead");
      reader_stop = 1;
      while (reader_running) @(core_tick);
      $display("r7: %0d reads of SUBTRIANGLE_COUNT, %0d of them within 20 cycles of a beat 15 that they must count",
               reader_reads, reader_close);
      if (reader_close < 10) fail($sformatf("r7: only %0d reads came soon after a beat 15, so the check is weak",
                                            reader_close));
      check_counters("r7");
    endtask

    // R8: HIT_READY DROPPED IN EVERY PHASE
    static task run_r8();
      subtriangle st;
      logic [15:0] tag;
      int counts[8] = '{16, 16, 16, 1, 64, 2, 16, 40};
      int lengths[11] = '{1, 2, 3, 4, 5, 6, 8, 11, 16, 23, 40};
      longint start;
      ray_item item;
      power_on(20, 10);
      tag = 16'h8000;
      for (int n = 0; n < 64; n++) begin
        st = make_subtriangle(tag, random_style());
        send_subtriangle(st);
        send_rays_for(st, counts[n % 8]);
        tag++;
      end
      start = cycle + 120;
      for (int i = 0; i < 220; i++) begin
        hit_low_start.push_back(start + i * 37 + (i % 5));
        hit_low_end.push_back(start + i * 37 + (i % 5) + lengths[i % 11]);
      end
      hit_ready_mode = 1;
      drain(40000, "r8 windows");

      // random backpressure with the decoder and the rays also pausing
      hit_ready_mode = 2;
      hit_ready_pct = 35;
      ray_idle_pct = 10;
      beat_idle_pct = 10;
      for (int n = 0; n < 24; n++) begin
        st = make_subtriangle(tag, random_style());
        send_subtriangle(st);
        send_rays_for(st, counts[(n + 3) % 8]);
        tag++;
      end
      drain(40000, "r8 random");
      hit_ready_mode = 0;
      ray_idle_pct = 0;
      beat_idle_pct = 0;

      // long holds in every phase of a load, with the decoder far ahead, so that the vertex intake waits for the
      // slot being read; rays at the last two triangles show a slot refilled before its last word was read
      hit_low_start.delete();
      hit_low_end.delete();
      for (int n = 0; n < 60; n++) begin
        st = make_subtriangle(tag, 0);
        send_subtriangle(st);
        for (int i = 0; i < 16; i++) item = send_ray(aim_ray(st, 14 + i % 2, AIM_INSIDE));
        tag++;
      end
      start = cycle + 150;
      for (int i = 0; i < 40; i++) begin
        hit_low_start.push_back(start);
        hit_low_end.push_back(start + 40);
        start += 48 + (i * 5) % 16;
      end
      hit_ready_mode = 1;
      drain(40000, "r8 long holds");
      hit_ready_mode = 0;

      // holds while rays alternate between the two sides of a two-layer subtriangle, so that each compare stage
      // holds a ray whose neighbours take the other triangle
      hit_low_start.delete();
      hit_low_end.delete();
      for (int n = 0; n < 39; n++) begin
        st = layered_subtriangle(tag, 3 + n % 13);
        send_subtriangle(st);
        for (int i = 0; i < 24; i++) item = send_ray(layered_ray(st, i % 2, next_id++));
        tag++;
      end
      start = cycle + 150;
      for (int i = 0; i < 78; i++) begin
        hit_low_start.push_back(start);
        hit_low_end.push_back(start + 20);
        start += 26 + (i * 3) % 8;
      end
      hit_ready_mode = 1;
      drain(40000, "r8 two layers");
      hit_ready_mode = 0;

      // the same holds while rays meet near ties and hits close to their origin in flat triangles at one corner
      hit_low_start.delete();
      hit_low_end.delete();
      corner_ties(tag);
      tag += 30;
      corner_near(tag);
      tag += 32;
      start = cycle + 150;
      for (int i = 0; i < 60; i++) begin
        hit_low_start.push_back(start);
        hit_low_end.push_back(start + 20);
        start += 26 + (i * 3) % 8;
      end
      hit_ready_mode = 1;
      drain(40000, "r8 corner triangles");
      hit_ready_mode = 0;
      check_counters("r8");
    endtask

    // A model record that is not the hit the case was built for makes the case weak, so the bench fails on it.
    static function void expect_winner(ray_item item, subtriangle st, int triangle, string what);
      logic [127:0] expected;
      expected = trace(item.record, st);
      if (expected[16] !== 1'b1 || int'(expected[24:21]) != triangle)
        fail($sformatf("%s: the model gives %s, not a hit on micro-triangle %0d, so the case is weak", what,
                       record_text(expected), triangle));
    endfunction

    // Two flat triangles over the same point at the same depth, one with |det| = 2^32 and one with
    // |det| = 65535 * 2^16. Their R16 values lie one exponent step apart, and truncation leaves the second shape
    // closer by less than the first shape's R16(D). It wins from the later place and loses from the earlier one.
    static task corner_ties(logic [15:0] first_tag);
      subtriangle st;
      ray_item item;
      int width[16];
      int depth[16];
      int earlier;
      int later;
      int square;
      int narrow;
      int distance;
      for (int n = 0; n < 30; n++) begin
        later = 1 + n % 15;
        earlier = $urandom_range(later - 1);
        square = (n < 15) ? earlier : later;
        narrow = (n < 15) ? later : earlier;
        width = '{default: 0};
        depth = '{default: 0};
        width[square] = 256;
        depth[square] = 256;
        width[narrow] = ($urandom_range(1) == 0) ? 255 : 257;
        depth[narrow] = 512 - width[narrow];
        st = corner_subtriangle(first_tag + 16'(n), width, depth);
        send_subtriangle(st);
        for (int i = 0; i < 6; i++) begin
          // a distance that is a power of two gives an exact tie instead
          distance = $urandom_range(6000, 300);
          if ((distance & (distance - 1)) == 0) distance++;
          item = send_ray(corner_ray(st, $urandom_range(20000, 1), $urandom_range(20000, 1), distance,
                                     1'($urandom_range(1)), next_id++));
          expect_winner(item, st, narrow, "r8 near tie");
        end
      end
    endtask

    // Hits 1 to 15 units of 2^-8 grid away on triangles of side 1, so that T'' < 2^20, and 16 to 240 units away
    // in multiples of 16 on triangles of side 4, so that T'' is a multiple of 2^24 below 2^28. Each place takes
    // both sizes.
    static task corner_near(logic [15:0] first_tag);
      subtriangle st;
      ray_item item;
      int width[16];
      int depth[16];
      int place;
      int side;
      int distance;
      for (int n = 0; n < 32; n++) begin
        place = n % 16;
        side = (n < 16) ? 1 : 4;
        width = '{default: 0};
        depth = '{default: 0};
        width[place] = side;
        depth[place] = side;
        st = corner_subtriangle(first_tag + 16'(n), width, depth);
        send_subtriangle(st);
        for (int i = 0; i < 4; i++) begin
          distance = (side == 1) ? $urandom_range(15, 1) : 16 * $urandom_range(15, 1);
          item = send_ray(corner_ray(st, $urandom_range(80 * side, 1), $urandom_range(80 * side, 1), distance,
                                     1'($urandom_range(1)), next_id++));
          expect_winner(item, st, place, "r8 short distance");
        end
      end
    endtask

    // RESETS
    static task access_after_fabric_reset(string what);
      ahb_request request;
      // queued before the release, so that the master starts it in the first cycle after the reset
      request = new(ADDR_ID, 0, 0, 3'd2);
      ahb_queue.push_back(request);
      ahb_wait(request);
      if (request.error || request.aborted || request.rdata !== ID_VALUE)
        fail($sformatf("%s: the first access after the fabric reset gave %08h (error %0d)", what, request.rdata,
                       request.error));
    endtask

    static task fabric_reset_sweep(string what);
      ahb_request request;
      logic [31:0] data;
      bit error;
      int length;
      logic [31:0] previous;
      logic [31:0] marker;
      ahb_access(ADDR_WAIT_LIMIT, 0, 0, 3'd2, request);
      previous = request.rdata;
      length = request.waits;
      for (int offset = 0; offset <= length + 3; offset++) begin
        marker = 32'h200 + 32'(offset);
        request = new(ADDR_WAIT_LIMIT, 1, marker, 3'd2);
        fork
          begin
            ahb_queue.push_back(request);
            ahb_wait(request, 200);
          end
          begin
            fabric_cycles(offset);
            #(0.3);
            fabric_rst_n = 1'b0;
            repeat (8) @(fabric_tick);
            #(fabric_period_ns * 0.3);
            fabric_rst_n = 1'b1;
          end
        join
        if (!request.done) fail($sformatf("%s: the write with a fabric reset at offset %0d hung", what, offset));
        access_after_fabric_reset($sformatf("%s offset %0d", what, offset));
        ahb_read(ADDR_WAIT_LIMIT, data, error);
        if (error || (data !== previous && data !== marker))
          fail($sformatf("%s: WAIT_LIMIT reads %08h after a write of %08h cut by a fabric reset (before %08h)", what,
                         data, marker, previous));
        write_ok(ADDR_WAIT_LIMIT, previous, what);
        expect_read(ADDR_WAIT_LIMIT, previous, what);
      end
    endtask

    static task ahb_reads_loop(int count, string what);
      logic [31:0] data;
      bit error;
      for (int i = 0; i < count; i++) begin
        ahb_read(ADDR_ID, data, error);
        if (error || data !== ID_VALUE) fail($sformatf("%s: ID read %08h (error %0d) during a core reset", what, data,
                                                       error));
      end
    endtask

    static task run_resets();
      subtriangle st;
      logic [15:0] tag;
      tag = 16'h6000;

      // from a random start, both resets at their minimum lengths together
      power_on(16, 8);
      expect_read(ADDR_CORE_STATE, 0, "resets CORE_STATE");
      check_counters("resets start");
      traffic(tag, 3, 16, "resets after power-on");
      tag += 3;
      check_counters("resets after power-on");

      // the core reset alone at its minimum length, in mid-traffic; the sources keep offering through it
      for (int n = 0; n < 8; n++) begin
        st = make_subtriangle(tag + 16'(n), random_style());
        send_subtriangle(st);
        send_rays_for(st, 16);
      end
      tag += 8;
      core_cycles(150);
      fork
        core_reset_pulse(16);
        ahb_reads_loop(12, "resets core alone");
      join
      wait_core_ready();
      // the decoder goes on with new subtriangles, which let the rays of lost ones go
      traffic(tag, 2, 16, "resets after core reset");
      tag += 2;
      check_counters("resets core alone");

      // the fabric reset alone at its minimum length, in mid-traffic, with accesses in flight
      for (int n = 0; n < 8; n++) begin
        st = make_subtriangle(tag + 16'(n), random_style());
        send_subtriangle(st);
        send_rays_for(st, 16);
      end
      tag += 8;
      core_cycles(150);
      for (int i = 0; i < 4; i++) void'(push_request(ADDR_RECORD_COUNT));
      fabric_cycles(2);
      fabric_reset_pulse(8);
      access_after_fabric_reset("resets fabric alone");
      drain(20000, "resets fabric alone");
      check_counters("resets fabric alone");

      // both together at their minimum lengths, in mid-traffic
      for (int n = 0; n < 6; n++) begin
        st = make_subtriangle(tag + 16'(n), random_style());
        send_subtriangle(st);
        send_rays_for(st, 16);
      end
      tag += 6;
      core_cycles(120);
      for (int i = 0; i < 3; i++) void'(push_request(ADDR_HIT_COUNT));
      fork
        core_reset_pulse(16);
        fabric_reset_pulse(8);
      join
      access_after_fabric_reset("resets together");
      wait_core_ready();
      traffic(tag, 2, 16, "resets together");
      tag += 2;
      wait_core_state(0);
      check_counters("resets together");

      // the fabric reset while the core is in reset: the flag is found again after it
      fork
        core_reset_pulse(60);
        begin
          fabric_cycles(5);
          fabric_reset_pulse(8);
          access_after_fabric_reset("resets fabric in core reset");
          expect_read(ADDR_CORE_STATE, 1, "resets CORE_STATE after fabric reset");
        end
      join
      wait_core_ready();
      wait_core_state(0);

      // each reset asserted in each cycle of a handshake between the clocks
      core_reset_sweep(16, "resets core sweep");
      fabric_reset_sweep("resets fabric sweep");
      traffic(tag, 3, 16, "resets end");
      check_counters("resets end");
    endtask

    // BUS
    static task run_bus();
      subtriangle st;
      logic [15:0] tag;
      power_on(20, 10);
      tag = 16'h7000;

      // walking one and walking zero over every bit
      lsu_random = 0;
      for (int i = 0; i < 512; i++) begin
        lsu_pattern = '0;
        lsu_pattern[i] = 1'b1;
        @(core_tick);
      end
      for (int i = 0; i < 512; i++) begin
        lsu_pattern = '1;
        lsu_pattern[i] = 1'b0;
        @(core_tick);
      end
      lsu_random = 1;

      // through a core reset, a fabric reset and both
      core_reset_pulse(16);
      core_cycles(30);
      fabric_reset_pulse(8);
      core_cycles(30);
      fork
        core_reset_pulse(40);
        fabric_reset_pulse(12);
      join
      wait_core_ready();

      // through hold: records back up behind long hit_ready drops
      for (int n = 0; n < 12; n++) begin
        st = make_subtriangle(tag, random_style());
        send_subtriangle(st);
        send_rays_for(st, 16);
        tag++;
      end
      for (int i = 0; i < 20; i++) begin
        hit_low_start.push_back(cycle + 130 + i * 60);
        hit_low_end.push_back(cycle + 130 + i * 60 + 45);
      end
      hit_ready_mode = 1;
      drain(20000, "bus hold");
      hit_ready_mode = 0;
      $display("bus: %0d cycles of lsu_out checked", lsu_checked);
      check_counters("bus");
    endtask

    static task clear_status(logic [5:0] expected, string what);
      drain(5000, what);
      expect_read(ADDR_ERROR_STATUS, 32'(expected), what);
      write_ok(ADDR_ERROR_STATUS, 32'h3f, what);
      expect_read(ADDR_ERROR_STATUS, 0, what);
      status_seen = '0;
    endtask

    static task run_errors();
      subtriangle st;
      ray_item item;
      logic [31:0] specials[7] = '{32'h7f80_0000, 32'hff80_0000, 32'h7fc0_0000, 32'h7f80_0001, 32'hffc0_0000,
                                   32'h7fff_ffff, 32'hff80_0001};
      logic [31:0] bad_tmax[7] = '{32'h7fc0_0000, 32'hffc0_0000, 32'h8000_0000, 32'hbf80_0000, 32'hff80_0000,
                                   32'h8000_0001, 32'h807f_ffff};
      logic [31:0] good_tmax[4] = '{32'h0000_0000, 32'h0000_0001, 32'h7f80_0000, 32'h7f7f_ffff};
      logic [31:0] zeros[4] = '{32'h0000_0000, 32'h8000_0000, 32'h0000_0001, 32'h807f_ffff};
      longint range[4] = '{(64'sd1 << 20), (64'sd1 << 20) - 1, -(64'sd1 << 20), -(64'sd1 << 20) - 1};
      power_on(20, 10);
      st = make_subtriangle(16'h9000, 0);
      st.grid = '{10, -20, 30};
      send_subtriangle(st);
      wait_resident(16'h9000);

      // FP specials in every origin and direction field, and in tmax
      for (int field = 0; field < 6; field++) foreach (specials[i]) item = error_ray(st, field, specials[i], 3);
      foreach (bad_tmax[i]) item = error_ray(st, 6, bad_tmax[i], 3);
      clear_status(6'h04, "errors FP special");
      foreach (good_tmax[i]) item = error_ray(st, 6, good_tmax[i], 0);
      item = error_ray(st, 0, 32'h0000_0001, 0);
      item = error_ray(st, 4, 32'h8000_0001, 0);
      drain(5000, "errors open tmax");

      // zero direction, including flushed subnormals
      foreach (zeros[i]) begin
        item = send_ray(plain_ray(st, next_id++));
        item.record[127:96] = zeros[i];
        item.record[159:128] = zeros[(i + 1) % 4];
        item.record[191:160] = zeros[(i + 2) % 4];
        item.expect_cause = 4;
      end
      clear_status(6'h08, "errors zero direction");

      // origin range on each axis, just inside and just outside
      for (int axis = 0; axis < 3; axis++) begin
        foreach (range[i]) begin
          item = error_ray(st, axis, fp32_exact(range[i] + 256 * longint'(st.grid[axis]), st.scale - 8),
                           (i == 0 || i == 3) ? 5 : 0);
        end
        item = error_ray(st, axis, 32'h7149_f2ca, 5);
      end
      clear_status(6'h10, "errors origin range");

      // the first cause that applies is reported
      item = send_ray(plain_ray(st, next_id++));
      item.record[31:0] = 32'h7f80_0000;
      item.record[191:96] = '0;
      item.expect_cause = 3;
      item = send_ray(plain_ray(st, next_id++));
      item.record[63:32] = 32'h7149_f2ca;
      item.record[191:96] = '0;
      item.expect_cause = 4;
      item = send_ray(plain_ray(st, next_id++));
      item.record[63:32] = 32'h7149_f2ca;
      item.record[223:192] = 32'h8000_0000;
      item.expect_cause = 3;
      clear_status(6'h0c, "errors order");

      // errors mixed into a full-rate stream of tested rays
      for (int i = 0; i < 300; i++) begin
        if (i % 3 == 0) item = error_ray(st, $urandom_range(5), specials[$urandom_range(6)], 3);
        else item = send_ray(aim_ray(st, $urandom_range(15), random_aim()));
      end
      clear_status(6'h04, "errors mixed");
      check_counters("errors");
    endtask

  endclass

  // RUN
  string test_name;
  real watchdog_ns;

  initial begin
    int seed;
    longint start_time;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    void'($value$plusargs("order=%d", forced_order));
    if (model_cases() != 0) fail("the reference model failed a hand-worked case");
    lsu_history[0] = '0;
    lsu_history[1] = '0;
    case (test_name)
      "workload": scenario::run_workload();
      "r1": scenario::run_r1();
      "r2": scenario::run_r2();
      "r3": scenario::run_r3();
      "r4": scenario::run_r4();
      "r5": scenario::run_r5();
      "r6": scenario::run_r6();
      "r7": scenario::run_r7();
      "r8": scenario::run_r8();
      "resets": scenario::run_resets();
      "bus": scenario::run_bus();
      "errors": scenario::run_errors();
      "model": aim_statistics();
      default: fail($sformatf("no run named %s", test_name));
    endcase
    $display("records %0d (tested %0d, hits %0d, with ties %0d, errors %0d), lost %0d, ambiguous %0d, cycles %0d",
             total_records, tested_records, hit_records, tie_records, error_records, lost_rays, ambiguous, cycle);
    $display("expected hits on micro-triangles entered at a vertex %0d", vertex_entry_hits);
    $display("ray port stalled %0d cycles, hit records held back %0d cycles, longest latency %0d", ray_stall_total,
             hit_stall_total, max_latency);
    if (failures == 0 && total_records == 0 && test_name != "model") fail("the run checked no record");
    if (failures != 0) begin
      $display("BENCH FAIL %s: %0d errors", test_name, failures);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

  initial begin
    if (!$value$plusargs("watchdog_ns=%f", watchdog_ns)) watchdog_ns = 400000.0;
    #(watchdog_ns);
    $display("ERROR watchdog: run %s still going after %0.0f ns", test_name, watchdog_ns);
    $display("BENCH FAIL %s: watchdog", test_name);
    $finish;
  end

endmodule
