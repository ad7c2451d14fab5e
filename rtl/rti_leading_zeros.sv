// Leading zero count of a vector by a binary tree of priority nodes.
module rti_leading_zeros #(
  parameter int WIDTH = 8
) (
  input  logic [WIDTH-1:0] value,
  output logic [$clog2(WIDTH+1)-1:0] count   // WIDTH when value is zero
);

  localparam int LEVELS = $clog2(WIDTH) > 0 ? $clog2(WIDTH) : 1;
  localparam int PADDED = 1 << LEVELS;

  // Level l holds PADDED >> l nodes, each a zero flag and an l-bit count of its leading zeros. The padding below
  // the value is all ones, so it never counts.
  logic [PADDED-1:0] padded;

  assign padded = {value, {(PADDED - WIDTH){1'b1}}};

  for (genvar l = 0; l <= LEVELS; l++) begin : level
    logic [(PADDED >> l)-1:0] zero;
    logic [(PADDED >> l)*(l > 0 ? l : 1)-1:0] zeros;

    if (l == 0) begin : leaf
      assign zero = ~padded;
      assign zeros = '0;
    end else begin : node
      for (genvar n = 0; n < (PADDED >> l); n++) begin : pair
        logic high_zero;
        logic low_zero;
        assign high_zero = level[l-1].zero[2*n + 1];
        assign low_zero = level[l-1].zero[2*n];
        assign zero[n] = high_zero & low_zero;
        if (l == 1) begin : first
          assign zeros[n] = high_zero;
        end else begin : later
          assign zeros[n*l +: l] = high_zero ? {1'b1, level[l-1].zeros[(2*n)*(l-1) +: l-1]}
                                             : {1'b0, level[l-1].zeros[(2*n+1)*(l-1) +: l-1]};
        end
      end
    end
  end

  // ALL ZERO
  // Only a value without padding reaches the root as zero, and its width is then PADDED.
  assign count = level[LEVELS].zero[0] ? $clog2(WIDTH+1)'(WIDTH) : $clog2(WIDTH+1)'(level[LEVELS].zeros[LEVELS-1:0]);

endmodule
