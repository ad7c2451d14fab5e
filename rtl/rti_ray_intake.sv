// Ray intake: binding to subtriangles, the wait limit, admission and the conversion.
module rti_ray_intake (
  input  logic         clk,
  input  logic         reset,
  input  logic         ray_enable,
  input  logic [15:0]  wait_limit,

  // port
  input  logic         ray_valid,
  output logic         ray_ready,
  input  logic [255:0] ray_data,

  // subtriangle table
  output logic [15:0]  query_tag,
  output logic         query_advance,         // the head leaves or the queue is empty
  output logic [15:0]  query_candidate_tag,   // tag of the ray that becomes the head then
  output logic         query_waiting,
  output logic         bind_valid,
  output logic         close_all,
  input  logic         bind_found,
  input  logic [3:0]   bind_entry,
  input  logic [9:0]   bind_header,
  input  logic [7:0]   bind_scale,
  output logic [9:0]   grid_header,
  input  logic [31:0]  grid_x,
  input  logic [31:0]  grid_y,
  input  logic [31:0]  grid_z,
  input  logic         receiving_match,
  input  logic [15:0]  newest_tag,
  input  logic         any_received,

  // ray bank
  input  logic [6:0]   fill_count,
  output logic         write_valid,
  output logic [$bits(rti_pkg::ray_word_t)-1:0] write_word,

  // events
  output logic         ray_taken
);

  // PORT STAGE
  logic         stage_valid_q;
  logic [255:0] stage_data_q;
  logic [2:0]   occupancy_reserved;          // stage, queue and a ray that may be taken now

  // RAY QUEUE
  logic [255:0] record_q [2];
  logic         write_pointer_q;
  logic         read_pointer_q;
  logic [1:0]   count_q;
  logic [1:0]   count_next;
  logic         ready_q;
  logic         push;
  logic         pop;
  logic         next_read_pointer;
  logic [15:0]  head_tag_q;
  logic         advance;
  logic [15:0]  candidate_tag;
  logic         head_valid;
  logic         taken_q;

  // BINDING STATE
  logic         waiting_q;
  logic         settled_q;                   // the head was here in the previous cycle
  logic [15:0]  wait_count_q;
  logic [3:0]   in_flight_q;                 // admitted and not yet written to the ray bank
  logic         admit_q;
  logic [6:0]   occupancy;
  logic         considered;
  logic [15:0]  newest_distance;
  logic         newer_q;                     // the ray's tag is newer than every received one
  logic         stale_q;                     // a subtriangle newer than the ray's tag was received
  logic         receiving_q;
  logic         decide;
  logic         wait_now;
  logic         start_wait;
  logic         error_missing;
  logic         error_limit;

  // CONVERSION INPUTS
  logic         in_valid_q;
  logic [255:0] in_record_q;
  logic [3:0]   in_entry_q;
  logic         in_error_q;
  logic [2:0]   in_cause_q;
  logic [9:0]   in_header_q;
  logic [7:0]   in_scale_q;

  // PORT STAGE
  // ray_valid and ray_data reach these registers only, because the input budget leaves too little
  // of the cycle for the tag compare or the queue control. The stage is free or moves on whenever
  // ray_ready is high, so its data register captures the port without the handshake term.
  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid_q <= 1'b0;
      taken_q <= 1'b0;
    end else begin
      stage_valid_q <= (ray_valid && ready_q) || (stage_valid_q && !push);
      taken_q <= ray_valid && ready_q;
    end
  end

  always_ff @(posedge clk) begin
    if (ready_q) begin
      stage_data_q <= ray_data;
    end
  end

  // QUEUE
  // The stage moves on whenever the queue has a free entry, which is then the one at the write
  // pointer, so that entry captures the stage without the valid term.
  assign push = stage_valid_q && !count_q[1];
  assign head_valid = count_q != 2'd0;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (!count_q[1] && write_pointer_q == 1'(i)) begin
        record_q[i] <= stage_data_q;
      end
    end
  end

  // The head's tag has its own register so that the table's comparators start from a flop. The
  // ray that becomes the head is the other entry when both are full, else the one in the stage.
  assign next_read_pointer = read_pointer_q ^ pop;
  assign advance = pop || !head_valid;
  assign candidate_tag = count_q[1] ? record_q[!read_pointer_q][255:240] : stage_data_q[255:240];

  // BINDING
  // A ray is considered only in a cycle in which it can enter the conversion. It binds to a
  // resident subtriangle in its first cycle. The other rules use the tag order against the newest
  // subtriangle, which is registered, so they decide from the second cycle at the head, on the
  // table as it was in the first; the table leaves later arrivals out of a closing.
  assign considered = head_valid && admit_q;
  assign newest_distance = head_tag_q - newest_tag;

  always_ff @(posedge clk) begin
    newer_q <= !any_received || (newest_distance != 16'd0 && !newest_distance[15]);
    stale_q <= any_received && newest_distance[15] && newest_distance[14:0] != 15'd0;
    receiving_q <= receiving_match;
  end

  assign bind_valid = considered && bind_found;
  assign decide = considered && settled_q && !bind_found;
  assign start_wait = decide && !waiting_q && (receiving_q || newer_q);
  assign close_all = decide && !waiting_q && !receiving_q && newer_q;
  assign error_missing = decide && (waiting_q ? stale_q : !(receiving_q || newer_q));
  assign error_limit = decide && waiting_q && !stale_q && wait_count_q <= 16'd1;
  assign pop = bind_valid || error_missing || error_limit;

  // A subtriangle that arrives while the head may still have to wait is closed if it is older
  // than the head's tag.
  assign wait_now = head_valid && !bind_found && (waiting_q || !settled_q || start_wait);

  assign query_tag = head_tag_q;
  assign query_advance = advance;
  assign query_candidate_tag = candidate_tag;
  assign query_waiting = wait_now;

  // A limit of 0 or 1 lets the ray leave in the cycle after it started to wait.
  always_ff @(posedge clk) begin
    if (reset) begin
      waiting_q <= 1'b0;
      settled_q <= 1'b0;
    end else begin
      waiting_q <= (waiting_q || start_wait) && !pop;
      settled_q <= head_valid && !pop;
    end
  end

  always_ff @(posedge clk) begin
    if (start_wait) begin
      wait_count_q <= wait_limit;
    end else if (wait_count_q != 16'd0) begin
      wait_count_q <= wait_count_q - 16'd1;
    end
  end

  // ADMISSION
  // Registered one cycle ahead: the filling bank's words plus the rays in the conversion can grow
  // by at most the ray admitted in this cycle, and a swap only lowers them.
  assign occupancy = 7'(in_flight_q) + fill_count;

  always_ff @(posedge clk) begin
    if (reset) begin
      admit_q <= 1'b0;
    end else begin
      admit_q <= pop ? occupancy < 7'd63 : occupancy < 7'd64;
    end
  end

  // QUEUE CONTROL
  // ray_ready does not see ray_valid, so a ray is counted as taken whenever ready is high. Ready
  // stays high only if a ray taken in the next cycle finds room in the stage and queue even when
  // the head does not leave then.
  assign count_next = count_q + 2'(push) - 2'(pop);
  assign occupancy_reserved = 3'(count_q) + 3'(stage_valid_q) + 3'(ready_q);

  always_ff @(posedge clk) begin
    if (reset) begin
      count_q <= 2'd0;
      write_pointer_q <= 1'b0;
      read_pointer_q <= 1'b0;
      ready_q <= 1'b0;
      in_flight_q <= 4'd0;
    end else begin
      count_q <= count_next;
      write_pointer_q <= write_pointer_q ^ push;
      read_pointer_q <= next_read_pointer;
      ready_q <= ray_enable && (pop ? occupancy_reserved <= 3'd3 : occupancy_reserved <= 3'd2);
      in_flight_q <= in_flight_q + 4'(pop) - 4'(write_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      head_tag_q <= candidate_tag;
    end
  end

  // CONVERSION
  always_ff @(posedge clk) begin
    if (reset) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= pop;
    end
  end

  always_ff @(posedge clk) begin
    in_record_q <= record_q[read_pointer_q];
    in_entry_q <= bind_entry;
    in_error_q <= !bind_found;
    in_cause_q <= error_limit ? rti_pkg::CAUSE_WAIT_LIMIT : rti_pkg::CAUSE_NO_SUBTRIANGLE;
    in_header_q <= bind_header;
    in_scale_q <= bind_scale;
  end

  // The grid origin is read from the table during the conversion's first cycle, by the header
  // source registered with the ray.
  rti_ray_convert u_convert (
    .clk(clk),
    .reset(reset),
    .in_valid(in_valid_q),
    .in_record(in_record_q),
    .in_entry(in_entry_q),
    .in_error(in_error_q),
    .in_cause(in_cause_q),
    .in_grid_x(grid_x),
    .in_grid_y(grid_y),
    .in_grid_z(grid_z),
    .in_scale(in_scale_q),
    .out_valid(write_valid),
    .out_word(write_word)
  );

  assign grid_header = in_header_q;
  assign ray_ready = ready_q;
  assign ray_taken = taken_q;

endmodule
