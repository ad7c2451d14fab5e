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
  output logic         query_waiting,
  output logic         bind_valid,
  output logic         close_all,
  input  logic         bind_found,
  input  logic [3:0]   bind_entry,
  input  logic [31:0]  bind_grid_x,
  input  logic [31:0]  bind_grid_y,
  input  logic [31:0]  bind_grid_z,
  input  logic [7:0]   bind_scale,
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
  logic [15:0]  head_tag_next;
  logic         head_valid;
  logic         taken_q;

  // BINDING STATE
  logic         waiting_q;
  logic [15:0]  wait_count_q;
  logic [3:0]   in_flight_q;                 // admitted and not yet written to the ray bank
  logic         admit;
  logic         considered;
  logic [15:0]  newest_distance;
  logic         newer;                       // the ray's tag is newer than every received one
  logic         stale;                       // a subtriangle newer than the ray's tag was received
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
  logic [31:0]  in_grid_x_q;
  logic [31:0]  in_grid_y_q;
  logic [31:0]  in_grid_z_q;
  logic [7:0]   in_scale_q;

  // QUEUE
  // The entry at the write pointer is free whenever ray_ready is high, so it captures the port
  // without the handshake term.
  assign push = ray_valid && ready_q;
  assign head_valid = count_q != 2'd0;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (ready_q && write_pointer_q == 1'(i)) begin
        record_q[i] <= ray_data;
      end
    end
  end

  // The head's tag has its own register so that the table's comparators start from a flop.
  assign next_read_pointer = read_pointer_q ^ pop;
  assign head_tag_next = (push && write_pointer_q == next_read_pointer) ? ray_data[255:240] :
                         record_q[next_read_pointer][255:240];

  // BINDING
  // A ray is considered only in a cycle in which it can enter the conversion.
  assign admit = 7'(in_flight_q) + fill_count < 7'd64;
  assign considered = head_valid && admit;
  assign newest_distance = head_tag_q - newest_tag;
  assign newer = !any_received || (newest_distance != 16'd0 && !newest_distance[15]);
  assign stale = any_received && newest_distance[15] && newest_distance[14:0] != 15'd0;

  assign bind_valid = considered && bind_found;
  assign start_wait = considered && !waiting_q && !bind_found && (receiving_match || newer);
  assign close_all = considered && !waiting_q && !bind_found && !receiving_match && newer;
  assign error_missing = considered && !bind_found && (waiting_q ? stale : !(receiving_match || newer));
  assign error_limit = considered && waiting_q && !bind_found && !stale && wait_count_q <= 16'd1;
  assign wait_now = head_valid && (waiting_q || start_wait);
  assign pop = bind_valid || error_missing || error_limit;

  assign query_tag = head_tag_q;
  assign query_waiting = wait_now;

  // A limit of 0 or 1 lets the ray leave in the cycle after it started to wait.
  always_ff @(posedge clk) begin
    if (reset) begin
      waiting_q <= 1'b0;
    end else begin
      waiting_q <= wait_now && !pop;
    end
  end

  always_ff @(posedge clk) begin
    if (start_wait) begin
      wait_count_q <= wait_limit;
    end else if (wait_count_q != 16'd0) begin
      wait_count_q <= wait_count_q - 16'd1;
    end
  end

  // QUEUE CONTROL
  assign count_next = count_q + 2'(push) - 2'(pop);

  always_ff @(posedge clk) begin
    if (reset) begin
      count_q <= 2'd0;
      write_pointer_q <= 1'b0;
      read_pointer_q <= 1'b0;
      ready_q <= 1'b0;
      taken_q <= 1'b0;
      in_flight_q <= 4'd0;
    end else begin
      count_q <= count_next;
      write_pointer_q <= write_pointer_q ^ push;
      read_pointer_q <= next_read_pointer;
      ready_q <= ray_enable && count_next <= 2'd1;
      taken_q <= push;
      in_flight_q <= in_flight_q + 4'(pop) - 4'(write_valid);
    end
  end

  always_ff @(posedge clk) begin
    head_tag_q <= head_tag_next;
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
    in_grid_x_q <= bind_grid_x;
    in_grid_y_q <= bind_grid_y;
    in_grid_z_q <= bind_grid_z;
    in_scale_q <= bind_scale;
  end

  rti_ray_convert u_convert (
    .clk(clk),
    .reset(reset),
    .in_valid(in_valid_q),
    .in_record(in_record_q),
    .in_entry(in_entry_q),
    .in_error(in_error_q),
    .in_cause(in_cause_q),
    .in_grid_x(in_grid_x_q),
    .in_grid_y(in_grid_y_q),
    .in_grid_z(in_grid_z_q),
    .in_scale(in_scale_q),
    .out_valid(write_valid),
    .out_word(write_word)
  );

  assign ray_ready = ready_q;
  assign ray_taken = taken_q;

endmodule
