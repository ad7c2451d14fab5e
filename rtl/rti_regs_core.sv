// Core-domain registers, counters and error status, with the core side of the register handshake.
module rti_regs_core (
  input  logic        core_clk,
  input  logic        core_reset,
  input  logic        request,               // fabric domain
  input  logic [3:0]  request_index,         // fabric domain, held while request is high
  input  logic        request_write,         // fabric domain, held while request is high
  input  logic [31:0] request_data,          // fabric domain, held while request is high
  output logic        acknowledge,
  output logic [31:0] read_data,             // held while acknowledge is high
  output logic        ray_enable,
  output logic        vertex_enable,
  output logic [15:0] wait_limit,
  input  logic        ray_taken,
  input  logic        record_sent,
  input  logic        hit_sent,
  input  logic        error_sent,
  input  logic [2:0]  error_cause,
  input  logic        subtriangle_resident,
  input  logic        subtriangle_dropped,
  input  logic        framing_error
);

  // REGISTER INDICES (address bits 5 to 2)
  localparam logic [3:0] INDEX_CONTROL = 4'd1;
  localparam logic [3:0] INDEX_WAIT_LIMIT = 4'd2;
  localparam logic [3:0] INDEX_ERROR_STATUS = 4'd3;
  localparam logic [3:0] INDEX_RAY_COUNT = 4'd4;
  localparam int COUNTS = 6;                 // RAY, RECORD, HIT, ERROR, SUBTRIANGLE, DROP in address order

  logic request_seen;
  logic acknowledge_q;
  logic [31:0] read_data_q;
  logic access;
  logic write;
  logic [1:0] control_q;
  logic [15:0] wait_limit_q;
  logic [5:0] status_q;
  logic [5:0] status_set;
  logic [5:0] status_clear;
  logic [COUNTS-1:0][31:0] count_q;
  logic [COUNTS-1:0][31:0] count_step;
  logic [COUNTS-1:0] count_write;
  logic [31:0] request_data_step;
  logic [COUNTS-1:0] count_event_q;
  logic error_sent_q;
  logic [2:0] error_cause_q;
  logic framing_error_q;
  logic [31:0] read_value;

  // HANDSHAKE
  rti_sync u_request_sync (
    .clk  (core_clk),
    .reset(1'b0),
    .d    (request),
    .q    (request_seen)
  );

  // The access waits for the end of a core reset, so that read data already handed to the fabric
  // side is never replaced while a short acknowledge pulse may still be seen there.
  assign access = request_seen & ~acknowledge_q & ~core_reset;
  assign write = access & request_write;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      acknowledge_q <= 1'b0;
    end else begin
      acknowledge_q <= request_seen;
    end
  end

  // Read data is loaded only by an access and is not reset, so that it stays still while the
  // fabric side may sample it.
  always_ff @(posedge core_clk) begin
    if (access) begin
      read_data_q <= read_value;
    end
  end

  assign acknowledge = acknowledge_q;
  assign read_data = read_data_q;

  // READ MUX
  always_comb begin
    read_value = '0;
    case (request_index)
      INDEX_CONTROL: read_value[1:0] = control_q;
      INDEX_WAIT_LIMIT: read_value[15:0] = wait_limit_q;
      INDEX_ERROR_STATUS: read_value[5:0] = status_q;
      default: read_value = '0;
    endcase
    for (int k = 0; k < COUNTS; k++) begin
      if (request_index == INDEX_RAY_COUNT + 4'(k)) begin
        read_value = count_q[k];
      end
    end
  end

  // EVENT REGISTERS
  // Every event pulse leaves its own unit from a register and is registered again here, next to the
  // counters. Every event therefore counts two cycles after it happened, so the collision rules hold.
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      count_event_q <= '0;
      error_sent_q <= 1'b0;
      error_cause_q <= '0;
      framing_error_q <= 1'b0;
    end else begin
      count_event_q <= {subtriangle_dropped, subtriangle_resident, error_sent, hit_sent, record_sent, ray_taken};
      error_sent_q <= error_sent;
      error_cause_q <= error_cause;
      framing_error_q <= framing_error;
    end
  end

  // CONTROL AND WAIT LIMIT
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      control_q <= 2'b11;
      wait_limit_q <= 16'h0400;
    end else begin
      if (write && request_index == INDEX_CONTROL) begin
        control_q <= request_data[1:0];
      end
      if (write && request_index == INDEX_WAIT_LIMIT) begin
        wait_limit_q <= request_data[15:0];
      end
    end
  end

  assign ray_enable = control_q[0];
  assign vertex_enable = control_q[1];
  assign wait_limit = wait_limit_q;

  // ERROR STATUS
  // A bit set in the cycle of a write that clears it stays set.
  always_comb begin
    status_set = '0;
    for (int b = 0; b < 5; b++) begin
      status_set[b] = error_sent_q & (error_cause_q == 3'(b + 1));
    end
    status_set[5] = framing_error_q;
  end

  assign status_clear = (write && request_index == INDEX_ERROR_STATUS) ? request_data[5:0] : 6'b0;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      status_q <= '0;
    end else begin
      status_q <= (status_q & ~status_clear) | status_set;
    end
  end

  // COUNTERS
  // Each count and the write data have their own incrementer, so the carry chains start at flops
  // and the late write decode only drives the final select. A write in the cycle of an event
  // leaves the written value plus one.
  assign request_data_step = request_data + 32'd1;

  always_comb begin
    for (int k = 0; k < COUNTS; k++) begin
      count_write[k] = write && request_index == INDEX_RAY_COUNT + 4'(k);
      count_step[k] = count_q[k] + 32'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      count_q <= '0;
    end else begin
      for (int k = 0; k < COUNTS; k++) begin
        case ({count_write[k], count_event_q[k]})
          2'b11: count_q[k] <= request_data_step;
          2'b10: count_q[k] <= request_data;
          2'b01: count_q[k] <= count_step[k];
          default: count_q[k] <= count_q[k];
        endcase
      end
    end
  end

endmodule
