// Reset synchroniser that asserts and releases on the clock.
module rti_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic reset
);

  // The raw port goes straight into the first stage, and the flops have no asynchronous reset, so
  // assertion also waits two edges and every flop can become a plain scan flop.
  logic first_q;
  logic second_q;

  always_ff @(posedge clk) begin
    first_q <= rst_n;
    second_q <= first_q;
  end

  assign reset = ~second_q;

endmodule
