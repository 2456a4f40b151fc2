// Basis unit

module basis_unit #(
  parameter int LANES = 2
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   test_enable,
  input  logic                   running,
  input  logic [5:0]             cycle,
  input  logic [63:0]            delayed_word,
  input  logic                   taps_valid,
  input  logic                   taps_clear,
  input  logic [7:0]             step_size,
  input  logic [13:0]            error_i,
  input  logic [13:0]            error_q,
  input  logic                   error_valid,
  output logic [19:0]            scaled_error_i,
  output logic [19:0]            scaled_error_q,
  output logic [LANES-1:0][31:0] regressor_old,
  output logic [LANES-1:0][31:0] regressor_new
);

  localparam int TAPS = 4 * LANES;
  localparam int GROUPS = 6;
  localparam int PASSES = 24;

  logic                      work_enable;
  logic                      work_gate_enable;
  logic                      work_clk;
  logic                      tap_enable;
  logic                      tap_gate_enable;
  logic                      tap_clk;
  logic                      tap_shift;

  logic signed [15:0]        x_i [2];
  logic signed [15:0]        x_q [2];
  logic signed [15:0]        square_i [2];
  logic signed [15:0]        square_q [2];
  logic signed [23:0]        square_i_high [2];
  logic signed [23:0]        square_i_low [2];
  logic signed [23:0]        square_q_high [2];
  logic signed [23:0]        square_q_low [2];
  logic [32:0]               square_terms [2][4];
  logic [32:0]               square_level1_sum [2];
  logic [32:0]               square_level1_majority [2];
  logic [32:0]               square_level1_carry [2];
  logic [32:0]               square_level2_sum [2];
  logic [32:0]               square_level2_majority [2];
  logic [32:0]               square_level2_carry [2];
  logic [15:0]               square_low [2];
  logic                      square_carry_in [2];
  logic [17:0]               square_high_sum [2];
  logic [17:0]               square_high_carry [2];
  logic [17:0]               square_high [2];
  logic [16:0]               square_sum [2];
  logic [15:0]               power [2];

  logic                      scale_second;
  logic signed [15:0]        scale_i [2];
  logic signed [15:0]        scale_q [2];
  logic signed [23:0]        scale_i_high [2];
  logic signed [23:0]        scale_i_low [2];
  logic signed [23:0]        scale_q_high [2];
  logic signed [23:0]        scale_q_low [2];
  logic [31:0]               scaled_i [2];
  logic [31:0]               scaled_q [2];
  logic [31:0]               third [2];
  logic [31:0]               fifth [2];
  logic [31:0]               terms [GROUPS];

  logic [31:0]               fresh [GROUPS];
  logic [31:0]               taps [GROUPS][TAPS];
  logic [4:0]                old_index;
  logic [4:0]                new_index;
  logic [31:0]               old_choice [LANES][PASSES];
  logic [31:0]               new_choice [LANES][PASSES];

  logic [18:0]               energy_sum;
  logic [18:0]               energy_new;
  logic [18:0]               energy_line [TAPS];
  logic [23:0]               energy;

  logic [23:0]               divisor;
  logic [24:0]               remainder;
  logic [24:0]               remainder_shifted;
  logic [15:0]               quotient;
  logic                      step_overflow;
  logic [15:0]               normalized_step;

  logic signed [13:0]        error_core_i;
  logic signed [13:0]        error_core_q;
  logic signed [21:0]        error_i_high;
  logic signed [21:0]        error_i_low;
  logic signed [21:0]        error_q_high;
  logic signed [21:0]        error_q_low;
  logic [29:0]               scaled_error_i_full;
  logic [29:0]               scaled_error_q_full;

  // Open the work clock for edges 3 to 39
  // A compare rather than a start cycle, so that the work clock also runs in
  // the first slot, whose cycle count starts at 5.
  always_ff @(posedge clk) begin
    if (rst) begin
      work_enable <= 1'b0;
    end else begin
      work_enable <= running && cycle >= 6'd1 && cycle <= 6'd37;
    end
  end

  assign work_gate_enable = work_enable | rst;

  clock_gate u_work_gate (
    .clk(clk),
    .enable(work_gate_enable),
    .test_enable(test_enable),
    .gated_clk(work_clk)
  );

  // Open the tap clock at edge 11 for the clear and edge 42 for the shift
  always_ff @(posedge clk) begin
    if (rst) begin
      tap_enable <= 1'b0;
      tap_shift <= 1'b0;
    end else begin
      tap_enable <= running && (cycle == 6'd9 || cycle == 6'd40);
      tap_shift <= running && cycle == 6'd40;
    end
  end

  assign tap_gate_enable = tap_enable | rst;

  clock_gate u_tap_gate (
    .clk(clk),
    .enable(tap_gate_enable),
    .test_enable(test_enable),
    .gated_clk(tap_clk)
  );

  for (genvar chain = 0; chain < 2; chain++) begin : g_chain

    // Split the delayed word, chain a in the low half
    assign x_i[chain] = delayed_word[32 * chain +: 16];
    assign x_q[chain] = delayed_word[32 * chain + 16 +: 16];

    // Load the squarer with x at 3, t3 at 9 and t5 at 11
    always_ff @(posedge work_clk) begin
      if (cycle == 6'd2) begin
        square_i[chain] <= x_i[chain];
        square_q[chain] <= x_q[chain];
      end else if (cycle == 6'd8) begin
        square_i[chain] <= third[chain][15:0];
        square_q[chain] <= third[chain][31:16];
      end else if (cycle == 6'd10) begin
        square_i[chain] <= fifth[chain][15:0];
        square_q[chain] <= fifth[chain][31:16];
      end
    end

    // Form the square partial products
    always_ff @(posedge work_clk) begin
      square_i_high[chain] <= square_i[chain] * $signed(square_i[chain][15:8]);
      square_i_low[chain] <= square_i[chain] * $signed({1'b0, square_i[chain][7:0]});
      square_q_high[chain] <= square_q[chain] * $signed(square_q[chain][15:8]);
      square_q_low[chain] <= square_q[chain] * $signed({1'b0, square_q[chain][7:0]});
    end

    // Compress i*i + q*q to two terms and add the low 15 bits
    assign square_terms[chain][0] = 33'(square_i_high[chain]) << 8;
    assign square_terms[chain][1] = 33'(square_q_high[chain]) << 8;
    assign square_terms[chain][2] = 33'(square_i_low[chain]);
    assign square_terms[chain][3] = 33'(square_q_low[chain]);
    assign square_level1_sum[chain] = square_terms[chain][0] ^ square_terms[chain][1] ^ square_terms[chain][2];
    assign square_level1_majority[chain] = (square_terms[chain][0] & square_terms[chain][1]) | (square_terms[chain][0] & square_terms[chain][2]) | (square_terms[chain][1] & square_terms[chain][2]);
    assign square_level1_carry[chain] = {square_level1_majority[chain][31:0], 1'b0};
    assign square_level2_sum[chain] = square_level1_sum[chain] ^ square_level1_carry[chain] ^ square_terms[chain][3];
    assign square_level2_majority[chain] = (square_level1_sum[chain] & square_level1_carry[chain]) | (square_level1_sum[chain] & square_terms[chain][3]) | (square_level1_carry[chain] & square_terms[chain][3]);
    assign square_level2_carry[chain] = {square_level2_majority[chain][31:0], 1'b0};
    assign square_low[chain] = {1'b0, square_level2_sum[chain][14:0]} + {1'b0, square_level2_carry[chain][14:0]};

    always_ff @(posedge work_clk) begin
      square_carry_in[chain] <= square_low[chain][15];
      square_high_sum[chain] <= square_level2_sum[chain][32:15];
      square_high_carry[chain] <= square_level2_carry[chain][32:15];
    end

    // Add the high bits, (i*i + q*q) >> 15
    // The result of x stands from 6 to 11, of t3 from 12 to 13 and of t5
    // from 14 on.
    assign square_high[chain] = square_high_sum[chain] + square_high_carry[chain] + 18'(square_carry_in[chain]);

    always_ff @(posedge work_clk) begin
      square_sum[chain] <= square_high[chain][16:0];
    end

    // Take the power p of x, read by the scaler at 7 and 9
    assign power[chain] = square_sum[chain][16:1];

    // Scale x at 7 and t3 at 9 by p
    assign scale_i[chain] = scale_second ? third[chain][15:0] : x_i[chain];
    assign scale_q[chain] = scale_second ? third[chain][31:16] : x_q[chain];

    always_ff @(posedge work_clk) begin
      scale_i_high[chain] <= scale_i[chain] * $signed({1'b0, power[chain][15:8]});
      scale_i_low[chain] <= scale_i[chain] * $signed({1'b0, power[chain][7:0]});
      scale_q_high[chain] <= scale_q[chain] * $signed({1'b0, power[chain][15:8]});
      scale_q_low[chain] <= scale_q[chain] * $signed({1'b0, power[chain][7:0]});
    end

    // Shift the product right by 15
    // With p at most 2^15 the shifted product always fits in 16 bits, so the
    // saturation of t3 and t5 never acts and is left out.
    assign scaled_i[chain] = (32'(scale_i_high[chain]) << 8) + 32'(scale_i_low[chain]);
    assign scaled_q[chain] = (32'(scale_q_high[chain]) << 8) + 32'(scale_q_low[chain]);

    // Hold t3 from 8 and t5 from 10
    always_ff @(posedge work_clk) begin
      if (cycle == 6'd7) begin
        third[chain] <= {scaled_q[chain][30:15], scaled_i[chain][30:15]};
      end
      if (cycle == 6'd9) begin
        fifth[chain] <= {scaled_q[chain][30:15], scaled_i[chain][30:15]};
      end
    end

    // Place term t of chain c in group 3c + t
    assign terms[3 * chain] = {x_q[chain], x_i[chain]};
    assign terms[3 * chain + 1] = third[chain];
    assign terms[3 * chain + 2] = fifth[chain];

  end

  always_ff @(posedge work_clk) begin
    scale_second <= cycle == 6'd7;
  end

  // Take the new terms at 11, zero while the delay is not yet valid
  always_ff @(posedge tap_clk) begin
    for (int group = 0; group < GROUPS; group++) begin
      if (rst) begin
        fresh[group] <= '0;
      end else if (!tap_shift) begin
        fresh[group] <= taps_valid ? terms[group] : '0;
      end
    end
  end

  // Clear the tap lines at 11 on a restart, shift them in at 42
  // The shift waits for the end of the pass, so that taps hold u(n) and
  // fresh with the taps gives u(n + 1) throughout the pass.
  always_ff @(posedge tap_clk) begin
    for (int group = 0; group < GROUPS; group++) begin
      if (rst || (!tap_shift && taps_clear)) begin
        for (int tap = 0; tap < TAPS; tap++) begin
          taps[group][tap] <= '0;
        end
      end else if (tap_shift) begin
        taps[group][0] <= fresh[group];
        for (int tap = 1; tap < TAPS; tap++) begin
          taps[group][tap] <= taps[group][tap - 1];
        end
      end
    end
  end

  // Route tap 4l + k mod 4 of group k / 4 to pass k of lane l
  for (genvar lane = 0; lane < LANES; lane++) begin : g_choice
    for (genvar pass = 0; pass < PASSES; pass++) begin : g_pass
      localparam int TAP = 4 * lane + pass % 4;

      assign old_choice[lane][pass] = taps[pass / 4][TAP];

      if (TAP == 0) begin : g_fresh
        assign new_choice[lane][pass] = fresh[pass / 4];
      end else begin : g_line
        assign new_choice[lane][pass] = taps[pass / 4][TAP - 1];
      end
    end
  end

  // Step the regressor indices, u(n) from 12 and u(n + 1) from 16
  always_ff @(posedge work_clk) begin
    if (rst || cycle == 6'd10) begin
      old_index <= '0;
    end else if (old_index != 5'(PASSES - 1)) begin
      old_index <= old_index + 5'd1;
    end
  end

  always_ff @(posedge work_clk) begin
    if (rst || cycle == 6'd14) begin
      new_index <= '0;
    end else if (new_index != 5'(PASSES - 1)) begin
      new_index <= new_index + 5'd1;
    end
  end

  always_ff @(posedge work_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      regressor_old[lane] <= old_choice[lane][old_index];
      regressor_new[lane] <= new_choice[lane][new_index];
    end
  end

  // Add the energy of the six new terms at 7, 13 and 15
  always_ff @(posedge work_clk) begin
    if (cycle == 6'd6) begin
      energy_sum <= 19'(square_sum[0]) + 19'(square_sum[1]);
    end else if (cycle == 6'd12 || cycle == 6'd14) begin
      energy_sum <= energy_sum + 19'(square_sum[0]) + 19'(square_sum[1]);
    end
  end

  // Slide the energy window at 16, E(n + 1) over T samples
  assign energy_new = taps_valid ? energy_sum : '0;

  always_ff @(posedge work_clk) begin
    if (rst || (cycle == 6'd10 && taps_clear)) begin
      energy <= '0;
      for (int tap = 0; tap < TAPS; tap++) begin
        energy_line[tap] <= '0;
      end
    end else if (cycle == 6'd15) begin
      energy <= energy + 24'(energy_new) - 24'(energy_line[TAPS - 1]);
      energy_line[0] <= energy_new;
      for (int tap = 1; tap < TAPS; tap++) begin
        energy_line[tap] <= energy_line[tap - 1];
      end
    end
  end

  // Divide mu * 2^24 by E + 64, one quotient bit per cycle from 18 to 33
  // The quotient exceeds 16 bits exactly when mu * 2^8 >= E + 64, which is
  // checked at 18 instead of running the extra steps.
  assign remainder_shifted = {remainder[23:0], 1'b0};

  always_ff @(posedge work_clk) begin
    if (cycle == 6'd16) begin
      divisor <= energy + 24'd64;
      remainder <= {9'd0, step_size, 8'd0};
    end else if (cycle >= 6'd17 && cycle <= 6'd32) begin
      if (remainder_shifted >= {1'b0, divisor}) begin
        remainder <= remainder_shifted - {1'b0, divisor};
        quotient <= {quotient[14:0], 1'b1};
      end else begin
        remainder <= remainder_shifted;
        quotient <= {quotient[14:0], 1'b0};
      end
    end
  end

  always_ff @(posedge work_clk) begin
    if (rst) begin
      step_overflow <= 1'b0;
    end else if (cycle == 6'd17) begin
      step_overflow <= remainder >= {1'b0, divisor};
    end
  end

  // Hold nstep(n + 1) from 34
  always_ff @(posedge work_clk) begin
    if (rst) begin
      normalized_step <= '0;
    end else if (cycle == 6'd33) begin
      normalized_step <= step_overflow ? 16'hffff : quotient;
    end
  end

  // Capture e(n) at 9, zero for a slot without an error
  always_ff @(posedge work_clk) begin
    if (rst) begin
      error_core_i <= '0;
      error_core_q <= '0;
    end else if (cycle == 6'd8) begin
      error_core_i <= error_valid ? error_i : '0;
      error_core_q <= error_valid ? error_q : '0;
    end
  end

  // Form g(n) = e(n) nstep(n) >>> 10, partial products at 10
  always_ff @(posedge work_clk) begin
    error_i_high <= error_core_i * $signed({1'b0, normalized_step[15:8]});
    error_i_low <= error_core_i * $signed({1'b0, normalized_step[7:0]});
    error_q_high <= error_core_q * $signed({1'b0, normalized_step[15:8]});
    error_q_low <= error_core_q * $signed({1'b0, normalized_step[7:0]});
  end

  // Add and hold g(n) from 11
  assign scaled_error_i_full = (30'(error_i_high) << 8) + 30'(error_i_low);
  assign scaled_error_q_full = (30'(error_q_high) << 8) + 30'(error_q_low);

  always_ff @(posedge work_clk) begin
    if (rst) begin
      scaled_error_i <= '0;
      scaled_error_q <= '0;
    end else if (cycle == 6'd10) begin
      scaled_error_i <= scaled_error_i_full[29:10];
      scaled_error_q <= scaled_error_q_full[29:10];
    end
  end

endmodule
