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
  logic [15:0]               square_i [2];
  logic [15:0]               square_q [2];
  logic [32:0]               square_i_sum [2];
  logic [32:0]               square_i_carry [2];
  logic [32:0]               square_q_sum [2];
  logic [32:0]               square_q_carry [2];
  logic [3:0][32:0]          square_products [2];
  logic [32:0]               square_level_sum [2];
  logic [32:0]               square_level_carry [2];
  logic [15:0]               square_low [2];
  logic                      square_carry_in [2];
  logic [17:0]               square_high_sum [2];
  logic [17:0]               square_high_carry [2];
  logic [18:0]               square_high [2];
  logic [16:0]               square_sum [2];
  logic [15:0]               power [2];

  logic                      scale_second;
  logic [15:0]               scale_i [2];
  logic [15:0]               scale_q [2];
  logic [31:0]               scale_i_sum [2];
  logic [31:0]               scale_i_carry [2];
  logic [31:0]               scale_q_sum [2];
  logic [31:0]               scale_q_carry [2];
  logic [31:0]               scale_i_vectors [2][2];
  logic [31:0]               scale_q_vectors [2][2];
  logic [15:0]               scaled_i [2];
  logic [15:0]               scaled_q [2];
  logic [15:0]               scaled_i_low [2];
  logic [15:0]               scaled_q_low [2];
  logic [15:0]               scaled_i_plain [2];
  logic [15:0]               scaled_q_plain [2];
  logic [15:0]               scaled_i_raised [2];
  logic [15:0]               scaled_q_raised [2];
  logic [31:0]               third [2];
  logic [31:0]               fifth [2];
  logic [31:0]               terms [GROUPS];

  logic [31:0]               fresh [GROUPS];
  logic [31:0]               taps [GROUPS][TAPS];
  logic [4:0]                old_index;
  logic [4:0]                new_index;
  logic [31:0]               old_choice [LANES][PASSES];
  logic [31:0]               new_choice [LANES][PASSES];

  logic [17:0]               energy_pair;
  logic [18:0]               energy_sum;
  logic                      energy_sum_carry;
  logic [10:0]               energy_sum_low_next;
  logic [9:0]                energy_sum_high_next;
  logic [18:0]               energy_new;
  logic signed [19:0]        energy_difference;
  logic [18:0]               energy_line [TAPS];
  logic [23:0]               energy;
  logic [12:0]               energy_low;
  logic [12:0]               energy_high;
  logic                      energy_carry;

  logic [23:0]               divisor;
  logic [24:0]               remainder;
  logic [24:0]               remainder_shifted;
  logic [13:0]               remainder_low;
  logic [13:0]               remainder_high;
  logic [12:0]               remainder_difference;
  logic                      remainder_borrow;
  logic [15:0]               quotient;
  logic                      step_overflow;
  logic [15:0]               normalized_step;

  logic signed [13:0]        error_core_i;
  logic signed [13:0]        error_core_q;
  logic [29:0]               error_i_wide;
  logic [29:0]               error_q_wide;
  logic [29:0]               error_i_sum;
  logic [29:0]               error_i_carry;
  logic [29:0]               error_q_sum;
  logic [29:0]               error_q_carry;
  logic [29:0]               error_vectors [4];
  logic [29:0]               scaled_error_i_full;
  logic [29:0]               scaled_error_q_full;

  // Open the work clock for edges 3 to 55
  // A compare rather than a start cycle, so that the work clock also runs in
  // the first slot, whose cycle count starts at 5.
  always_ff @(posedge clk) begin
    if (rst) begin
      work_enable <= 1'b0;
    end else begin
      work_enable <= running && cycle >= 6'd1 && cycle <= 6'd53;
    end
  end

  assign work_gate_enable = work_enable | rst;

  clock_gate u_work_gate (
    .clk(clk),
    .enable(work_gate_enable),
    .test_enable(test_enable),
    .gated_clk(work_clk)
  );

  // Open the tap clock at edge 11 for the new terms and edge 42 for the shift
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

    // Square i and q in carry-save form at 4, 10 and 12
    carry_save_multiplier #(
      .WIDTH(33)
    ) u_square_i (
      .multiplicand(33'($signed(square_i[chain]))),
      .multiplier(square_i[chain]),
      .addend('0),
      .sum(square_i_sum[chain]),
      .carry(square_i_carry[chain])
    );

    carry_save_multiplier #(
      .WIDTH(33)
    ) u_square_q (
      .multiplicand(33'($signed(square_q[chain]))),
      .multiplier(square_q[chain]),
      .addend('0),
      .sum(square_q_sum[chain]),
      .carry(square_q_carry[chain])
    );

    always_ff @(posedge work_clk) begin
      square_products[chain] <= {square_q_carry[chain], square_q_sum[chain], square_i_carry[chain], square_i_sum[chain]};
    end

    // Sum i*i + q*q and add the low 15 bits
    carry_save_tree #(
      .WIDTH(33),
      .COUNT(4)
    ) u_square_tree (
      .terms(square_products[chain]),
      .ones('0),
      .sum(square_level_sum[chain]),
      .carry(square_level_carry[chain])
    );

    assign square_low[chain] = {1'b0, square_level_sum[chain][14:0]} + {1'b0, square_level_carry[chain][14:0]};

    always_ff @(posedge work_clk) begin
      square_carry_in[chain] <= square_low[chain][15];
      square_high_sum[chain] <= square_level_sum[chain][32:15];
      square_high_carry[chain] <= square_level_carry[chain][32:15];
    end

    // Add the high bits, (i*i + q*q) >> 15
    // The carry enters through an extra low bit to keep a two-operand add.
    // The result of x stands from 6 to 11, of t3 from 12 to 13 and of t5
    // from 14 on.
    assign square_high[chain] = {square_high_sum[chain], 1'b1} + {square_high_carry[chain], square_carry_in[chain]};

    always_ff @(posedge work_clk) begin
      square_sum[chain] <= square_high[chain][17:1];
    end

    // Take the power p of x, read by the scaler at 7 and 9
    assign power[chain] = square_sum[chain][16:1];

    // Scale x at 7 and t3 at 9 by p
    assign scale_i[chain] = scale_second ? third[chain][15:0] : x_i[chain];
    assign scale_q[chain] = scale_second ? third[chain][31:16] : x_q[chain];

    carry_save_multiplier #(
      .WIDTH(32),
      .SIGNED(1'b0)
    ) u_scale_i (
      .multiplicand(32'($signed(scale_i[chain]))),
      .multiplier(power[chain]),
      .addend('0),
      .sum(scale_i_sum[chain]),
      .carry(scale_i_carry[chain])
    );

    carry_save_multiplier #(
      .WIDTH(32),
      .SIGNED(1'b0)
    ) u_scale_q (
      .multiplicand(32'($signed(scale_q[chain]))),
      .multiplier(power[chain]),
      .addend('0),
      .sum(scale_q_sum[chain]),
      .carry(scale_q_carry[chain])
    );

    always_ff @(posedge work_clk) begin
      scale_i_vectors[chain][0] <= scale_i_sum[chain];
      scale_i_vectors[chain][1] <= scale_i_carry[chain];
      scale_q_vectors[chain][0] <= scale_q_sum[chain];
      scale_q_vectors[chain][1] <= scale_q_carry[chain];
    end

    // Add and shift the product right by 15
    // With p at most 2^15 the shifted product always fits in 16 bits, so the
    // saturation of t3 and t5 never acts and is left out.
    // Select the upper half by the carry out of the lower 15 bits, so that
    // no carry ripples through all 31 bits in one cycle.
    assign scaled_i_low[chain] = {1'b0, scale_i_vectors[chain][0][14:0]} + {1'b0, scale_i_vectors[chain][1][14:0]};
    assign scaled_q_low[chain] = {1'b0, scale_q_vectors[chain][0][14:0]} + {1'b0, scale_q_vectors[chain][1][14:0]};
    assign scaled_i_plain[chain] = scale_i_vectors[chain][0][30:15] + scale_i_vectors[chain][1][30:15];
    assign scaled_q_plain[chain] = scale_q_vectors[chain][0][30:15] + scale_q_vectors[chain][1][30:15];
    assign scaled_i_raised[chain] = scale_i_vectors[chain][0][30:15] + scale_i_vectors[chain][1][30:15] + 16'd1;
    assign scaled_q_raised[chain] = scale_q_vectors[chain][0][30:15] + scale_q_vectors[chain][1][30:15] + 16'd1;
    assign scaled_i[chain] = scaled_i_low[chain][15] ? scaled_i_raised[chain] : scaled_i_plain[chain];
    assign scaled_q[chain] = scaled_q_low[chain][15] ? scaled_q_raised[chain] : scaled_q_plain[chain];

    // Hold t3 from 8 and t5 from 10
    always_ff @(posedge work_clk) begin
      if (cycle == 6'd7) begin
        third[chain] <= {scaled_q[chain], scaled_i[chain]};
      end
      if (cycle == 6'd9) begin
        fifth[chain] <= {scaled_q[chain], scaled_i[chain]};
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

  // Shift the tap lines at 42, or clear them there on a restart
  // The shift waits for the end of the pass, so that taps hold u(n) and
  // fresh with the taps gives u(n + 1) throughout the pass. A restart keeps
  // u(n) for the update of its own slot; u(n + 1) then reads zero.
  always_ff @(posedge tap_clk) begin
    for (int group = 0; group < GROUPS; group++) begin
      if (rst || (tap_shift && taps_clear)) begin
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

  // Step the regressor indices, u(n) from 12 and u(n + 1) from 18
  // After a restart u(n + 1) is zero.
  always_ff @(posedge work_clk) begin
    if (rst || cycle == 6'd10) begin
      old_index <= '0;
    end else if (old_index != 5'(PASSES - 1)) begin
      old_index <= old_index + 5'd1;
    end
  end

  always_ff @(posedge work_clk) begin
    if (rst || cycle == 6'd16) begin
      new_index <= '0;
    end else if (new_index != 5'(PASSES - 1)) begin
      new_index <= new_index + 5'd1;
    end
  end

  always_ff @(posedge work_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      regressor_old[lane] <= old_choice[lane][old_index];
      regressor_new[lane] <= taps_clear ? '0 : new_choice[lane][new_index];
    end
  end

  // Pair the energies of both chains, x from 7, t3 from 13 and t5 from 15
  always_ff @(posedge work_clk) begin
    energy_pair <= 18'(square_sum[0]) + 18'(square_sum[1]);
  end

  // Add the energy of the six new terms at 8, 14 and 16
  // Each high half follows its low half one cycle later with the carry,
  // which works because the pair of t3 stands from 13 to 14 and that of t5
  // from 15 on.
  assign energy_sum_low_next = {1'b0, energy_sum[9:0]} + {1'b0, energy_pair[9:0]};
  assign energy_sum_high_next = {energy_sum[18:10], 1'b1} + {1'b0, energy_pair[17:10], energy_sum_carry};

  always_ff @(posedge work_clk) begin
    if (cycle == 6'd7) begin
      energy_sum <= 19'(energy_pair);
      energy_sum_carry <= 1'b0;
    end else if (cycle == 6'd13 || cycle == 6'd15) begin
      energy_sum[9:0] <= energy_sum_low_next[9:0];
      energy_sum_carry <= energy_sum_low_next[10];
    end else if (cycle == 6'd14 || cycle == 6'd16) begin
      energy_sum[18:10] <= energy_sum_high_next[9:1];
    end
  end

  // Slide the energy window over T samples, E(n + 1) at 21
  // The new energy is masked at 18, the difference formed at 19.
  always_ff @(posedge work_clk) begin
    if (cycle == 6'd17) begin
      energy_new <= taps_valid ? energy_sum : '0;
    end
    if (cycle == 6'd18) begin
      energy_difference <= $signed({1'b0, energy_new}) - $signed({1'b0, energy_line[TAPS - 1]});
    end
  end

  // Add the low half at 20 and the high half at 21
  assign energy_low = {1'b0, energy[11:0]} + {1'b0, energy_difference[11:0]};
  assign energy_high = {energy[23:12], 1'b1} + {12'($signed(energy_difference[19:12])), energy_carry};

  always_ff @(posedge work_clk) begin
    if (rst || (cycle == 6'd10 && taps_clear)) begin
      energy <= '0;
      energy_carry <= 1'b0;
      for (int tap = 0; tap < TAPS; tap++) begin
        energy_line[tap] <= '0;
      end
    end else if (cycle == 6'd19) begin
      energy[11:0] <= energy_low[11:0];
      energy_carry <= energy_low[12];
      energy_line[0] <= energy_new;
      for (int tap = 1; tap < TAPS; tap++) begin
        energy_line[tap] <= energy_line[tap - 1];
      end
    end else if (cycle == 6'd20) begin
      energy[23:12] <= energy_high[12:1];
    end
  end

  // Divide mu * 2^24 by E + 64, one quotient bit every second cycle from 23 to 54
  // Each step subtracts the low 13 bits in one cycle, then the high bits with
  // the borrow, and keeps or drops the difference, so no stage holds more
  // than about half the carry chain. The quotient exceeds 16 bits exactly
  // when mu * 2^8 >= E + 64, which is checked at 23 instead of running the
  // extra steps.
  assign remainder_shifted = {remainder[23:0], 1'b0};
  assign remainder_low = {1'b0, remainder_shifted[12:0]} - {1'b0, divisor[12:0]};
  assign remainder_high = {1'b0, remainder_shifted[24:13], 1'b0} - {2'b00, divisor[23:13], remainder_borrow};

  always_ff @(posedge work_clk) begin
    if (cycle == 6'd21) begin
      divisor <= energy + 24'd64;
      remainder <= {9'd0, step_size, 8'd0};
    end else if (cycle >= 6'd22 && cycle <= 6'd53) begin
      if (!cycle[0]) begin
        remainder_difference <= remainder_low[12:0];
        remainder_borrow <= remainder_low[13];
      end else if (!remainder_high[13]) begin
        remainder <= {remainder_high[12:1], remainder_difference};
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
    end else if (cycle == 6'd22) begin
      step_overflow <= remainder >= {1'b0, divisor};
    end
  end

  // Hold nstep(n + 1) from 55
  always_ff @(posedge work_clk) begin
    if (rst) begin
      normalized_step <= '0;
    end else if (cycle == 6'd54) begin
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

  // Form g(n) = e(n) nstep(n) >>> 10, carry-save products at 10
  assign error_i_wide = 30'($signed(error_core_i));
  assign error_q_wide = 30'($signed(error_core_q));

  carry_save_multiplier #(
    .WIDTH(30),
    .SIGNED(1'b0)
  ) u_error_i (
    .multiplicand(error_i_wide),
    .multiplier(normalized_step),
    .addend('0),
    .sum(error_i_sum),
    .carry(error_i_carry)
  );

  carry_save_multiplier #(
    .WIDTH(30),
    .SIGNED(1'b0)
  ) u_error_q (
    .multiplicand(error_q_wide),
    .multiplier(normalized_step),
    .addend('0),
    .sum(error_q_sum),
    .carry(error_q_carry)
  );

  always_ff @(posedge work_clk) begin
    error_vectors[0] <= error_i_sum;
    error_vectors[1] <= error_i_carry;
    error_vectors[2] <= error_q_sum;
    error_vectors[3] <= error_q_carry;
  end

  // Add and hold g(n) from 11
  assign scaled_error_i_full = error_vectors[0] + error_vectors[1];
  assign scaled_error_q_full = error_vectors[2] + error_vectors[3];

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
