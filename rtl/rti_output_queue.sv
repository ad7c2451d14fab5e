// Output queue of hit records with a registered port and a registered hold request.
module rti_output_queue #(
  parameter int WIDTH = 84,
  parameter int DEPTH = 16,                    // records held, the output register included
  parameter int HOLD_FREE = 4                  // hold_request when this many entries or fewer are free
) (
  input  logic clk,
  input  logic reset,
  input  logic push,
  input  logic [WIDTH-1:0] push_data,
  output logic out_valid,
  input  logic out_ready,
  output logic [WIDTH-1:0] out_data,
  output logic hold_request
);

  localparam int BUFFER_DEPTH = DEPTH - 1;
  localparam int POINTER_BITS = $clog2(BUFFER_DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam logic [COUNT_BITS-1:0] HOLD_LEVEL = COUNT_BITS'(DEPTH - HOLD_FREE);
  localparam logic [POINTER_BITS-1:0] LAST_POINTER = POINTER_BITS'(BUFFER_DEPTH - 1);

  // The output register is the head entry and the buffer holds the rest, so out_ready only steers the output
  // register, the pointers and the counts, and never the buffer words.
  logic [WIDTH-1:0] buffer [BUFFER_DEPTH];
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [COUNT_BITS-1:0] buffer_count;

  // CONTROL
  logic pop;
  logic buffer_empty;
  logic load_output;
  logic take_buffer;
  logic write_buffer;
  logic [COUNT_BITS-1:0] occupancy;
  logic [COUNT_BITS-1:0] occupancy_after_push;

  assign pop = out_valid & out_ready;
  assign buffer_empty = buffer_count == '0;
  assign load_output = ~out_valid | out_ready;
  assign take_buffer = load_output & ~buffer_empty;
  assign write_buffer = push & ~(load_output & buffer_empty);
  assign occupancy = buffer_count + COUNT_BITS'(out_valid);
  assign occupancy_after_push = occupancy + COUNT_BITS'(push);

  // BUFFER
  // A push writes the word under the write pointer even when it goes to the output register instead. That word
  // is free then, and the write enable stays clear of out_ready.
  always_ff @(posedge clk) begin
    for (int i = 0; i < BUFFER_DEPTH; i++) begin
      if (push && write_pointer == POINTER_BITS'(i)) begin
        buffer[i] <= push_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pointer <= '0;
      write_pointer <= '0;
      buffer_count <= '0;
    end else begin
      if (take_buffer) begin
        read_pointer <= (read_pointer == LAST_POINTER) ? '0 : read_pointer + 1'b1;
      end
      if (write_buffer) begin
        write_pointer <= (write_pointer == LAST_POINTER) ? '0 : write_pointer + 1'b1;
      end
      buffer_count <= buffer_count + COUNT_BITS'(write_buffer) - COUNT_BITS'(take_buffer);
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else if (load_output) begin
      out_valid <= ~buffer_empty | push;
    end
  end

  always_ff @(posedge clk) begin
    if (load_output) begin
      out_data <= buffer_empty ? push_data : buffer[read_pointer];
    end
  end

  // HOLD REQUEST
  // Both outcomes of out_ready are compared ahead, so the late port input only selects one.
  always_ff @(posedge clk) begin
    if (reset) begin
      hold_request <= 1'b0;
    end else if (pop) begin
      hold_request <= occupancy_after_push > HOLD_LEVEL;
    end else begin
      hold_request <= occupancy_after_push >= HOLD_LEVEL;
    end
  end

endmodule
