// Vertex beat intake: framing by beat index, slot allocation and vertex bank writes.
module rti_vtx_intake (
  input  logic         clk,
  input  logic         reset,
  input  logic         vertex_enable,

  // port
  input  logic         vtx_valid,
  output logic         vtx_ready,
  input  logic [255:0] vtx_data,

  // subtriangle table
  input  logic [3:0]   next_entry,
  input  logic [2:0]   next_slot,
  input  logic         room,
  output logic         header_valid,
  output logic         header_new,
  output logic [3:0]   header_entry,
  output logic [2:0]   header_slot,
  output logic [15:0]  header_tag,
  output logic [31:0]  header_grid_x,
  output logic [31:0]  header_grid_y,
  output logic [31:0]  header_grid_z,
  output logic [7:0]   header_scale,
  output logic         lost_valid,
  output logic [3:0]   lost_entry,
  output logic         resident_valid,
  output logic [3:0]   resident_entry,
  output logic         stored_valid,         // beat 15 is written to its vertex bank
  output logic [3:0]   stored_entry,

  // vertex banks
  input  logic [1:0]   vertex_read,          // the loader reads that bank this cycle
  output logic [1:0]   vertex_write,
  output logic [5:0]   vertex_write_address,
  output logic [255:0] vertex_write_data,

  // events
  output logic         framing_error
);

  // BEAT QUEUE
  logic [255:0] beat_q [2];
  logic         beat_keep_q [2];             // framing result of each queued beat
  logic [2:0]   beat_slot_q [2];
  logic [3:0]   beat_index_q [2];
  logic [3:0]   beat_entry_q [2];
  logic         write_pointer_q;
  logic         read_pointer_q;
  logic [1:0]   count_q;
  logic [1:0]   count_next;
  logic         ready_q;
  logic         push;
  logic         pop;
  logic         head_valid;
  logic         next_read_pointer;

  // ARRIVAL
  logic         arrival_q;                   // the beat taken in the previous cycle is framed now
  logic [3:0]   arrival_index_q;             // copy of its beat index, for the framing logic
  logic         arrival_pointer;

  // FRAMING STATE
  logic         holding_q;                   // an entry and a slot are held for the current subtriangle
  logic         receiving_q;                 // the held subtriangle is still intact
  logic [3:0]   expect_q;
  logic [3:0]   entry_q;
  logic [2:0]   slot_q;
  logic         holding_next;
  logic         receiving_next;
  logic [3:0]   expect_next;
  logic         framing_error_q;

  logic [3:0]   index;
  logic [3:0]   expected;
  logic         start;
  logic         good;
  logic         keep;
  logic [3:0]   pair_entry;
  logic [2:0]   pair_slot;
  logic [2:0]   slot;
  logic [3:0]   entry;
  logic         need_room;

  // HEAD
  logic         head_arriving;               // the head is the beat being framed
  logic         head_keep;
  logic [2:0]   head_slot;
  logic [3:0]   head_index;
  logic [3:0]   head_entry;
  logic         blocked;
  logic         head_write;

  // QUEUE
  // Beats go straight from the port into the entry at the write pointer, which is free whenever
  // vtx_ready is high, so the capture needs no handshake term.
  assign push = vtx_valid && ready_q;
  assign head_valid = count_q != 2'd0;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (ready_q && write_pointer_q == 1'(i)) begin
        beat_q[i] <= vtx_data;
      end
    end
  end

  assign next_read_pointer = read_pointer_q ^ pop;

  // ARRIVAL
  // Every beat is framed in the cycle after its handshake, in the entry behind the write pointer,
  // whatever waits ahead of it. Received, lost and resident therefore follow the port, and only the
  // bank write waits in the queue.
  always_ff @(posedge clk) begin
    if (reset) begin
      arrival_q <= 1'b0;
    end else begin
      arrival_q <= push;
    end
  end

  always_ff @(posedge clk) begin
    if (ready_q) begin
      arrival_index_q <= vtx_data[3:0];
    end
  end

  assign arrival_pointer = !write_pointer_q;

  // FRAMING
  assign index = arrival_index_q;
  assign expected = receiving_q ? expect_q : 4'd0;
  assign start = index == 4'd0;
  assign good = index == expected;
  assign keep = start || good;
  assign pair_entry = holding_q ? entry_q : next_entry;
  assign pair_slot = holding_q ? slot_q : next_slot;
  assign slot = start ? pair_slot : slot_q;
  assign entry = start ? pair_entry : entry_q;

  always_comb begin
    holding_next = holding_q;
    receiving_next = receiving_q;
    expect_next = expect_q;
    if (arrival_q && start) begin
      holding_next = 1'b1;
      receiving_next = 1'b1;
      expect_next = 4'd1;
    end else if (arrival_q && good) begin
      holding_next = index != 4'd15;
      receiving_next = index != 4'd15;
      expect_next = index + 4'd1;
    end else if (arrival_q) begin
      receiving_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      holding_q <= 1'b0;
      receiving_q <= 1'b0;
      expect_q <= 4'd0;
      framing_error_q <= 1'b0;
    end else begin
      holding_q <= holding_next;
      receiving_q <= receiving_next;
      expect_q <= expect_next;
      framing_error_q <= arrival_q && !good;
    end
  end

  always_ff @(posedge clk) begin
    if (arrival_q && start) begin
      entry_q <= pair_entry;
      slot_q <= pair_slot;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (arrival_q && arrival_pointer == 1'(i)) begin
        beat_keep_q[i] <= keep;
        beat_slot_q[i] <= slot;
        beat_index_q[i] <= index;
        beat_entry_q[i] <= entry;
      end
    end
  end

  // HEAD
  // A lone beat is the head in its framing cycle and takes its framing result directly.
  assign head_arriving = arrival_q && !count_q[1];
  assign head_keep = head_arriving ? keep : beat_keep_q[read_pointer_q];
  assign head_slot = head_arriving ? slot : beat_slot_q[read_pointer_q];
  assign head_index = head_arriving ? index : beat_index_q[read_pointer_q];
  assign head_entry = head_arriving ? entry : beat_entry_q[read_pointer_q];

  // A read of the same bank by the loader wins, and the beat waits.
  assign blocked = vertex_read[head_slot[0]];
  assign pop = head_valid && !(head_keep && blocked);
  assign head_write = head_valid && head_keep && !blocked;

  // READY
  // Only a beat 0 framed while the intake holds nothing takes a new entry and slot. The beats still
  // to be framed are the one taken in this cycle and the one the port may deliver next. At most one
  // of them can be that beat: either one when the intake will hold nothing, or the second when the
  // first can be beat 15. Room is checked in those states alone.
  assign count_next = count_q + 2'(push) - 2'(pop);
  assign need_room = !holding_next || (push && receiving_next && expect_next == 4'd15);

  always_ff @(posedge clk) begin
    if (reset) begin
      count_q <= 2'd0;
      write_pointer_q <= 1'b0;
      read_pointer_q <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      count_q <= count_next;
      write_pointer_q <= write_pointer_q ^ push;
      read_pointer_q <= next_read_pointer;
      ready_q <= vertex_enable && count_next <= 2'd1 && (room || !need_room);
    end
  end

  // The ready rule guarantees room for every beat 0 that takes a new entry. The check waits for the first
  // reset, since the state before it is arbitrary.
`ifndef SYNTHESIS
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
    if (reset_seen && !reset && header_valid && header_new) begin
      assert (room);
    end
  end
`endif

  // TABLE UPDATES
  assign header_valid = arrival_q && start;
  assign header_new = !holding_q;
  assign header_entry = pair_entry;
  assign header_slot = pair_slot;
  assign header_tag = beat_q[arrival_pointer][119:104];
  assign header_grid_x = beat_q[arrival_pointer][151:120];
  assign header_grid_y = beat_q[arrival_pointer][183:152];
  assign header_grid_z = beat_q[arrival_pointer][215:184];
  assign header_scale = beat_q[arrival_pointer][223:216];
  assign lost_valid = arrival_q && !keep && receiving_q;
  assign lost_entry = entry_q;
  assign resident_valid = arrival_q && !start && good && index == 4'd15;
  assign resident_entry = entry_q;

  // Only a good beat 15 is kept with that index.
  assign stored_valid = head_write && head_index == 4'd15;
  assign stored_entry = head_entry;

  // VERTEX BANK WRITE
  assign vertex_write[0] = head_write && !head_slot[0];
  assign vertex_write[1] = head_write && head_slot[0];
  assign vertex_write_address = {head_slot[2:1], head_index};
  assign vertex_write_data = beat_q[read_pointer_q];

  assign vtx_ready = ready_q;
  assign framing_error = framing_error_q;

endmodule
