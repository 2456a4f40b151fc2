// Reference front end

module ref_frontend (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_enable,
  input  logic [11:0] ref_a_i,
  input  logic [11:0] ref_a_q,
  input  logic [11:0] ref_b_i,
  input  logic [11:0] ref_b_q,
  input  logic        ref_a_valid,
  input  logic        ref_b_valid,
  input  logic        start,
  input  logic [19:0] nco_word,
  output logic        word_valid,
  output logic [63:0] word
);

  localparam int PARTS = 4;
  localparam int DELAY_STAGES = 7;

  logic        [PARTS-1:0][11:0]        captured;
  logic        [1:0]                    captured_valid;
  logic        [DELAY_STAGES-1:0][47:0] delayed;
  logic                                 start_seen;
  logic                                 running;
  logic                                 primed;
  logic        [4:0]                    cycle;
  logic                                 comb_enable;
  logic                                 comb_first;
  logic                                 even_shift;
  logic                                 odd_shift;
  logic signed [11:0]                   cos_value;
  logic signed [12:0]                   cos_plus_sin;
  logic signed [12:0]                   sin_minus_cos;
  logic        [PARTS-1:0][13:0]        mixed;
  logic        [PARTS-1:0][15:0]        decimated;

  // Capture the pins, sample 32m + i at core cycle 2i + 2 of slot m
  always_ff @(posedge clk)
    if (rst) begin
      captured <= '0;
      captured_valid <= '0;
    end else begin
      captured <= {ref_b_q, ref_b_i, ref_a_q, ref_a_i};
      captured_valid <= {ref_b_valid, ref_a_valid};
    end

  // Zero the samples without valid, then delay them until the start is known
  // The start clears the filters at core cycle 16, just as sample 32m enters
  // the seventh stage, so no earlier sample reaches the new run.
  always_ff @(posedge clk)
    if (rst)
      delayed <= '0;
    else begin
      delayed[0][23:0] <= captured_valid[0] ? captured[1:0] : 24'd0;
      delayed[0][47:24] <= captured_valid[1] ? captured[3:2] : 24'd0;
      for (int k = 1; k < DELAY_STAGES; k++)
        delayed[k] <= delayed[k - 1];
    end

  // Register the start at core cycle 14
  always_ff @(posedge clk)
    if (rst)
      start_seen <= 1'b0;
    else
      start_seen <= start;

  // Count the clk_div2 cycles of the slot, cycle k beginning at core cycle 2k
  always_ff @(posedge clk)
    if (rst)
      cycle <= '0;
    else if (start_seen)
      cycle <= 5'd8;
    else
      cycle <= cycle + 5'd1;

  // Track the run and suppress the first word after a start
  always_ff @(posedge clk)
    if (rst) begin
      running <= 1'b0;
      primed <= 1'b0;
    end else if (start_seen) begin
      running <= 1'b1;
      primed <= 1'b0;
    end else if (odd_shift)
      primed <= 1'b1;

  // Decode the decimated-rate steps
  // Sample 32s + 31, the last of word w(s), reaches the mixer products at
  // core cycle 16 of slot s + 1 and the last integrator at 28, where it
  // completes v(2t + 1). The CIC output stands there in cycles 14 and 30. The
  // comb takes cycles 14 to 18 and 30 to 2, so q(2t + 1) is ready from core
  // cycle 38 and q(2t) from core cycle 6.
  assign comb_enable = running && (cycle[3:0] >= 4'd14 || cycle[3:0] <= 4'd2);
  assign comb_first = running && cycle[3:0] == 4'd14;
  assign even_shift = running && cycle == 5'd14;
  assign odd_shift = running && cycle == 5'd19;

  // Mix both chains with one NCO
  ref_nco u_nco (
    .clk          (clk),
    .rst          (rst),
    .restart      (start_seen),
    .nco_word     (nco_word),
    .cos_value    (cos_value),
    .cos_plus_sin (cos_plus_sin),
    .sin_minus_cos(sin_minus_cos)
  );

  ref_mixer u_mixer_a (
    .clk          (clk),
    .rst          (rst),
    .restart      (start_seen),
    .sample_i     (delayed[DELAY_STAGES-1][11:0]),
    .sample_q     (delayed[DELAY_STAGES-1][23:12]),
    .cos_value    (cos_value),
    .cos_plus_sin (cos_plus_sin),
    .sin_minus_cos(sin_minus_cos),
    .mixed_i      (mixed[0]),
    .mixed_q      (mixed[1])
  );

  ref_mixer u_mixer_b (
    .clk          (clk),
    .rst          (rst),
    .restart      (start_seen),
    .sample_i     (delayed[DELAY_STAGES-1][35:24]),
    .sample_q     (delayed[DELAY_STAGES-1][47:36]),
    .cos_value    (cos_value),
    .cos_plus_sin (cos_plus_sin),
    .sin_minus_cos(sin_minus_cos),
    .mixed_i      (mixed[2]),
    .mixed_q      (mixed[3])
  );

  // Decimate each part by 16
  for (genvar p = 0; p < PARTS; p++) begin : g_part
    ref_cic u_cic (
      .clk        (clk),
      .rst        (rst),
      .restart    (start_seen),
      .test_enable(test_enable),
      .sample     (mixed[p]),
      .comb_enable(comb_enable),
      .comb_first (comb_first),
      .decimated  (decimated[p])
    );
  end

  // Decimate by 2 and pack {b_q, b_i, a_q, a_i} at core cycle 40
  ref_halfband u_halfband (
    .clk        (clk),
    .rst        (rst),
    .restart    (start_seen),
    .test_enable(test_enable),
    .even_shift (even_shift),
    .odd_shift  (odd_shift),
    .decimated  (decimated),
    .word       (word)
  );

  // Flag the word from core cycle 40 to 42
  always_ff @(posedge clk)
    if (rst)
      word_valid <= 1'b0;
    else
      word_valid <= odd_shift && primed;

endmodule
