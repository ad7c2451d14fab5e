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
  logic         write_pointer_q;
  logic         read_pointer_q;
  logic [1:0]   count_q;
  logic [1:0]   count_next;
  logic         ready_q;
  logic         push;
  logic         pop;
  logic [255:0] head;
  logic         head_valid;
  logic         next_read_pointer;
  logic [3:0]   head_index_q;              // copy of the head's beat index, for the framing logic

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
  logic         blocked;
  logic         need_room;

  // QUEUE
  // Beats go straight from the port into the entry at the write pointer, which is free whenever
  // vtx_ready is high, so the capture needs no handshake term.
  assign push = vtx_valid && ready_q;
  assign head = beat_q[read_pointer_q];
  assign head_valid = count_q != 2'd0;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (ready_q && write_pointer_q == 1'(i)) begin
        beat_q[i] <= vtx_data;
      end
    end
  end

  assign next_read_pointer = read_pointer_q ^ pop;

  // The beat that becomes the head is the other entry when both are full, else the one on the port.
  always_ff @(posedge clk) begin
    if (pop || !head_valid) begin
      head_index_q <= count_q == 2'd2 ? beat_q[!read_pointer_q][3:0] : vtx_data[3:0];
    end
  end

  // FRAMING
  assign index = head_index_q;
  assign expected = receiving_q ? expect_q : 4'd0;
  assign start = index == 4'd0;
  assign good = index == expected;
  assign keep = start || good;
  assign pair_entry = holding_q ? entry_q : next_entry;
  assign pair_slot = holding_q ? slot_q : next_slot;
  assign slot = start ? pair_slot : slot_q;

  // A read of the same bank by the loader wins, and the beat waits.
  assign blocked = vertex_read[slot[0]];
  assign pop = head_valid && !(keep && blocked);

  always_comb begin
    holding_next = holding_q;
    receiving_next = receiving_q;
    expect_next = expect_q;
    if (pop && start) begin
      holding_next = 1'b1;
      receiving_next = 1'b1;
      expect_next = 4'd1;
    end else if (pop && good) begin
      holding_next = index != 4'd15;
      receiving_next = index != 4'd15;
      expect_next = index + 4'd1;
    end else if (pop) begin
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
      framing_error_q <= pop && !good;
    end
  end

  always_ff @(posedge clk) begin
    if (pop && start) begin
      entry_q <= pair_entry;
      slot_q <= pair_slot;
    end
  end

  // READY
  // Only a beat 0 after a completed subtriangle takes a new entry and slot. Of the beat already
  // queued and the one the port may deliver next, at most one can be that beat, and only when the
  // intake holds nothing or waits for beat 15, so room is checked in those states alone.
  assign count_next = count_q + 2'(push) - 2'(pop);
  assign need_room = !holding_next || (receiving_next && expect_next == 4'd15);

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
    if (reset_seen && !reset && pop && start && !holding_q) begin
      assert (room);
    end
  end
`endif

  // TABLE UPDATES
  assign header_valid = pop && start;
  assign header_new = !holding_q;
  assign header_entry = pair_entry;
  assign header_slot = pair_slot;
  assign header_tag = head[119:104];
  assign header_grid_x = head[151:120];
  assign header_grid_y = head[183:152];
  assign header_grid_z = head[215:184];
  assign header_scale = head[223:216];
  assign lost_valid = pop && !keep && receiving_q;
  assign lost_entry = entry_q;
  assign resident_valid = pop && !start && good && index == 4'd15;
  assign resident_entry = entry_q;

  // VERTEX BANK WRITE
  assign vertex_write[0] = head_valid && keep && !blocked && !slot[0];
  assign vertex_write[1] = head_valid && keep && !blocked && slot[0];
  assign vertex_write_address = {slot[2:1], index};
  assign vertex_write_data = head;

  assign vtx_ready = ready_q;
  assign framing_error = framing_error_q;

endmodule
