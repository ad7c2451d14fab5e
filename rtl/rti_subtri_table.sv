// Table of the 16 subtriangles in vertex order with their headers, lifetime state and pending rays.
module rti_subtri_table (
  input  logic        clk,
  input  logic        reset,

  // vertex intake
  output logic [3:0]  next_entry,
  output logic [2:0]  next_slot,
  output logic        room,                  // next entry and next slot are both free
  input  logic        header_valid,
  input  logic        header_new,            // 0: beat 0 restarts the entry the intake holds
  input  logic [3:0]  header_entry,
  input  logic [2:0]  header_slot,
  input  logic [15:0] header_tag,
  input  logic [31:0] header_grid_x,
  input  logic [31:0] header_grid_y,
  input  logic [31:0] header_grid_z,
  input  logic [7:0]  header_scale,
  input  logic        lost_valid,
  input  logic [3:0]  lost_entry,
  input  logic        resident_valid,
  input  logic [3:0]  resident_entry,
  input  logic        stored_valid,
  input  logic [3:0]  stored_entry,

  // ray intake
  input  logic [15:0] query_tag,
  input  logic        query_advance,         // the next cycle queries the candidate tag
  input  logic [15:0] query_candidate_tag,
  input  logic        query_waiting,         // the queried ray waits, or starts to wait this cycle
  input  logic        bind_valid,
  input  logic        close_all,             // closes what was allocated a cycle before
  output logic        bind_found,
  output logic [3:0]  bind_entry,
  output logic [9:0]  bind_header,           // header source of the match: slots, then banks
  output logic [7:0]  bind_scale,
  input  logic [9:0]  grid_header,           // bind_header of the previous cycle
  output logic [31:0] grid_x,
  output logic [31:0] grid_y,
  output logic [31:0] grid_z,
  output logic        receiving_match,
  output logic [15:0] newest_tag,
  output logic        any_received,

  // launcher
  input  logic        launch_valid,
  input  logic [3:0]  launch_entry,
  output logic [15:0] entry_loaded,
  output logic [15:0] entry_bank,
  input  logic        bank_header_write,     // beat 0 of a load on the vertex bank output
  input  logic        bank_header_bank,
  input  logic [31:0] bank_header_grid_x,
  input  logic [31:0] bank_header_grid_y,
  input  logic [31:0] bank_header_grid_z,
  input  logic [7:0]  bank_header_scale,

  // loader
  input  logic        load_start,
  input  logic [3:0]  load_start_entry,
  input  logic        load_start_bank,
  input  logic        load_ready,
  input  logic [3:0]  load_ready_entry,
  input  logic        load_finish,
  input  logic [3:0]  load_finish_entry,
  input  logic [2:0]  load_finish_slot,
  input  logic        load_drop,
  input  logic [3:0]  load_drop_entry,
  input  logic [2:0]  load_drop_slot,
  output logic [15:0] entry_alloc,
  output logic [15:0] entry_stored,          // all 16 words are in the vertex bank
  output logic [15:0] entry_closed,
  output logic [15:0] entry_used,
  output logic [15:0] entry_loader_done,
  output logic [15:0] entry_finished,        // closed and no ray waits to be launched
  output logic [47:0] entry_slot,

  // events
  output logic        subtriangle_resident,
  output logic        subtriangle_dropped
);

  // ENTRY STATE
  logic [15:0] alloc_q;
  logic [15:0] closed_q;
  logic [15:0] resident_q;
  logic [15:0] stored_q;
  logic [15:0] receiving_q;
  logic [15:0] used_q;
  logic [15:0] loaded_q;
  logic [15:0] bank_q;
  logic [15:0] loader_done_q;
  logic [7:0]  pending_q [16];
  logic [15:0] tag_q [16];
  logic [2:0]  slot_q [16];

  // HEADERS
  // An open subtriangle is either still in its vertex slot or occupies a triangle bank, so the
  // headers are kept per slot and per bank instead of per entry. A slot's header is written at
  // beat 0 and a bank's from beat 0 of its load; an entry reads its bank's once it is loaded,
  // which is before its slot can be reused.
  logic [31:0] slot_grid_x_q [8];
  logic [31:0] slot_grid_y_q [8];
  logic [31:0] slot_grid_z_q [8];
  logic [7:0]  slot_scale_q [8];
  logic [31:0] bank_grid_x_q [2];
  logic [31:0] bank_grid_y_q [2];
  logic [31:0] bank_grid_z_q [2];
  logic [7:0]  bank_scale_q [2];
  logic [7:0]  slot_select;
  logic [1:0]  bank_select;

  // ALLOCATION STATE
  logic [3:0]  entry_head_q;                 // next entry to allocate
  logic [3:0]  retire_q;                     // oldest allocated entry
  logic [2:0]  slot_head_q;
  logic [7:0]  slot_busy_q;
  logic [15:0] newest_tag_q;
  logic        any_received_q;
  logic        resident_event_q;
  logic        dropped_event_q;

  logic [15:0] header_hit;
  logic [15:0] lost_hit;
  logic [15:0] resident_hit;
  logic [15:0] stored_hit;
  logic [15:0] launch_hit;
  logic [15:0] start_hit;
  logic [15:0] ready_hit;
  logic [15:0] finish_hit;
  logic [15:0] drop_hit;
  logic [15:0] tag_equal_q;
  logic [15:0] snapshot_q;
  logic [15:0] match;
  logic [15:0] bind_onehot;
  logic [15:0] from_head;
  logic [15:0] below_match;
  logic [15:0] close_before;
  logic        match_from_head;
  logic [15:0] pending_zero_q;
  logic [15:0] pending_one;
  logic [15:0] pending_up;
  logic [15:0] pending_down;
  logic [15:0] arrival_distance;
  logic        arrival_close;
  logic        retire_now;
  logic [15:0] retire_hit;

  // DECODE
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      header_hit[i] = header_valid && header_entry == 4'(i);
      lost_hit[i] = lost_valid && lost_entry == 4'(i);
      resident_hit[i] = resident_valid && resident_entry == 4'(i);
      stored_hit[i] = stored_valid && stored_entry == 4'(i);
      launch_hit[i] = launch_valid && launch_entry == 4'(i);
      start_hit[i] = load_start && load_start_entry == 4'(i);
      ready_hit[i] = load_ready && load_ready_entry == 4'(i);
      finish_hit[i] = load_finish && load_finish_entry == 4'(i);
      drop_hit[i] = load_drop && load_drop_entry == 4'(i);
      retire_hit[i] = retire_now && retire_q == 4'(i);
      pending_one[i] = pending_q[i] == 8'd1;
      pending_up[i] = bind_valid && bind_onehot[i] && !launch_hit[i];
      pending_down[i] = launch_hit[i] && !(bind_valid && bind_onehot[i]);
    end
  end

  // TAG MATCH
  // The comparison is made a cycle ahead against the next queried tag, with the tag being written
  // in that cycle taken instead of the stored one, so the binding starts from registers.
  always_ff @(posedge clk) begin
    for (int i = 0; i < 16; i++) begin
      if (query_advance) begin
        tag_equal_q[i] <= header_hit[i] ? header_tag == query_candidate_tag :
                                          tag_q[i] == query_candidate_tag;
      end else if (header_hit[i]) begin
        tag_equal_q[i] <= arrival_distance == 16'd0;
      end
    end
  end

  assign match = alloc_q & ~closed_q & resident_q & tag_equal_q;
  assign bind_found = |match;
  assign receiving_match = |(receiving_q & tag_equal_q);

  // Tags of open subtriangles are distinct in legal traffic. Should two match, the lowest takes the
  // ray and its pending count, while the header sources below are ORed together.
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      bind_onehot[i] = match[i] && (match & ((16'd1 << i) - 16'd1)) == 16'd0;
    end
  end

  always_comb begin
    bind_entry = 4'd0;
    for (int i = 0; i < 16; i++) begin
      bind_entry = bind_entry | ({4{bind_onehot[i]}} & 4'(i));
    end
  end

  always_comb begin
    slot_select = '0;
    bank_select = '0;
    for (int i = 0; i < 16; i++) begin
      for (int s = 0; s < 8; s++) begin
        slot_select[s] = slot_select[s] | (match[i] && !loaded_q[i] && slot_q[i] == 3'(s));
      end
      for (int b = 0; b < 2; b++) begin
        bank_select[b] = bank_select[b] | (match[i] && loaded_q[i] && bank_q[i] == 1'(b));
      end
    end
  end

  assign bind_header = {bank_select, slot_select};

  always_comb begin
    bind_scale = '0;
    for (int s = 0; s < 8; s++) begin
      bind_scale = bind_scale | ({8{slot_select[s]}} & slot_scale_q[s]);
    end
    for (int b = 0; b < 2; b++) begin
      bind_scale = bind_scale | ({8{bank_select[b]}} & bank_scale_q[b]);
    end
  end

  // The grid origin is read in the cycle after the binding, from the registered source, and goes
  // to the conversion's first register without other logic. The source stays valid then: a slot is
  // reused only after its entry is loaded, and a bank only after its occupant is closed.
  always_comb begin
    grid_x = '0;
    grid_y = '0;
    grid_z = '0;
    for (int s = 0; s < 8; s++) begin
      grid_x = grid_x | ({32{grid_header[s]}} & slot_grid_x_q[s]);
      grid_y = grid_y | ({32{grid_header[s]}} & slot_grid_y_q[s]);
      grid_z = grid_z | ({32{grid_header[s]}} & slot_grid_z_q[s]);
    end
    for (int b = 0; b < 2; b++) begin
      grid_x = grid_x | ({32{grid_header[8 + b]}} & bank_grid_x_q[b]);
      grid_y = grid_y | ({32{grid_header[8 + b]}} & bank_grid_y_q[b]);
      grid_z = grid_z | ({32{grid_header[8 + b]}} & bank_grid_z_q[b]);
    end
  end

  // RECEIVED BEFORE THE MATCH
  // Entries are allocated in circular order, so age runs from the allocation head round to the
  // entry before it. below_match marks the indices under the matched one.
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      from_head[i] = 4'(i) >= entry_head_q;
    end
  end

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      below_match[i] = (match >> (i + 1)) != 16'd0;
    end
  end

  assign match_from_head = |(match & from_head);
  assign close_before = match_from_head ? (from_head & below_match) : (from_head | below_match);

  // ARRIVAL WHILE A RAY WAITS
  assign arrival_distance = query_tag - header_tag;
  assign arrival_close = query_waiting && arrival_distance != 16'd0 && !arrival_distance[15];

  // RETIREMENT
  // Entries retire in allocation order, one a cycle, which is the order the intake reuses them in
  // and keeps the drop event a single pulse.
  assign retire_now = alloc_q[retire_q] && closed_q[retire_q] && pending_zero_q[retire_q] &&
                      loader_done_q[retire_q];

  // FLAGS
  always_ff @(posedge clk) begin
    if (reset) begin
      alloc_q <= '0;
      closed_q <= '0;
      resident_q <= '0;
      stored_q <= '0;
      receiving_q <= '0;
      used_q <= '0;
      loaded_q <= '0;
      loader_done_q <= '0;
    end else begin
      for (int i = 0; i < 16; i++) begin
        if (header_hit[i]) begin
          alloc_q[i] <= 1'b1;
          closed_q[i] <= arrival_close;
          resident_q[i] <= 1'b0;
          stored_q[i] <= 1'b0;
          receiving_q[i] <= 1'b1;
          used_q[i] <= 1'b0;
          loaded_q[i] <= 1'b0;
          loader_done_q[i] <= 1'b0;
        end else begin
          if (retire_hit[i]) begin
            alloc_q[i] <= 1'b0;
          end
          if ((close_all && snapshot_q[i]) || (bind_valid && close_before[i])) begin
            closed_q[i] <= 1'b1;
          end
          if (resident_hit[i]) begin
            resident_q[i] <= 1'b1;
          end
          if (stored_hit[i]) begin
            stored_q[i] <= 1'b1;
          end
          if (resident_hit[i] || lost_hit[i]) begin
            receiving_q[i] <= 1'b0;
          end
          if (bind_valid && bind_onehot[i]) begin
            used_q[i] <= 1'b1;
          end
          if (ready_hit[i]) begin
            loaded_q[i] <= 1'b1;
          end
          if (finish_hit[i] || drop_hit[i]) begin
            loader_done_q[i] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 16; i++) begin
      if (start_hit[i]) begin
        bank_q[i] <= load_start_bank;
      end
    end
  end

  // The ray intake decides a closing of everything open a cycle after it looked at the table, so
  // the entries allocated meanwhile are kept out of it.
  always_ff @(posedge clk) begin
    snapshot_q <= alloc_q & ~header_hit;
  end

  // PENDING RAYS
  // The zero flag is kept as a register so that the loader's bank check starts from flops.
  always_ff @(posedge clk) begin
    for (int i = 0; i < 16; i++) begin
      if (reset) begin
        pending_q[i] <= 8'd0;
        pending_zero_q[i] <= 1'b1;
      end else if (pending_up[i]) begin
        pending_q[i] <= pending_q[i] + 8'd1;
        pending_zero_q[i] <= 1'b0;
      end else if (pending_down[i]) begin
        pending_q[i] <= pending_q[i] - 8'd1;
        pending_zero_q[i] <= pending_one[i];
      end
    end
  end

  // TAGS AND HEADERS
  always_ff @(posedge clk) begin
    for (int i = 0; i < 16; i++) begin
      if (header_hit[i]) begin
        tag_q[i] <= header_tag;
        slot_q[i] <= header_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 8; s++) begin
      if (header_valid && header_slot == 3'(s)) begin
        slot_grid_x_q[s] <= header_grid_x;
        slot_grid_y_q[s] <= header_grid_y;
        slot_grid_z_q[s] <= header_grid_z;
        slot_scale_q[s] <= header_scale;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (bank_header_write && bank_header_bank == 1'(b)) begin
        bank_grid_x_q[b] <= bank_header_grid_x;
        bank_grid_y_q[b] <= bank_header_grid_y;
        bank_grid_z_q[b] <= bank_header_grid_z;
        bank_scale_q[b] <= bank_header_scale;
      end
    end
  end

  // ALLOCATION
  always_ff @(posedge clk) begin
    if (reset) begin
      entry_head_q <= 4'd0;
      retire_q <= 4'd0;
      slot_head_q <= 3'd0;
      slot_busy_q <= '0;
      newest_tag_q <= 16'd0;
      any_received_q <= 1'b0;
    end else begin
      if (header_valid && header_new) begin
        entry_head_q <= entry_head_q + 4'd1;
        slot_head_q <= slot_head_q + 3'd1;
      end
      if (retire_now) begin
        retire_q <= retire_q + 4'd1;
      end
      for (int s = 0; s < 8; s++) begin
        if (header_valid && header_new && header_slot == 3'(s)) begin
          slot_busy_q[s] <= 1'b1;
        end else if ((load_finish && load_finish_slot == 3'(s)) ||
                     (load_drop && load_drop_slot == 3'(s))) begin
          slot_busy_q[s] <= 1'b0;
        end
      end
      if (header_valid) begin
        newest_tag_q <= header_tag;
        any_received_q <= 1'b1;
      end
    end
  end

  // EVENTS
  always_ff @(posedge clk) begin
    if (reset) begin
      resident_event_q <= 1'b0;
      dropped_event_q <= 1'b0;
    end else begin
      resident_event_q <= resident_valid;
      dropped_event_q <= retire_now && !used_q[retire_q];
    end
  end

  // OUTPUTS
  assign next_entry = entry_head_q;
  assign next_slot = slot_head_q;
  assign room = !alloc_q[entry_head_q] && !slot_busy_q[slot_head_q];
  assign newest_tag = newest_tag_q;
  assign any_received = any_received_q;
  assign entry_loaded = loaded_q;
  assign entry_bank = bank_q;
  assign entry_alloc = alloc_q;
  assign entry_stored = stored_q;
  assign entry_closed = closed_q;
  assign entry_used = used_q;
  assign entry_loader_done = loader_done_q;
  assign entry_finished = closed_q & pending_zero_q;
  assign subtriangle_resident = resident_event_q;
  assign subtriangle_dropped = dropped_event_q;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      entry_slot[i * 3 +: 3] = slot_q[i];
    end
  end

endmodule
