// Two-flop synchroniser for a level from another clock domain.
module rti_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             reset,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] first_q;
  logic [WIDTH-1:0] second_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      first_q <= '0;
      second_q <= '0;
    end else begin
      first_q <= d;
      second_q <= first_q;
    end
  end

  assign q = second_q;

endmodule
