// Carry-save sum of signed Booth products, an optional signed addend and a constant, modulo 2^WIDTH.
module rti_booth_sum #(
  parameter int PRODUCTS = 1,
  parameter int X_BITS = 8,                   // multiplicand, signed
  parameter int Y_BITS = 8,                   // multiplier, signed
  parameter int WIDTH = 16,
  parameter bit ADDEND = 1'b0,                // 0: the addend port is not used
  parameter int ADDEND_BITS = 1,              // signed
  parameter int ADDEND_SHIFT = 0,
  parameter logic [WIDTH-1:0] CONSTANT = '0
) (
  input  logic [PRODUCTS*X_BITS-1:0] x,
  input  logic [PRODUCTS*Y_BITS-1:0] y,
  input  logic [PRODUCTS-1:0] negate,
  input  logic [ADDEND_BITS-1:0] addend,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  localparam int DIGITS = (Y_BITS + 1) / 2;
  localparam int ROW_BITS = X_BITS + 1;
  localparam int PRODUCT_ROWS = DIGITS + 1;
  localparam int ADDEND_ROW = PRODUCTS * PRODUCT_ROWS;
  localparam int CONSTANT_ROW = ADDEND_ROW + 1;
  localparam int ROWS = CONSTANT_ROW + 1;

  // CONSTANT ROW
  // The inverted sign bit of every partial product row and of the addend needs -2^(sign position).
  function automatic logic [WIDTH-1:0] correction();
    logic [WIDTH-1:0] total;
    total = CONSTANT;
    for (int p = 0; p < PRODUCTS; p++) begin
      for (int i = 0; i < DIGITS; i++) begin
        if (X_BITS + 2*i < WIDTH) begin
          total = total - (WIDTH'(1) << (X_BITS + 2*i));
        end
      end
    end
    if (ADDEND && ADDEND_BITS - 1 + ADDEND_SHIFT < WIDTH) begin
      total = total - (WIDTH'(1) << (ADDEND_BITS - 1 + ADDEND_SHIFT));
    end
    return total;
  endfunction

  localparam logic [WIDTH-1:0] CORRECTION = correction();

  // MATRIX SHAPE
  function automatic logic [ROWS*WIDTH-1:0] shape();
    logic [ROWS*WIDTH-1:0] present;
    present = '0;
    for (int p = 0; p < PRODUCTS; p++) begin
      for (int i = 0; i < DIGITS; i++) begin
        for (int k = 0; k < ROW_BITS; k++) begin
          if (2*i + k < WIDTH) begin
            present[(p*PRODUCT_ROWS + i)*WIDTH + 2*i + k] = 1'b1;
          end
        end
        if (2*i < WIDTH) begin
          present[(p*PRODUCT_ROWS + DIGITS)*WIDTH + 2*i] = 1'b1;
        end
      end
    end
    if (ADDEND) begin
      for (int k = 0; k < ADDEND_BITS; k++) begin
        if (ADDEND_SHIFT + k < WIDTH) begin
          present[ADDEND_ROW*WIDTH + ADDEND_SHIFT + k] = 1'b1;
        end
      end
    end
    present[CONSTANT_ROW*WIDTH +: WIDTH] = CORRECTION;
    return present;
  endfunction

  logic [ROWS*WIDTH-1:0] matrix;

  // PARTIAL PRODUCTS
  for (genvar p = 0; p < PRODUCTS; p++) begin : product
    logic [DIGITS*ROW_BITS-1:0] partial;
    logic [DIGITS-1:0] negative;

    rti_booth_partial_products #(
      .X_BITS(X_BITS),
      .Y_BITS(Y_BITS)
    ) u_partial (
      .x(x[p*X_BITS +: X_BITS]),
      .y(y[p*Y_BITS +: Y_BITS]),
      .negate(negate[p]),
      .rows(partial),
      .negative(negative)
    );

    for (genvar i = 0; i < DIGITS; i++) begin : row
      for (genvar c = 0; c < WIDTH; c++) begin : column
        if (c >= 2*i && c < 2*i + ROW_BITS) begin : used
          assign matrix[(p*PRODUCT_ROWS + i)*WIDTH + c] = partial[i*ROW_BITS + c - 2*i];
        end else begin : unused
          assign matrix[(p*PRODUCT_ROWS + i)*WIDTH + c] = 1'b0;
        end
      end
    end

    for (genvar c = 0; c < WIDTH; c++) begin : negative_column
      if (c % 2 == 0 && c < 2*DIGITS) begin : used
        assign matrix[(p*PRODUCT_ROWS + DIGITS)*WIDTH + c] = negative[c / 2];
      end else begin : unused
        assign matrix[(p*PRODUCT_ROWS + DIGITS)*WIDTH + c] = 1'b0;
      end
    end
  end

  // ADDEND AND CONSTANT
  for (genvar c = 0; c < WIDTH; c++) begin : addend_column
    if (ADDEND && c == ADDEND_SHIFT + ADDEND_BITS - 1) begin : sign
      assign matrix[ADDEND_ROW*WIDTH + c] = ~addend[ADDEND_BITS-1];
    end else if (ADDEND && c >= ADDEND_SHIFT && c < ADDEND_SHIFT + ADDEND_BITS - 1) begin : used
      assign matrix[ADDEND_ROW*WIDTH + c] = addend[c - ADDEND_SHIFT];
    end else begin : unused
      assign matrix[ADDEND_ROW*WIDTH + c] = 1'b0;
    end
  end

  assign matrix[CONSTANT_ROW*WIDTH +: WIDTH] = CORRECTION;

  // REDUCTION
  rti_compressor_tree #(
    .ROWS(ROWS),
    .WIDTH(WIDTH),
    .PRESENT(shape())
  ) u_tree (
    .rows(matrix),
    .sum(sum),
    .carry(carry)
  );

endmodule
