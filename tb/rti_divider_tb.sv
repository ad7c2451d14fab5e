`timescale 1ns/1ps

module rti_divider_tb #(
  parameter int DIVISOR_BITS = 24,
  parameter int QUOTIENT_BITS = 16,
  parameter int LANES = 2,
  parameter int PAYLOAD_BITS = 42
);

  localparam int DIVIDEND_BITS = DIVISOR_BITS + QUOTIENT_BITS;
  localparam int STAGES = (QUOTIENT_BITS + 1) / 2;
  localparam int WIDE = 128;

  typedef logic [DIVIDEND_BITS-1:0] dividend_t;
  typedef logic [DIVISOR_BITS-1:0] divisor_t;
  typedef logic [WIDE-1:0] wide_t;

  // CLOCK
  logic clk = 1'b0;

  initial begin
    forever #0.5 clk = ~clk;
  end

  // DIVIDER AND REFERENCE
  logic reset = 1'b1;
  logic enable = 1'b1;
  logic valid_in = 1'b0;
  logic [LANES-1:0][DIVIDEND_BITS-1:0] dividend = '0;
  divisor_t divisor = '0;
  logic [PAYLOAD_BITS-1:0] payload_in = '0;

  logic valid_out;
  logic [LANES-1:0][QUOTIENT_BITS-1:0] quotient;
  logic [LANES-1:0][DIVISOR_BITS-1:0] remainder;
  logic [LANES-1:0] overflow;
  logic [PAYLOAD_BITS-1:0] payload_out;

  logic reference_valid_out;
  logic [LANES-1:0][QUOTIENT_BITS-1:0] reference_quotient;
  logic [LANES-1:0][DIVISOR_BITS-1:0] reference_remainder;
  logic [LANES-1:0] reference_overflow;
  logic [PAYLOAD_BITS-1:0] reference_payload_out;

  rti_divider #(
    .DIVISOR_BITS(DIVISOR_BITS),
    .QUOTIENT_BITS(QUOTIENT_BITS),
    .LANES(LANES),
    .PAYLOAD_BITS(PAYLOAD_BITS)
  ) dut (
    .clk(clk),
    .reset(reset),
    .enable(enable),
    .valid_in(valid_in),
    .dividend(dividend),
    .divisor(divisor),
    .payload_in(payload_in),
    .valid_out(valid_out),
    .quotient(quotient),
    .remainder(remainder),
    .overflow(overflow),
    .payload_out(payload_out)
  );

  rti_divider_reference #(
    .DIVISOR_BITS(DIVISOR_BITS),
    .QUOTIENT_BITS(QUOTIENT_BITS),
    .LANES(LANES),
    .PAYLOAD_BITS(PAYLOAD_BITS)
  ) reference (
    .clk(clk),
    .reset(reset),
    .enable(enable),
    .valid_in(valid_in),
    .dividend(dividend),
    .divisor(divisor),
    .payload_in(payload_in),
    .valid_out(reference_valid_out),
    .quotient(reference_quotient),
    .remainder(reference_remainder),
    .overflow(reference_overflow),
    .payload_out(reference_payload_out)
  );

  // FAILURES
  int failures = 0;

  function automatic void fail(string text);
    failures++;
    if (failures <= 30) begin
      $display("ERROR %0.1f ns: %s", $realtime, text);
    end
  endfunction

  // RANDOM VALUES
  function automatic wide_t random_wide(int bits);
    wide_t value;
    value = {$urandom, $urandom, $urandom, $urandom};
    return bits >= WIDE ? value : value & ((wide_t'(1) << bits) - 1);
  endfunction

  function automatic wide_t random_below(wide_t limit);
    return limit == 0 ? '0 : random_wide(WIDE) % limit;
  endfunction

  // DIVISORS
  // Most have the top bit set, as every divisor whose quotient is used in the design does.
  divisor_t previous_divisor = '1;

  function automatic divisor_t random_divisor();
    int pick;
    wide_t top;
    pick = $urandom_range(99);
    top = wide_t'(1) << (DIVISOR_BITS - 1);
    if (pick < 60) return divisor_t'(top | random_wide(DIVISOR_BITS - 1));
    if (pick < 65) return divisor_t'(top);
    if (pick < 70) return '1;
    if (pick < 73) return divisor_t'(top + 1);
    if (pick < 88) return divisor_t'(random_wide(DIVISOR_BITS) >> $urandom_range(DIVISOR_BITS, 1));
    if (pick < 90) return '0;
    if (pick < 93) return divisor_t'($urandom_range(3, 1));
    return previous_divisor;
  endfunction

  // DIVIDENDS
  function automatic dividend_t from_quotient(wide_t quotient_value, wide_t remainder_value, divisor_t divisor_value);
    return dividend_t'(quotient_value * wide_t'(divisor_value) + remainder_value);
  endfunction

  function automatic dividend_t random_dividend(divisor_t divisor_value);
    int pick;
    wide_t most;
    wide_t high;
    most = (wide_t'(1) << QUOTIENT_BITS) - 1;
    pick = $urandom_range(99);
    if (divisor_value == 0) return dividend_t'(random_wide(DIVIDEND_BITS));
    if (pick < 40) return from_quotient(random_wide(QUOTIENT_BITS), random_below(divisor_value), divisor_value);
    if (pick < 50) return from_quotient(random_wide(QUOTIENT_BITS), '0, divisor_value);
    if (pick < 55) return from_quotient('0, random_below(divisor_value), divisor_value);
    if (pick < 60) return from_quotient(most, wide_t'(divisor_value) - 1, divisor_value);
    if (pick < 63) return '0;
    if (pick < 66) return '1;
    if (pick < 76) return dividend_t'(random_wide(DIVIDEND_BITS));
    if (pick < 81) return {divisor_value, QUOTIENT_BITS'(random_wide(QUOTIENT_BITS))};
    if (pick < 86) return {divisor_t'(divisor_value - 1), QUOTIENT_BITS'(random_wide(QUOTIENT_BITS))};
    if (pick < 93) begin
      high = random_below(divisor_value);
      return {divisor_t'(high), QUOTIENT_BITS'(0)};
    end
    return from_quotient(wide_t'(1) << $urandom_range(QUOTIENT_BITS - 1), random_below(divisor_value), divisor_value);
  endfunction

  // EXPECTED OUTPUTS
  // Each enabled edge takes one word into the pipeline, and reset clears only valid.
  logic known [STAGES];
  logic advanced = 1'b0;                    // a new word reached the outputs
  logic valid_model [STAGES];
  logic [LANES-1:0][DIVIDEND_BITS-1:0] dividend_model [STAGES];
  divisor_t divisor_model [STAGES];
  logic [PAYLOAD_BITS-1:0] payload_model [STAGES];

  initial begin
    for (int s = 0; s < STAGES; s++) begin
      known[s] = 1'b0;
      valid_model[s] = 1'b0;
    end
  end

  always @(posedge clk) begin
    advanced <= enable;
    if (enable) begin
      for (int s = STAGES - 1; s > 0; s--) begin
        known[s] <= known[s-1];
        dividend_model[s] <= dividend_model[s-1];
        divisor_model[s] <= divisor_model[s-1];
        payload_model[s] <= payload_model[s-1];
      end
      known[0] <= 1'b1;
      dividend_model[0] <= dividend;
      divisor_model[0] <= divisor;
      payload_model[0] <= payload_in;
    end
    for (int s = 0; s < STAGES; s++) begin
      if (reset) begin
        valid_model[s] <= 1'b0;
      end else if (enable) begin
        valid_model[s] <= s == 0 ? valid_in : valid_model[s-1];
      end
    end
  end

  // CHECKS
  // Quotient and remainder are compared where a user reads them, for a divisor with its top bit set and no
  // overflow. Outputs are compared in every cycle and counted once a word.
  longint cycles = 0;
  longint words = 0;
  longint quotients = 0;
  longint overflows = 0;
  longint exact = 0;
  longint records = 0;

  task automatic check_outputs();
    wide_t whole;
    wide_t expected_quotient;
    wide_t expected_remainder;
    logic expected_overflow;
    divisor_t divisor_value;
    if (valid_out !== valid_model[STAGES-1] || reference_valid_out !== valid_model[STAGES-1]) begin
      fail($sformatf("valid_out %b, reference %b, expected %b", valid_out, reference_valid_out, valid_model[STAGES-1]));
    end
    if (valid_model[STAGES-1]) begin
      records += advanced;
      if (payload_out !== payload_model[STAGES-1] || reference_payload_out !== payload_model[STAGES-1]) begin
        fail($sformatf("payload_out %h, reference %h, expected %h", payload_out, reference_payload_out,
                       payload_model[STAGES-1]));
      end
    end
    if (!known[STAGES-1]) return;
    words += advanced;
    divisor_value = divisor_model[STAGES-1];
    for (int l = 0; l < LANES; l++) begin
      whole = wide_t'(dividend_model[STAGES-1][l]);
      expected_overflow = (whole >> QUOTIENT_BITS) >= wide_t'(divisor_value);
      if (overflow[l] !== expected_overflow || reference_overflow[l] !== expected_overflow) begin
        fail($sformatf("lane %0d %0h / %0h: overflow %b, reference %b, expected %b", l, whole, divisor_value,
                       overflow[l], reference_overflow[l], expected_overflow));
      end
      overflows += advanced & expected_overflow;
      if (expected_overflow || !divisor_value[DIVISOR_BITS-1]) continue;
      quotients += advanced;
      expected_quotient = whole / wide_t'(divisor_value);
      expected_remainder = whole % wide_t'(divisor_value);
      exact += advanced & (expected_remainder == 0);
      if (quotient[l] !== QUOTIENT_BITS'(expected_quotient) || reference_quotient[l] !== quotient[l]) begin
        fail($sformatf("lane %0d %0h / %0h: quotient %0h, reference %0h, expected %0h", l, whole, divisor_value,
                       quotient[l], reference_quotient[l], expected_quotient));
      end
      if (remainder[l] !== DIVISOR_BITS'(expected_remainder) || reference_remainder[l] !== remainder[l]) begin
        fail($sformatf("lane %0d %0h / %0h: remainder %0h, reference %0h, expected %0h", l, whole, divisor_value,
                       remainder[l], reference_remainder[l], expected_remainder));
      end
    end
  endtask

  // STIMULUS
  // Enable runs in phases: always on, random, and long stalls. Reset comes as short pulses in mid-traffic.
  longint total_cycles = 1000000;
  int seed = 1;
  int phase = 0;
  int reset_left = 3;

  initial begin
    void'($value$plusargs("cycles=%d", total_cycles));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    while (cycles < total_cycles) begin
      @(negedge clk);
      check_outputs();
      cycles++;
      if (cycles % 64 == 0) begin
        phase = $urandom_range(2);
      end
      if (reset_left > 0) begin
        reset_left--;
      end else if ($urandom_range(999) < 3) begin
        reset_left = $urandom_range(3, 1);
      end
      reset = reset_left > 0;
      case (phase)
        0: enable = 1'b1;
        1: enable = $urandom_range(1);
        default: enable = $urandom_range(7) == 0;
      endcase
      valid_in = $urandom_range(9) < 7;
      payload_in = PAYLOAD_BITS'(random_wide(PAYLOAD_BITS));
      if ($urandom_range(9) != 0) begin
        divisor = random_divisor();
      end
      previous_divisor = divisor;
      for (int l = 0; l < LANES; l++) begin
        dividend[l] = random_dividend(divisor);
      end
    end
    $display("divider %0d/%0d/%0d: %0d cycles, %0d words, %0d quotients compared (%0d exact), %0d overflows, %0d records",
             DIVISOR_BITS, QUOTIENT_BITS, LANES, cycles, words, quotients, exact, overflows, records);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d failures", failures);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
