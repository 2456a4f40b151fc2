// Estimate sum

module estimate_sum #(
  parameter int LANES = 2
) (
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         running,
  input  logic [5:0]                   cycle,
  input  logic [LANES-1:0][45:0]       partial_i_sum,
  input  logic [LANES-1:0][45:0]       partial_i_carry,
  input  logic [LANES-1:0][45:0]       partial_q_sum,
  input  logic [LANES-1:0][45:0]       partial_q_carry,
  output logic [15:0]                  estimate_i,
  output logic [15:0]                  estimate_q
);

  localparam int TERMS = 2 * LANES + 1;

  // Round by half of the 2^22 step
  localparam logic [45:0] ROUNDING = 46'd1 << 21;

  logic [45:0] i_terms [TERMS];
  logic [45:0] q_terms [TERMS];
  logic [45:0] i_sum [1:TERMS-1];
  logic [45:0] i_carry [1:TERMS-1];
  logic [45:0] q_sum [1:TERMS-1];
  logic [45:0] q_carry [1:TERMS-1];
  logic [45:0] i_total_sum;
  logic [45:0] i_total_carry;
  logic [45:0] q_total_sum;
  logic [45:0] q_total_carry;
  logic [23:0] i_low;
  logic [23:0] q_low;
  logic        i_kept;
  logic        q_kept;
  logic        i_carry_in;
  logic        q_carry_in;
  logic [22:0] i_high_sum;
  logic [22:0] i_high_carry;
  logic [22:0] q_high_sum;
  logic [22:0] q_high_carry;
  logic [23:0] i_high;
  logic [23:0] q_high;
  logic [23:0] i_rounded;
  logic [23:0] q_rounded;

  // Limit the shifted sum to 16 bits
  function automatic logic [15:0] saturate_16(input logic [23:0] value);
    if (value[23:15] != {9{value[23]}}) begin
      return value[23] ? 16'h8000 : 16'h7fff;
    end
    return value[15:0];
  endfunction

  // Gather the lane vectors and the rounding constant
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      i_terms[2 * lane] = partial_i_sum[lane];
      i_terms[2 * lane + 1] = partial_i_carry[lane];
      q_terms[2 * lane] = partial_q_sum[lane];
      q_terms[2 * lane + 1] = partial_q_carry[lane];
    end
    i_terms[TERMS - 1] = ROUNDING;
    q_terms[TERMS - 1] = ROUNDING;
  end

  // Compress all terms to two, one full adder per term
  always_comb begin
    i_sum[1] = i_terms[0];
    i_carry[1] = i_terms[1];
    q_sum[1] = q_terms[0];
    q_carry[1] = q_terms[1];
    for (int term = 2; term < TERMS; term++) begin
      i_sum[term] = i_sum[term - 1] ^ i_carry[term - 1] ^ i_terms[term];
      i_carry[term] = ((i_sum[term - 1] & i_carry[term - 1]) | (i_sum[term - 1] & i_terms[term]) | (i_carry[term - 1] & i_terms[term])) << 1;
      q_sum[term] = q_sum[term - 1] ^ q_carry[term - 1] ^ q_terms[term];
      q_carry[term] = ((q_sum[term - 1] & q_carry[term - 1]) | (q_sum[term - 1] & q_terms[term]) | (q_carry[term - 1] & q_terms[term])) << 1;
    end
  end

  // Sum the lanes at 46, after the last accumulation at 42
  always_ff @(posedge clk) begin
    if (running && cycle == 6'd45) begin
      i_total_sum <= i_sum[TERMS - 1];
      i_total_carry <= i_carry[TERMS - 1];
      q_total_sum <= q_sum[TERMS - 1];
      q_total_carry <= q_carry[TERMS - 1];
    end
  end

  // Add the low 23 bits at 47
  assign i_low = {1'b0, i_total_sum[22:0]} + {1'b0, i_total_carry[22:0]};
  assign q_low = {1'b0, q_total_sum[22:0]} + {1'b0, q_total_carry[22:0]};

  always_ff @(posedge clk) begin
    if (running && cycle == 6'd46) begin
      i_kept <= i_low[22];
      q_kept <= q_low[22];
      i_carry_in <= i_low[23];
      q_carry_in <= q_low[23];
      i_high_sum <= i_total_sum[45:23];
      i_high_carry <= i_total_carry[45:23];
      q_high_sum <= q_total_sum[45:23];
      q_high_carry <= q_total_carry[45:23];
    end
  end

  // Add the high bits and shift by 22 at 48
  // The carry enters through an extra low bit, so that the add keeps two
  // operands and synthesis can build it as a prefix adder.
  assign i_high = {i_high_sum, 1'b1} + {i_high_carry, i_carry_in};
  assign q_high = {q_high_sum, 1'b1} + {q_high_carry, q_carry_in};

  always_ff @(posedge clk) begin
    if (running && cycle == 6'd47) begin
      i_rounded <= {i_high[23:1], i_kept};
      q_rounded <= {q_high[23:1], q_kept};
    end
  end

  // Saturate and hold y at 49
  always_ff @(posedge clk) begin
    if (rst) begin
      estimate_i <= '0;
      estimate_q <= '0;
    end else if (running && cycle == 6'd48) begin
      estimate_i <= saturate_16(i_rounded);
      estimate_q <= saturate_16(q_rounded);
    end
  end

endmodule
