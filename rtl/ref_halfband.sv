// Halfband decimator

module ref_halfband (
  input  logic             clk,
  input  logic             rst,
  input  logic             restart,
  input  logic             test_enable,
  input  logic             even_shift,
  input  logic             odd_shift,
  input  logic [3:0][15:0] decimated,
  output logic [3:0][15:0] word
);

  localparam int PARTS = 4;
  localparam int ODD_TAPS = 5;
  localparam logic [4:0] IDLE = 5'd24;

  logic        [4:0]             step;
  logic                          busy;
  logic        [2:0]             tap;
  logic        [1:0]             part;
  logic        [PARTS-1:0][15:0] ring_head;
  logic        [PARTS-1:0][15:0] even_recent;
  logic        [PARTS-1:0][15:0] even_older;
  logic signed [15:0]            operand;
  logic signed [9:0]             coefficient;
  logic                          product_clk;
  logic signed [25:0]            product;
  logic                          product_valid;
  logic        [1:0]             product_part;
  logic                          product_first;
  logic        [25:0]            accumulated;
  logic        [PARTS-1:0][25:0] partial;
  logic        [PARTS-1:0][15:0] result;
  logic                          even_clk;
  logic                          word_clk;

  // Count 24 multiply steps after each odd shift, tap-major over the parts
  // The steps take cycles 20 to 31 and 0 to 11, and the last partial sum is
  // ready at core cycle 26, ahead of the word at core cycle 40.
  always_ff @(posedge clk)
    if (rst || restart)
      step <= IDLE;
    else if (odd_shift)
      step <= '0;
    else if (busy)
      step <= step + 5'd1;

  assign busy = step < IDLE;
  assign tap = step[4:2];
  assign part = step[1:0];

  // Pick the tap and its weight
  // The centre tap q(2t - 4) is the older even sample. The odd ring is read
  // at its head and rotated after each of its five steps, so it shows
  // q(2t - 1), q(2t - 9), q(2t - 7), q(2t - 5) and q(2t - 3) in turn.
  assign operand = (tap == 3'd0) ? even_older[part] : ring_head[part];

  always_comb
    case (tap)
      3'd0: coefficient = 10'sd256;
      3'd1: coefficient = -10'sd25;
      3'd2: coefficient = 10'sd3;
      3'd3: coefficient = -10'sd25;
      default: coefficient = 10'sd150;
    endcase

  // Multiply one tap per cycle
  clock_gate u_product_gate (
    .clk        (clk),
    .enable     (busy || rst || restart),
    .test_enable(test_enable),
    .gated_clk  (product_clk)
  );

  always_ff @(posedge product_clk)
    if (rst || restart)
      product <= '0;
    else
      product <= operand * coefficient;

  always_ff @(posedge clk)
    if (rst || restart) begin
      product_valid <= 1'b0;
      product_part <= '0;
      product_first <= 1'b0;
    end else begin
      product_valid <= busy;
      product_part <= part;
      product_first <= (tap == 3'd0);
    end

  // Accumulate into the partial sum of the part
  assign accumulated = (product_first ? 26'd0 : partial[product_part]) + product;

  for (genvar p = 0; p < PARTS; p++) begin : g_part
    logic                      partial_clk;
    logic        [25:0]        partial_sum;
    logic                      ring_clk;
    logic [ODD_TAPS-1:0][15:0] ring;
    logic signed [25:0]        total;

    clock_gate u_partial_gate (
      .clk        (clk),
      .enable     ((product_valid && product_part == 2'(p)) || rst || restart),
      .test_enable(test_enable),
      .gated_clk  (partial_clk)
    );

    always_ff @(posedge partial_clk)
      if (rst || restart)
        partial_sum <= '0;
      else
        partial_sum <= accumulated;

    assign partial[p] = partial_sum;

    // Shift a new odd sample in at core cycle 40, or rotate the ring
    clock_gate u_ring_gate (
      .clk        (clk),
      .enable     (odd_shift || (busy && part == 2'(p) && tap != 3'd0) || rst || restart),
      .test_enable(test_enable),
      .gated_clk  (ring_clk)
    );

    always_ff @(posedge ring_clk)
      if (rst || restart)
        ring <= '0;
      else begin
        ring[0] <= odd_shift ? decimated[p] : ring[ODD_TAPS-1];
        for (int k = 1; k < ODD_TAPS; k++)
          ring[k] <= ring[k - 1];
      end

    assign ring_head[p] = ring[0];

    // Add the newest tap and drop 9 bits
    // The CIC response is non-negative with gain 2^20, so q stays within
    // 16,376 and the result within 19,575. The saturation to 16 bits can
    // never act and is left out.
    assign total = signed'(partial_sum) + 26'sd3 * signed'(decimated[p]);
    assign result[p] = total[24:9];
  end

  // Keep the last two even samples, shifting at core cycle 30
  clock_gate u_even_gate (
    .clk        (clk),
    .enable     (even_shift || rst || restart),
    .test_enable(test_enable),
    .gated_clk  (even_clk)
  );

  always_ff @(posedge even_clk)
    if (rst || restart) begin
      even_recent <= '0;
      even_older <= '0;
    end else begin
      even_recent <= decimated;
      even_older <= even_recent;
    end

  // Register the word at core cycle 40
  clock_gate u_word_gate (
    .clk        (clk),
    .enable     (odd_shift || rst || restart),
    .test_enable(test_enable),
    .gated_clk  (word_clk)
  );

  always_ff @(posedge word_clk)
    if (rst || restart)
      word <= '0;
    else
      word <= result;

endmodule
