// Pipelined restoring divider with two quotient bits a stage and a payload that travels alongside.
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
  input  logic [DIVISOR_BITS-1:0] divisor,
  input  logic [PAYLOAD_BITS-1:0] payload_in,
  output logic valid_out,
  output logic [LANES-1:0][QUOTIENT_BITS-1:0] quotient,
  output logic [LANES-1:0][DIVISOR_BITS-1:0] remainder,
  output logic [LANES-1:0] overflow,          // dividend >= divisor * 2^QUOTIENT_BITS, quotient not valid
  output logic [PAYLOAD_BITS-1:0] payload_out
);

  // A stage of an odd quotient width takes one bit in its first stage
  localparam int STAGES = (QUOTIENT_BITS + 1) / 2;
  localparam int FIRST_BITS = QUOTIENT_BITS - 2 * (STAGES - 1);
  localparam int TRIAL_BITS = DIVISOR_BITS + 3;

  // STAGE STATE
  logic [STAGES-1:0] valid_current;
  logic [STAGES-1:0][LANES-1:0][DIVISOR_BITS-1:0] partial_current;   // partial remainder, below the divisor
  logic [STAGES-1:0][LANES-1:0][QUOTIENT_BITS-1:0] shifter_current;  // unused dividend bits, then quotient bits
  logic [STAGES-1:0][LANES-1:0] overflow_current;
  logic [STAGES-1:0][DIVISOR_BITS-1:0] divisor_current;
  logic [STAGES-1:0][PAYLOAD_BITS-1:0] payload_current;

  logic [STAGES-1:0][LANES-1:0][DIVISOR_BITS-1:0] partial_next;
  logic [STAGES-1:0][LANES-1:0][QUOTIENT_BITS-1:0] shifter_next;

  logic [STAGES-1:0] valid_q;
  logic [STAGES-1:0][LANES-1:0][DIVISOR_BITS-1:0] partial_q;
  logic [STAGES-1:0][LANES-1:0][QUOTIENT_BITS-1:0] shifter_q;
  logic [STAGES-1:0][LANES-1:0] overflow_q;
  logic [STAGES-1:0][DIVISOR_BITS-1:0] divisor_q;
  logic [STAGES-1:0][PAYLOAD_BITS-1:0] payload_q;

  // STAGE INPUTS
  always_comb begin
    valid_current[0] = valid_in;
    divisor_current[0] = divisor;
    payload_current[0] = payload_in;
    for (int l = 0; l < LANES; l++) begin
      partial_current[0][l] = dividend[l][DIVISOR_BITS+QUOTIENT_BITS-1:QUOTIENT_BITS];
      shifter_current[0][l] = dividend[l][QUOTIENT_BITS-1:0];
      overflow_current[0][l] = dividend[l][DIVISOR_BITS+QUOTIENT_BITS-1:QUOTIENT_BITS] >= divisor;
    end
    for (int s = 1; s < STAGES; s++) begin
      valid_current[s] = valid_q[s-1];
      divisor_current[s] = divisor_q[s-1];
      payload_current[s] = payload_q[s-1];
      partial_current[s] = partial_q[s-1];
      shifter_current[s] = shifter_q[s-1];
      overflow_current[s] = overflow_q[s-1];
    end
  end

  // QUOTIENT DIGITS
  // The three trial subtractions of a two-bit stage run in parallel, so a stage costs one adder and a select.
  // The divisor times three is taken in carry-save form, the two inverted operands adding 2 to complete the negation.
  logic [STAGES-1:0][LANES-1:0][TRIAL_BITS-1:0] widened;
  logic [STAGES-1:0][LANES-1:0][TRIAL_BITS-1:0] trial_1;
  logic [STAGES-1:0][LANES-1:0][TRIAL_BITS-1:0] trial_2;
  logic [STAGES-1:0][LANES-1:0][TRIAL_BITS-1:0] trial_3;
  logic [STAGES-1:0][LANES-1:0][TRIAL_BITS-1:0] three_sum;
  logic [STAGES-1:0][LANES-1:0][TRIAL_BITS-1:0] three_carry;
  logic [STAGES-1:0][TRIAL_BITS-1:0] divisor_1;
  logic [STAGES-1:0][TRIAL_BITS-1:0] divisor_2;

  always_comb begin
    for (int s = 0; s < STAGES; s++) begin
      divisor_1[s] = TRIAL_BITS'(divisor_current[s]);
      divisor_2[s] = TRIAL_BITS'(divisor_current[s]) << 1;
      for (int l = 0; l < LANES; l++) begin
        if (s == 0 && FIRST_BITS == 1) begin
          widened[s][l] = TRIAL_BITS'({partial_current[s][l], shifter_current[s][l][QUOTIENT_BITS-1]});
          trial_1[s][l] = widened[s][l] - divisor_1[s];
          trial_2[s][l] = '0;
          trial_3[s][l] = '0;
          three_sum[s][l] = '0;
          three_carry[s][l] = '0;
          shifter_next[s][l] = shifter_current[s][l] << 1;
          if (!trial_1[s][l][TRIAL_BITS-1]) begin
            partial_next[s][l] = trial_1[s][l][DIVISOR_BITS-1:0];
            shifter_next[s][l][0] = 1'b1;
          end else begin
            partial_next[s][l] = widened[s][l][DIVISOR_BITS-1:0];
          end
        end else begin
          widened[s][l] = TRIAL_BITS'({partial_current[s][l], shifter_current[s][l][QUOTIENT_BITS-1 -: 2]});
          trial_1[s][l] = widened[s][l] - divisor_1[s];
          trial_2[s][l] = widened[s][l] - divisor_2[s];
          three_sum[s][l] = widened[s][l] ^ ~divisor_2[s] ^ ~divisor_1[s];
          three_carry[s][l] = (widened[s][l] & ~divisor_2[s]) | (widened[s][l] & ~divisor_1[s]) | (~divisor_2[s] & ~divisor_1[s]);
          trial_3[s][l] = three_sum[s][l] + {three_carry[s][l][TRIAL_BITS-2:0], 1'b1} + TRIAL_BITS'(1);
          shifter_next[s][l] = shifter_current[s][l] << 2;
          if (!trial_3[s][l][TRIAL_BITS-1]) begin
            partial_next[s][l] = trial_3[s][l][DIVISOR_BITS-1:0];
            shifter_next[s][l][1:0] = 2'd3;
          end else if (!trial_2[s][l][TRIAL_BITS-1]) begin
            partial_next[s][l] = trial_2[s][l][DIVISOR_BITS-1:0];
            shifter_next[s][l][1:0] = 2'd2;
          end else if (!trial_1[s][l][TRIAL_BITS-1]) begin
            partial_next[s][l] = trial_1[s][l][DIVISOR_BITS-1:0];
            shifter_next[s][l][1:0] = 2'd1;
          end else begin
            partial_next[s][l] = widened[s][l][DIVISOR_BITS-1:0];
          end
        end
      end
    end
  end

  // STAGE REGISTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      valid_q <= '0;
    end else if (enable) begin
      valid_q <= valid_current;
    end
  end

  always_ff @(posedge clk) begin
    if (enable) begin
      partial_q <= partial_next;
      shifter_q <= shifter_next;
      overflow_q <= overflow_current;
      divisor_q <= divisor_current;
      payload_q <= payload_current;
    end
  end

  // OUTPUTS
  assign valid_out = valid_q[STAGES-1];
  assign quotient = shifter_q[STAGES-1];
  assign remainder = partial_q[STAGES-1];
  assign overflow = overflow_q[STAGES-1];
  assign payload_out = payload_q[STAGES-1];

endmodule
