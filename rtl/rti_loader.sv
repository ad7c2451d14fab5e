// Loader: reads each resident subtriangle's 16 vertex words into the chain as load beats.
module rti_loader (
  input  logic         clk,
  input  logic         reset,
  input  logic         freeze,

  // subtriangle table
  input  logic [15:0]  entry_alloc,
  input  logic [15:0]  entry_stored,
  input  logic [15:0]  entry_closed,
  input  logic [15:0]  entry_used,
  input  logic [15:0]  entry_loader_done,
  input  logic [15:0]  entry_finished,
  input  logic [47:0]  entry_slot,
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

  // vertex banks
  output logic [1:0]   vertex_read,
  output logic [5:0]   vertex_read_address,
  input  logic [255:0] vertex_read_data_0,
  input  logic [255:0] vertex_read_data_1,

  // chain
  output rti_pkg::load_t load,               // registered by the launcher
  output logic         edge_write,           // beat 0: entry edge of the load's triangle bank
  output logic         edge_bank,
  output rti_pkg::vertex_t edge_a,
  output rti_pkg::vertex_t edge_b,
  output logic [31:0]  edge_grid_x,          // header of the same beat, for the table
  output logic [31:0]  edge_grid_y,
  output logic [31:0]  edge_grid_z,
  output logic [7:0]   edge_scale
);

  // LOAD IN PROGRESS
  logic       active_q;
  logic [3:0] beat_q;
  logic [3:0] entry_q;
  logic [2:0] slot_q;
  logic       bank_q;

  // SCHEDULING
  logic [3:0] pointer_q;                     // next table entry in vertex order
  logic       next_bank_q;                   // triangle bank after the last one loaded
  logic [1:0] occupied_q;                    // the bank holds a subtriangle that may still get rays
  logic [3:0] occupant_q [2];

  // BEAT ON THE BANK OUTPUT
  logic       beat_valid_q;
  logic       beat_bank_q;
  logic [3:0] beat_index_q;
  logic       beat_vertex_bank_q;

  logic       issue;
  logic       free_to_schedule;
  logic       candidate;
  logic       ray_less;
  logic       bank_ready;
  logic       drop;
  logic       start;
  logic [2:0] pointer_slot;
  logic [255:0] word;

  // READ ISSUE
  assign issue = active_q && !freeze;
  assign vertex_read[0] = issue && !slot_q[0];
  assign vertex_read[1] = issue && slot_q[0];
  assign vertex_read_address = {slot_q[2:1], beat_q};

  // NEXT ENTRY
  // A new load may be scheduled in the cycle of the current load's last read, so loads of
  // resident subtriangles follow each other without a gap. A subtriangle is resident from beat 15's
  // handshake, but its last words can still wait in the vertex intake behind a read of the same bank,
  // so an entry becomes a candidate only once beat 15 is written.
  assign free_to_schedule = !freeze && (!active_q || beat_q == 4'd15);
  assign candidate = entry_alloc[pointer_q] && entry_stored[pointer_q] && !entry_loader_done[pointer_q];
  assign ray_less = entry_closed[pointer_q] && !entry_used[pointer_q];
  assign pointer_slot = entry_slot[pointer_q * 3 +: 3];

  // The bank's previous subtriangle is finished once it is closed and its last ray was launched.
  // That ray reaches tile 0 two cycles after this check, and a beat 0 read next cycle follows it
  // one cycle later.
  assign bank_ready = !occupied_q[next_bank_q] || entry_finished[occupant_q[next_bank_q]];
  assign drop = free_to_schedule && candidate && ray_less;
  assign start = free_to_schedule && candidate && !ray_less && bank_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      active_q <= 1'b0;
      beat_q <= 4'd0;
      pointer_q <= 4'd0;
      next_bank_q <= 1'b0;
    end else begin
      if (start) begin
        active_q <= 1'b1;
        beat_q <= 4'd0;
      end else if (issue) begin
        active_q <= beat_q != 4'd15;
        beat_q <= beat_q + 4'd1;
      end
      if (start || drop) begin
        pointer_q <= pointer_q + 4'd1;
      end
      if (start) begin
        next_bank_q <= !next_bank_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      entry_q <= pointer_q;
      slot_q <= pointer_slot;
      bank_q <= next_bank_q;
    end
  end

  // BANK OCCUPANCY
  // Cleared as soon as the occupant is finished, frozen or not, because a finished entry may
  // retire and be allocated again while the loader is frozen.
  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (reset) begin
        occupied_q[b] <= 1'b0;
      end else if (start && next_bank_q == 1'(b)) begin
        occupied_q[b] <= 1'b1;
      end else if (entry_finished[occupant_q[b]]) begin
        occupied_q[b] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (start && next_bank_q == 1'(b)) begin
        occupant_q[b] <= pointer_q;
      end
    end
  end

  // TABLE UPDATES
  // A ray may leave the launcher in the cycle of beat 15's read, because its path to tile 0 is
  // one register longer than the load beat's. The launcher sees the loaded flag one unfrozen cycle
  // late, so the entry counts as loaded after beat 13's read.
  assign load_start = start;
  assign load_start_entry = pointer_q;
  assign load_start_bank = next_bank_q;
  assign load_ready = issue && beat_q == 4'd13;
  assign load_ready_entry = entry_q;
  assign load_finish = issue && beat_q == 4'd15;
  assign load_finish_entry = entry_q;
  assign load_finish_slot = slot_q;
  assign load_drop = drop;
  assign load_drop_entry = pointer_q;
  assign load_drop_slot = pointer_slot;

  // BEAT OUT
  // These registers follow the bank output, so they stop with it while frozen.
  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid_q <= 1'b0;
    end else if (!freeze) begin
      beat_valid_q <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (!freeze) begin
      beat_bank_q <= bank_q;
      beat_index_q <= beat_q;
      beat_vertex_bank_q <= slot_q[0];
    end
  end

  assign word = beat_vertex_bank_q ? vertex_read_data_1 : vertex_read_data_0;

  assign load.valid = beat_valid_q;
  assign load.bank = beat_bank_q;
  assign load.index = beat_index_q;
  assign load.exit_edge = word[4];
  assign load.vertex_entry = beat_index_q != 4'd0 && word[38];
  assign load.shared_second = word[39];
  assign load.vertex_b = word[103:71];
  assign load.vertex = word[37:5];

  assign edge_write = !freeze && beat_valid_q && beat_index_q == 4'd0;
  assign edge_bank = beat_bank_q;
  assign edge_a = word[70:38];
  assign edge_b = word[103:71];
  assign edge_grid_x = word[151:120];
  assign edge_grid_y = word[183:152];
  assign edge_grid_z = word[215:184];
  assign edge_scale = word[223:216];

endmodule
