// Dadda reduction of a sparse bit matrix to two rows with full and half adders.
module rti_compressor_tree #(
  parameter int ROWS = 3,
  parameter int WIDTH = 8,
  parameter logic [ROWS*WIDTH-1:0] PRESENT = '1  // bit r*WIDTH+c set: row r has a bit in column c
) (
  input  logic [ROWS*WIDTH-1:0] rows,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  // SCHEDULE
  localparam int FIELD = 8;

  function automatic int initial_height(int column);
    int count;
    count = 0;
    for (int r = 0; r < ROWS; r++) begin
      if (PRESENT[r * WIDTH + column]) begin
        count = count + 1;
      end
    end
    return count;
  endfunction

  function automatic int stage_count();
    int top;
    int limit;
    int count;
    top = 0;
    for (int c = 0; c < WIDTH; c++) begin
      if (initial_height(c) > top) begin
        top = initial_height(c);
      end
    end
    limit = 2;
    count = 0;
    while (limit < top) begin
      count = count + 1;
      limit = limit * 3 / 2;
    end
    return count;
  endfunction

  localparam int STAGES = stage_count();
  localparam int TABLE_BITS = (STAGES + 1) * WIDTH * FIELD;

  function automatic int stage_target(int stage);
    int limit;
    limit = 2;
    for (int k = stage; k < STAGES; k++) begin
      limit = limit * 3 / 2;
    end
    return limit;
  endfunction

  // Entry (s, c) of kind 0 is the height of column c after stage s, kind 1 and 2 are the full and half adders that
  // stage s places in column c.
  function automatic logic [TABLE_BITS-1:0] plan(int kind);
    logic [TABLE_BITS-1:0] entries;
    logic [WIDTH*FIELD-1:0] height;
    int carry_in;
    int available;
    int excess;
    int full;
    int half;
    entries = '0;
    for (int c = 0; c < WIDTH; c++) begin
      height[c*FIELD +: FIELD] = FIELD'(initial_height(c));
      if (kind == 0) begin
        entries[c*FIELD +: FIELD] = FIELD'(initial_height(c));
      end
    end
    for (int s = 1; s <= STAGES; s++) begin
      carry_in = 0;
      for (int c = 0; c < WIDTH; c++) begin
        available = int'(height[c*FIELD +: FIELD]) + carry_in;
        excess = (available > stage_target(s)) ? available - stage_target(s) : 0;
        full = excess / 2;
        half = excess % 2;
        height[c*FIELD +: FIELD] = FIELD'(available - excess);
        if (kind == 0) begin
          entries[(s*WIDTH + c)*FIELD +: FIELD] = FIELD'(available - excess);
        end else if (kind == 1) begin
          entries[(s*WIDTH + c)*FIELD +: FIELD] = FIELD'(full);
        end else begin
          entries[(s*WIDTH + c)*FIELD +: FIELD] = FIELD'(half);
        end
        carry_in = full + half;
      end
    end
    return entries;
  endfunction

  localparam logic [TABLE_BITS-1:0] HEIGHTS = plan(0);
  localparam logic [TABLE_BITS-1:0] FULL_ADDERS = plan(1);
  localparam logic [TABLE_BITS-1:0] HALF_ADDERS = plan(2);

  function automatic int entry(logic [TABLE_BITS-1:0] entries, int stage, int column);
    if (column >= WIDTH) begin
      return 0;
    end
    return int'(entries[(stage*WIDTH + column)*FIELD +: FIELD]);
  endfunction

  // Bits of stage s lie column by column, stages one after another.
  localparam int PLACE_BITS = 16;

  function automatic logic [(STAGES+2)*WIDTH*PLACE_BITS-1:0] layout();
    logic [(STAGES+2)*WIDTH*PLACE_BITS-1:0] places;
    int place;
    places = '0;
    place = 0;
    for (int s = 0; s <= STAGES; s++) begin
      for (int c = 0; c < WIDTH; c++) begin
        places[(s*WIDTH + c)*PLACE_BITS +: PLACE_BITS] = PLACE_BITS'(place);
        place = place + entry(HEIGHTS, s, c);
      end
    end
    places[((STAGES+1)*WIDTH)*PLACE_BITS +: PLACE_BITS] = PLACE_BITS'(place);
    return places;
  endfunction

  localparam logic [(STAGES+2)*WIDTH*PLACE_BITS-1:0] PLACES = layout();

  function automatic int position(int stage, int column);
    if (column >= WIDTH) begin
      return int'(PLACES[((stage+1)*WIDTH)*PLACE_BITS +: PLACE_BITS]);
    end
    return int'(PLACES[(stage*WIDTH + column)*PLACE_BITS +: PLACE_BITS]);
  endfunction

  function automatic int rank(int row, int column);
    int count;
    count = 0;
    for (int r = 0; r < row; r++) begin
      if (PRESENT[r * WIDTH + column]) begin
        count = count + 1;
      end
    end
    return count;
  endfunction

  function automatic int offset(int stage, int column);
    return position(stage, column) - position(stage, 0);
  endfunction

  // POLARITY
  // A full adder fed inverted bits gives inverted outputs, so the kit's inverting full adder needs no inverter when
  // its three inputs share one polarity. Every bit keeps the polarity it was made with, and an adder takes the
  // polarity of most of its inputs, so an inverter is placed only on a minority input.
  localparam int ALL_BITS = position(STAGES + 1, 0);

  function automatic bit majority(bit a, bit b, bit d);
    return (a & b) | (d & (a ^ b));
  endfunction

  function automatic logic [ALL_BITS-1:0] polarity_plan();
    logic [ALL_BITS-1:0] inverted;
    int full;
    int half;
    int pass;
    int in;
    int out;
    int next;
    bit shared;
    inverted = '0;
    for (int s = 1; s <= STAGES; s++) begin
      for (int c = 0; c < WIDTH; c++) begin
        full = entry(FULL_ADDERS, s, c);
        half = entry(HALF_ADDERS, s, c);
        pass = entry(HEIGHTS, s - 1, c) - 3 * full - 2 * half;
        in = position(s - 1, c);
        out = position(s, c);
        next = position(s, c + 1) + entry(HEIGHTS, s, c + 1) - full - half;
        for (int i = 0; i < full; i++) begin
          shared = majority(inverted[in + 3*i], inverted[in + 3*i + 1], inverted[in + 3*i + 2]);
          inverted[out + i] = ~shared;
          if (c + 1 < WIDTH) begin
            inverted[next + i] = ~shared;
          end
        end
        for (int i = 0; i < half; i++) begin
          shared = inverted[in + 3*full + 2*i] & inverted[in + 3*full + 2*i + 1];
          inverted[out + full + i] = ~shared;
          if (c + 1 < WIDTH) begin
            inverted[next + full + i] = ~shared;
          end
        end
        for (int i = 0; i < pass; i++) begin
          inverted[out + full + half + i] = inverted[in + 3*full + 2*half + i];
        end
      end
    end
    return inverted;
  endfunction

  localparam logic [ALL_BITS-1:0] INVERTED = polarity_plan();

  // MATRIX
  logic matrix [offset(0, WIDTH)];

  for (genvar c = 0; c < WIDTH; c++) begin : gather
    for (genvar r = 0; r < ROWS; r++) begin : row
      if (PRESENT[r * WIDTH + c]) begin : used
        localparam int INDEX = offset(0, c) + rank(r, c);
        assign matrix[INDEX] = rows[r * WIDTH + c];
      end
    end
  end

  // REDUCTION STAGES
  // A column of stage s holds its full adder sums, its half adder sums, the bits passed through, and last the
  // carries from the column below.
  for (genvar s = 1; s <= STAGES; s++) begin : stage
    logic previous [offset(s - 1, WIDTH)];
    logic level [offset(s, WIDTH)];

    if (s == 1) begin : first
      assign previous = matrix;
    end else begin : later
      assign previous = stage[s-1].level;
    end

    for (genvar c = 0; c < WIDTH; c++) begin : column
      localparam int FULL = entry(FULL_ADDERS, s, c);
      localparam int HALF = entry(HALF_ADDERS, s, c);
      localparam int PASS = entry(HEIGHTS, s - 1, c) - 3 * FULL - 2 * HALF;
      localparam int IN = offset(s - 1, c);
      localparam int OUT = offset(s, c);
      localparam int NEXT = offset(s, c + 1) + entry(HEIGHTS, s, c + 1) - FULL - HALF;
      localparam int IN_PLACE = position(s - 1, c);

      for (genvar i = 0; i < FULL; i++) begin : full_adder
        localparam bit A_INVERTED = INVERTED[IN_PLACE + 3*i];
        localparam bit B_INVERTED = INVERTED[IN_PLACE + 3*i + 1];
        localparam bit D_INVERTED = INVERTED[IN_PLACE + 3*i + 2];
        localparam bit SHARED = majority(A_INVERTED, B_INVERTED, D_INVERTED);
        logic a;
        logic b;
        logic d;
        assign a = previous[IN + 3*i] ^ (A_INVERTED ^ SHARED);
        assign b = previous[IN + 3*i + 1] ^ (B_INVERTED ^ SHARED);
        assign d = previous[IN + 3*i + 2] ^ (D_INVERTED ^ SHARED);
        assign level[OUT + i] = ~(a ^ b ^ d);
        if (c + 1 < WIDTH) begin : carry_out
          assign level[NEXT + i] = ~(a & b | d & (a ^ b));
        end
      end

      for (genvar i = 0; i < HALF; i++) begin : half_adder
        localparam bit A_INVERTED = INVERTED[IN_PLACE + 3*FULL + 2*i];
        localparam bit B_INVERTED = INVERTED[IN_PLACE + 3*FULL + 2*i + 1];
        logic a;
        logic b;
        if (A_INVERTED && B_INVERTED) begin : inverted_inputs
          assign a = previous[IN + 3*FULL + 2*i];
          assign b = previous[IN + 3*FULL + 2*i + 1];
          assign level[OUT + FULL + i] = a ^ b;
          if (c + 1 < WIDTH) begin : carry_out
            assign level[NEXT + FULL + i] = ~(a | b);
          end
        end else begin : true_inputs
          assign a = previous[IN + 3*FULL + 2*i] ^ A_INVERTED;
          assign b = previous[IN + 3*FULL + 2*i + 1] ^ B_INVERTED;
          assign level[OUT + FULL + i] = ~(a ^ b);
          if (c + 1 < WIDTH) begin : carry_out
            assign level[NEXT + FULL + i] = ~(a & b);
          end
        end
      end

      for (genvar i = 0; i < PASS; i++) begin : pass
        assign level[OUT + FULL + HALF + i] = previous[IN + 3*FULL + 2*HALF + i];
      end
    end
  end

  // TWO ROWS
  logic last [offset(STAGES, WIDTH)];

  if (STAGES == 0) begin : no_stage
    assign last = matrix;
  end else begin : stages
    assign last = stage[STAGES].level;
  end

  for (genvar c = 0; c < WIDTH; c++) begin : result
    localparam int HEIGHT = entry(HEIGHTS, STAGES, c);
    localparam int BASE = offset(STAGES, c);
    localparam int SLOT = position(STAGES, c);
    if (HEIGHT >= 1) begin : first
      assign sum[c] = last[BASE] ^ INVERTED[SLOT];
    end else begin : first_empty
      assign sum[c] = 1'b0;
    end
    if (HEIGHT >= 2) begin : second
      assign carry[c] = last[BASE + 1] ^ INVERTED[SLOT + 1];
    end else begin : second_empty
      assign carry[c] = 1'b0;
    end
  end

endmodule
