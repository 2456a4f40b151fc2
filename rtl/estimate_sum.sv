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
  logic [15:0] i_low;
  logic [15:0] q_low;
  logic        i_low_carry;
  logic        q_low_carry;
  logic [30:0] i_upper_sum;
  logic [30:0] i_upper_carry;
  logic [30:0] q_upper_sum;
  logic [30:0] q_upper_carry;
  logic [16:0] i_middle;
  logic [16:0] q_middle;
  logic [7:0]  i_kept;
  logic [7:0]  q_kept;
  logic        i_middle_carry;
  logic        q_middle_carry;
  logic [15:0] i_top_sum;
  logic [15:0] i_top_carry;
  logic [15:0] q_top_sum;
  logic [15:0] q_top_carry;
  logic [16:0] i_top;
  logic [16:0] q_top;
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

  // Sum the lanes at 45, after the last accumulation at 43
  always_ff @(posedge clk) begin
    if (running && cycle == 6'd44) begin
      i_total_sum <= i_sum[TERMS - 1];
      i_total_carry <= i_carry[TERMS - 1];
      q_total_sum <= q_sum[TERMS - 1];
      q_total_carry <= q_carry[TERMS - 1];
    end
  end

  // Add bits 0 to 14 at 46, 15 to 29 at 47 and 30 to 45 at 48
  // Only the carry of the lowest part matters after the shift by 22. Each
  // carry enters the next part through an extra low bit, so that every add
  // keeps two operands.
  assign i_low = {1'b0, i_total_sum[14:0]} + {1'b0, i_total_carry[14:0]};
  assign q_low = {1'b0, q_total_sum[14:0]} + {1'b0, q_total_carry[14:0]};

  always_ff @(posedge clk) begin
    if (running && cycle == 6'd45) begin
      i_low_carry <= i_low[15];
      q_low_carry <= q_low[15];
      i_upper_sum <= i_total_sum[45:15];
      i_upper_carry <= i_total_carry[45:15];
      q_upper_sum <= q_total_sum[45:15];
      q_upper_carry <= q_total_carry[45:15];
    end
  end

  assign i_middle = {1'b0, i_upper_sum[14:0], 1'b1} + {1'b0, i_upper_carry[14:0], i_low_carry};
  assign q_middle = {1'b0, q_upper_sum[14:0], 1'b1} + {1'b0, q_upper_carry[14:0], q_low_carry};

  always_ff @(posedge clk) begin
    if (running && cycle == 6'd46) begin
      i_kept <= i_middle[15:8];
      q_kept <= q_middle[15:8];
      i_middle_carry <= i_middle[16];
      q_middle_carry <= q_middle[16];
      i_top_sum <= i_upper_sum[30:15];
      i_top_carry <= i_upper_carry[30:15];
      q_top_sum <= q_upper_sum[30:15];
      q_top_carry <= q_upper_carry[30:15];
    end
  end

  assign i_top = {i_top_sum, 1'b1} + {i_top_carry, i_middle_carry};
  assign q_top = {q_top_sum, 1'b1} + {q_top_carry, q_middle_carry};

  always_ff @(posedge clk) begin
    if (running && cycle == 6'd47) begin
      i_rounded <= {i_top[16:1], i_kept};
      q_rounded <= {q_top[16:1], q_kept};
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
