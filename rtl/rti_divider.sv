// Pipelined radix-2 SRT divider with a carry-save partial remainder and a payload that travels alongside.
module rti_divider #(
  parameter int DIVISOR_BITS = 24,
  parameter int QUOTIENT_BITS = 16,
  parameter int LANES = 1,                    // dividends that share one divisor
  parameter int PAYLOAD_BITS = 1
) (
  input  logic clk,
  input  logic reset,
  input  logic enable,                        // registers advance
  input  logic valid_in,
  input  logic [LANES-1:0][DIVISOR_BITS+QUOTIENT_BITS-1:0] dividend,
  input  logic [DIVISOR_BITS-1:0] divisor,    // top bit set, or quotient and remainder are not valid
  input  logic [PAYLOAD_BITS-1:0] payload_in,
  output logic valid_out,
  output logic [LANES-1:0][QUOTIENT_BITS-1:0] quotient,
  output logic [LANES-1:0][DIVISOR_BITS-1:0] remainder,
  output logic [LANES-1:0] overflow,          // dividend >= divisor * 2^QUOTIENT_BITS, quotient not valid
  output logic [PAYLOAD_BITS-1:0] payload_out
);

  // Stage 0 takes a fixed first digit and one or two more, the middle stages two each and the last stage one, which
  // it resolves together with the remainder.
  localparam int STAGES = (QUOTIENT_BITS + 1) / 2;
  localparam int FIRST_DIGITS = QUOTIENT_BITS - 2 * STAGES + 3;
  localparam int RESIDUAL_BITS = DIVISOR_BITS + 2;   // partial remainder in [-divisor, divisor)
  localparam int DOUBLED_BITS = DIVISOR_BITS + 3;

  if (QUOTIENT_BITS < 3) begin : too_narrow
    $error("rti_divider needs at least three quotient bits");
  end

  typedef struct packed {
    logic plus;                               // digit 1
    logic minus;                              // digit -1
  } digit_t;

  // The partial remainder is kept as two vectors whose sum modulo 2^RESIDUAL_BITS is its value, and the digits as
  // two vectors, those of 1 and those of -1.
  typedef struct packed {
    logic [RESIDUAL_BITS-1:0] sum;
    logic [RESIDUAL_BITS-1:0] carry;
    logic [QUOTIENT_BITS-1:0] shifter;        // unused dividend bits, then digits of 1
    logic [QUOTIENT_BITS-1:0] negative;       // digits of -1
    digit_t digit;                            // next digit
  } position_t;

  typedef struct packed {
    logic [DOUBLED_BITS-1:0] sum;
    logic [DOUBLED_BITS-1:0] carry;
  } doubled_t;

  function automatic int stage_digits(int stage);
    if (stage == 0) begin
      return FIRST_DIGITS;
    end
    if (stage == STAGES - 1) begin
      return 0;
    end
    return 2;
  endfunction

  // DIGIT SELECTION
  // The top four bits of both vectors, doubled, in units of 2^(DIVISOR_BITS-1): at least 0 gives 1, -1 gives 0 and
  // below gives -1. This keeps the remainder within the divisor only for a divisor with its top bit set.
  function automatic digit_t choose(logic [RESIDUAL_BITS-1:0] sum, logic [RESIDUAL_BITS-1:0] carry);
    logic [3:0] estimate;
    digit_t digit;
    estimate = sum[RESIDUAL_BITS-1 -: 4] + carry[RESIDUAL_BITS-1 -: 4];
    digit.plus = ~estimate[3];
    digit.minus = estimate[3] & ~&estimate;
    return digit;
  endfunction

  // REMAINDER STEP
  // The remainder doubled with the next dividend bit
  function automatic doubled_t double(position_t current);
    doubled_t doubled;
    doubled.sum = {current.sum, current.shifter[QUOTIENT_BITS-1]};
    doubled.carry = {current.carry, 1'b0};
    return doubled;
  endfunction

  // The same plus an addend, in carry-save form
  function automatic doubled_t compress(position_t current, logic [DOUBLED_BITS-1:0] addend, logic carry_in);
    doubled_t doubled;
    doubled_t next;
    logic [DOUBLED_BITS-1:0] majority;
    doubled = double(current);
    majority = (doubled.sum & doubled.carry) | (doubled.sum & addend) | (doubled.carry & addend);
    next.sum = doubled.sum ^ doubled.carry ^ addend;
    next.carry = {majority[DOUBLED_BITS-2:0], carry_in};
    return next;
  endfunction

  // Subtraction adds the inverted divisor and a 1 in the free low bit of the carry.
  function automatic doubled_t subtract(position_t current, logic [DIVISOR_BITS-1:0] divisor_value);
    logic [DOUBLED_BITS-1:0] addend;
    addend = '0;
    if (current.digit.plus) begin
      addend = ~DOUBLED_BITS'(divisor_value);
    end
    if (current.digit.minus) begin
      addend = DOUBLED_BITS'(divisor_value);
    end
    return compress(current, addend, current.digit.plus);
  endfunction

  // One digit, and the choice of the next
  function automatic position_t step(position_t current, logic [DIVISOR_BITS-1:0] divisor_value);
    position_t next;
    doubled_t remainder_next;
    remainder_next = subtract(current, divisor_value);
    next.sum = remainder_next.sum[RESIDUAL_BITS-1:0];
    next.carry = remainder_next.carry[RESIDUAL_BITS-1:0];
    next.shifter = {current.shifter[QUOTIENT_BITS-2:0], current.digit.plus};
    next.negative = {current.negative[QUOTIENT_BITS-2:0], current.digit.minus};
    next.digit = choose(next.sum, next.carry);
    return next;
  endfunction

  // STAGE STATE
  logic [STAGES-1:0] valid_current;
  position_t [STAGES-1:0][LANES-1:0] position_current;
  logic [STAGES-1:0][LANES-1:0] overflow_current;
  logic [STAGES-1:0][DIVISOR_BITS-1:0] divisor_current;
  logic [STAGES-1:0][PAYLOAD_BITS-1:0] payload_current;

  position_t [STAGES-1:0][LANES-1:0] position_next;

  logic [STAGES-1:0] valid_q;
  position_t [STAGES-2:0][LANES-1:0] position_q;
  logic [STAGES-1:0][LANES-1:0] overflow_q;
  logic [STAGES-1:0][DIVISOR_BITS-1:0] divisor_q;
  logic [STAGES-1:0][PAYLOAD_BITS-1:0] payload_q;

  // STAGE INPUTS
  // The remainder starts at or above 0 and below the divisor, so the first digit of all is 1.
  always_comb begin
    valid_current[0] = valid_in;
    divisor_current[0] = divisor;
    payload_current[0] = payload_in;
    for (int l = 0; l < LANES; l++) begin
      position_current[0][l].sum = RESIDUAL_BITS'(dividend[l][DIVISOR_BITS+QUOTIENT_BITS-1:QUOTIENT_BITS]);
      position_current[0][l].carry = '0;
      position_current[0][l].shifter = dividend[l][QUOTIENT_BITS-1:0];
      position_current[0][l].negative = '0;
      position_current[0][l].digit = '{plus: 1'b1, minus: 1'b0};
      overflow_current[0][l] = dividend[l][DIVISOR_BITS+QUOTIENT_BITS-1:QUOTIENT_BITS] >= divisor;
    end
    for (int s = 1; s < STAGES; s++) begin
      valid_current[s] = valid_q[s-1];
      divisor_current[s] = divisor_q[s-1];
      payload_current[s] = payload_q[s-1];
      position_current[s] = position_q[s-1];
      overflow_current[s] = overflow_q[s-1];
    end
  end

  // QUOTIENT DIGITS
  always_comb begin
    for (int s = 0; s < STAGES; s++) begin
      for (int l = 0; l < LANES; l++) begin
        position_next[s][l] = position_current[s][l];
        for (int k = 0; k < stage_digits(s); k++) begin
          position_next[s][l] = step(position_next[s][l], divisor_current[s]);
        end
      end
    end
  end

  // LAST DIGIT, REMAINDER AND QUOTIENT
  // The remainder after the last digit and the same with the divisor added back are both carried across the full
  // width, each from one of four sums chosen by the digit. A negative remainder takes the one added back, and the
  // quotient less one. The quotient is twice the earlier digits' difference, or one less, with the last bit set by
  // the last digit. It is picked by and-or gates rather than a multiplexer, which synthesis would otherwise move
  // ahead of a single adder, on the late sign.
  position_t [LANES-1:0] last;
  doubled_t [LANES-1:0] less_pair;
  doubled_t [LANES-1:0] same_pair;
  doubled_t [LANES-1:0] more_pair;
  doubled_t [LANES-1:0] twice_pair;
  doubled_t [LANES-1:0] stepped_pair;
  doubled_t [LANES-1:0] restored_pair;
  logic [LANES-1:0][DOUBLED_BITS-1:0] stepped;
  logic [LANES-1:0][DOUBLED_BITS-1:0] restored;
  logic [LANES-1:0] below;
  logic [LANES-1:0][QUOTIENT_BITS-2:0] high_base;
  logic [LANES-1:0][QUOTIENT_BITS-2:0] high_less;
  logic [LANES-1:0] keep;
  logic [LANES-1:0][QUOTIENT_BITS-1:0] quotient_next;
  logic [LANES-1:0][DIVISOR_BITS-1:0] remainder_next;
  logic [DOUBLED_BITS-1:0] divisor_wide;

  assign divisor_wide = DOUBLED_BITS'(divisor_current[STAGES-1]);

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      last[l] = position_next[STAGES-1][l];
      less_pair[l] = compress(last[l], ~divisor_wide, 1'b1);
      same_pair[l] = double(last[l]);
      more_pair[l] = compress(last[l], divisor_wide, 1'b0);
      twice_pair[l] = compress(last[l], divisor_wide << 1, 1'b0);
      stepped_pair[l] = same_pair[l];
      restored_pair[l] = more_pair[l];
      if (last[l].digit.plus) begin
        stepped_pair[l] = less_pair[l];
        restored_pair[l] = same_pair[l];
      end
      if (last[l].digit.minus) begin
        stepped_pair[l] = more_pair[l];
        restored_pair[l] = twice_pair[l];
      end
      stepped[l] = stepped_pair[l].sum + stepped_pair[l].carry;
      restored[l] = restored_pair[l].sum + restored_pair[l].carry;
      below[l] = stepped[l][RESIDUAL_BITS-1];
      remainder_next[l] = below[l] ? restored[l][DIVISOR_BITS-1:0] : stepped[l][DIVISOR_BITS-1:0];

      high_base[l] = last[l].shifter[QUOTIENT_BITS-2:0] - last[l].negative[QUOTIENT_BITS-2:0];
      high_less[l] = last[l].shifter[QUOTIENT_BITS-2:0] + ~last[l].negative[QUOTIENT_BITS-2:0];
      keep[l] = last[l].digit.plus | (~last[l].digit.minus & ~below[l]);
      quotient_next[l][QUOTIENT_BITS-1:1] = (high_base[l] & {(QUOTIENT_BITS-1){keep[l]}})
                                          | (high_less[l] & {(QUOTIENT_BITS-1){~keep[l]}});
      quotient_next[l][0] = (last[l].digit.plus | last[l].digit.minus) ^ below[l];
    end
  end

  // STAGE REGISTERS
  logic [LANES-1:0][QUOTIENT_BITS-1:0] quotient_q;
  logic [LANES-1:0][DIVISOR_BITS-1:0] remainder_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_q <= '0;
    end else if (enable) begin
      valid_q <= valid_current;
    end
  end

  always_ff @(posedge clk) begin
    if (enable) begin
      position_q <= position_next[STAGES-2:0];
      overflow_q <= overflow_current;
      divisor_q <= divisor_current;
      payload_q <= payload_current;
      quotient_q <= quotient_next;
      remainder_q <= remainder_next;
    end
  end

  // OUTPUTS
  assign valid_out = valid_q[STAGES-1];
  assign quotient = quotient_q;
  assign remainder = remainder_q;
  assign overflow = overflow_q[STAGES-1];
  assign payload_out = payload_q[STAGES-1];

endmodule
