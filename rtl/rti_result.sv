// Result stage: last compare, distance and barycentric division, hit record assembly and the output queue.
module rti_result (
  input  logic clk,
  input  logic reset,
  input  logic freeze,
  input  logic [rti_pkg::LEAD_BITS-1:0] lead_in,
  input  logic [rti_pkg::TRAIL_BITS-1:0] trail_in,
  output logic hit_valid,
  input  logic hit_ready,
  output logic [127:0] hit_data,
  output logic hold_request,
  output logic record_sent,
  output logic hit_sent,
  output logic error_sent,
  output logic [2:0] error_cause
);

  import rti_pkg::*;

  // Cycles count from tile 15's trailing output flops (cycle 0). The trailing group is in the input flops in
  // cycle 1, the final best in cycle 4, both quotients in cycle 17, the record register in cycle 18 and the
  // output register in cycle 19.
  localparam int TRAIL_OFFSET = 4;                        // leading group ahead of the trailing group
  localparam int COMPARE_STAGES = 3;                      // trailing input flops to the best register
  localparam int RAY_STAGES = TRAIL_OFFSET + 1 + COMPARE_STAGES;
  localparam int DISTANCE_BITS = 25;                      // quotient of mT * 2^24 / mD
  localparam int DISTANCE_STAGES = (DISTANCE_BITS + 1) / 2;
  localparam int BARY_STAGES = 8;                         // 16-bit quotient
  localparam int BARY_DELAY = DISTANCE_STAGES - BARY_STAGES;
  localparam int RECORD_BITS = 84;                        // record bits below the reserved field

  logic advance;

  assign advance = ~freeze;

  // ===========================================================================
  // INPUT FLOPS
  // ===========================================================================

  typedef struct packed {
    logic test;
    logic [1:0] axis;
    logic flip;
    logic [15:0] id;
    logic [ZMAX_BITS-1:0] zmax;
    logic [CAUSE_BITS-1:0] cause;
  } ray_info_t;

  lead_t lead;
  trail_t trail;
  logic [RAY_STAGES-1:0] ray_valid;
  ray_info_t ray_info [RAY_STAGES];
  candidate_t candidate;
  best_t best;

  assign lead = lead_in;
  assign trail = trail_in;

  // Leading group, delayed until it meets the final best
  always_ff @(posedge clk) begin
    if (reset) begin
      ray_valid <= '0;
    end else if (advance) begin
      ray_valid <= {ray_valid[RAY_STAGES-2:0], lead.ray.valid};
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      ray_info[0] <= '{
        test: lead.ray.test,
        axis: lead.ray.axis,
        flip: lead.ray.flip,
        id: lead.ray.id,
        zmax: lead.ray.zmax,
        cause: lead.ray.cause
      };
      for (int k = 1; k < RAY_STAGES; k++) begin
        ray_info[k] <= ray_info[k-1];
      end
    end
  end

  // Trailing group
  always_ff @(posedge clk) begin
    if (advance) begin
      candidate <= trail.candidate;
      best <= trail.best;
    end
  end

  // ===========================================================================
  // LAST COMPARE: CYCLES 1 TO 3
  // ===========================================================================

  best_t best_next;
  best_t final_best;

  rti_best_compare u_best_compare (
    .clk(clk),
    .enable(advance),
    .candidate(candidate),
    .best(best),
    .best_next(best_next)
  );

  always_ff @(posedge clk) begin
    if (advance) begin
      final_best <= best_next;
    end
  end

  // ===========================================================================
  // DIVIDERS: CYCLES 4 TO 16
  // ===========================================================================

  // Distance scale e = eT - eD + 4: the quotient floor(mT * 2^24 / mD) is shifted right by 24 - e, and e > 24
  // always saturates because mT / mD exceeds one half.
  logic signed [8:0] distance_scale;
  logic signed [8:0] distance_shift_full;
  logic [4:0] distance_shift;
  logic distance_saturate;

  assign distance_scale = 9'(final_best.num_exp) - 9'(final_best.det_exp) + 9'sd4;
  assign distance_shift_full = 9'sd24 - distance_scale;
  assign distance_saturate = distance_scale > 9'sd24;

  always_comb begin
    if (distance_shift_full < 9'sd0) begin
      distance_shift = 5'd0;
    end else if (distance_shift_full > 9'sd26) begin
      distance_shift = 5'd26;
    end else begin
      distance_shift = distance_shift_full[4:0];
    end
  end

  typedef struct packed {
    ray_info_t ray;
    logic found;
    logic [3:0] index;
    logic [4:0] shift;
    logic saturate;
  } distance_payload_t;

  distance_payload_t distance_payload_in;
  distance_payload_t distance_payload;
  logic distance_valid;
  logic [DISTANCE_BITS-1:0] distance_quotient;

  assign distance_payload_in = '{
    ray: ray_info[RAY_STAGES-1],
    found: final_best.valid,
    index: final_best.index,
    shift: distance_shift,
    saturate: distance_saturate
  };

  rti_divider #(
    .DIVISOR_BITS(MANT_BITS),
    .QUOTIENT_BITS(DISTANCE_BITS),
    .LANES(1),
    .PAYLOAD_BITS($bits(distance_payload_t))
  ) u_distance_divider (
    .clk(clk),
    .reset(reset),
    .enable(advance),
    .valid_in(ray_valid[RAY_STAGES-1]),
    .dividend({1'b0, final_best.num_mant, 24'd0}),
    .divisor(final_best.det_mant),
    .payload_in(distance_payload_in),
    .valid_out(distance_valid),
    .quotient(distance_quotient),
    .remainder(),
    .overflow(),
    .payload_out(distance_payload)
  );

  // Barycentrics against d18 = floor(mD / 2^14); a numerator at or above d18 saturates
  logic [1:0][BARY_NUM_BITS+15:0] bary_dividend;
  logic [1:0][15:0] bary_quotient;
  logic [1:0] bary_overflow;

  assign bary_dividend = {{final_best.bary_2, 16'd0}, {final_best.bary_1, 16'd0}};

  rti_divider #(
    .DIVISOR_BITS(BARY_NUM_BITS),
    .QUOTIENT_BITS(16),
    .LANES(2),
    .PAYLOAD_BITS(1)
  ) u_bary_divider (
    .clk(clk),
    .reset(reset),
    .enable(advance),
    .valid_in(1'b0),
    .dividend(bary_dividend),
    .divisor(final_best.det_mant[MANT_BITS-1 -: BARY_NUM_BITS]),
    .payload_in(1'b0),
    .valid_out(),
    .quotient(bary_quotient),
    .remainder(),
    .overflow(bary_overflow),
    .payload_out()
  );

  logic [1:0][15:0] bary_pipe [BARY_DELAY];

  always_ff @(posedge clk) begin
    if (advance) begin
      for (int l = 0; l < 2; l++) begin
        bary_pipe[0][l] <= bary_overflow[l] ? 16'hffff : bary_quotient[l];
      end
      for (int k = 1; k < BARY_DELAY; k++) begin
        bary_pipe[k] <= bary_pipe[k-1];
      end
    end
  end

  // ===========================================================================
  // RECORD: CYCLE 17
  // ===========================================================================

  logic [DISTANCE_BITS-1:0] distance_shifted;
  logic [ZMAX_BITS-1:0] distance;
  logic [1:0][15:0] bary;
  logic hit;
  logic [RECORD_BITS-1:0] record;

  assign distance_shifted = distance_quotient >> distance_payload.shift;
  assign distance = (distance_payload.saturate || distance_shifted[ZMAX_BITS]) ? '1 : distance_shifted[ZMAX_BITS-1:0];
  assign bary = bary_pipe[BARY_DELAY-1];
  assign hit = distance_payload.ray.test && distance_payload.found && distance <= distance_payload.ray.zmax;

  // Only a hit fills the fields from triangle to flip, and only an error ray has a cause
  always_comb begin
    record = '0;
    record[15:0] = distance_payload.ray.id;
    record[16] = hit;
    record[17] = ~distance_payload.ray.test;
    if (!distance_payload.ray.test) begin
      record[20:18] = distance_payload.ray.cause;
    end
    if (hit) begin
      record[24:21] = distance_payload.index;
      record[40:25] = bary[0];
      record[56:41] = bary[1];
      record[80:57] = distance;
      record[82:81] = distance_payload.ray.axis;
      record[83] = distance_payload.ray.flip;
    end
  end

  logic record_valid;
  logic [RECORD_BITS-1:0] record_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      record_valid <= 1'b0;
    end else if (advance) begin
      record_valid <= distance_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      record_q <= record;
    end
  end

  // ===========================================================================
  // OUTPUT QUEUE
  // ===========================================================================

  // The queue never overflows. hold_request in cycle c+1 reflects the occupancy after cycle c, and freeze
  // follows it two cycles later, so a push in cycle c+3 needs an occupancy of at most 11 after cycle c. At
  // most three pushes fall in cycles c+1 to c+3, so the occupancy never passes 14 of the 16 entries, however
  // long hit_ready stays low.
  logic [RECORD_BITS-1:0] queue_data;

  rti_output_queue #(
    .WIDTH(RECORD_BITS),
    .DEPTH(16),
    .HOLD_FREE(4)
  ) u_output_queue (
    .clk(clk),
    .reset(reset),
    .push(record_valid & advance),
    .push_data(record_q),
    .out_valid(hit_valid),
    .out_ready(hit_ready),
    .out_data(queue_data),
    .hold_request(hold_request)
  );

  assign hit_data = {{(128 - RECORD_BITS){1'b0}}, queue_data};

  // EVENTS
  // Registered here, so that hit_ready, which arrives late in the cycle, reaches no register outside
  // the result stage.
  logic sent;
  logic record_sent_q;
  logic hit_sent_q;
  logic error_sent_q;
  logic [2:0] error_cause_q;

  assign sent = hit_valid & hit_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      record_sent_q <= 1'b0;
      hit_sent_q <= 1'b0;
      error_sent_q <= 1'b0;
    end else begin
      record_sent_q <= sent;
      hit_sent_q <= sent & queue_data[16];
      error_sent_q <= sent & queue_data[17];
    end
  end

  always_ff @(posedge clk) begin
    error_cause_q <= queue_data[20:18];
  end

  assign record_sent = record_sent_q;
  assign hit_sent = hit_sent_q;
  assign error_sent = error_sent_q;
  assign error_cause = error_cause_q;

endmodule
