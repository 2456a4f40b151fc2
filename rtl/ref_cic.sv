// CIC decimator

module ref_cic (
  input  logic               clk,
  input  logic               rst,
  input  logic               restart,
  input  logic               test_enable,
  input  logic signed [13:0] sample,
  input  logic               comb_enable,
  input  logic               comb_first,
  output logic signed [15:0] decimated
);

  localparam int ORDER = 5;

  logic [ORDER-1:0][33:0] integrator;
  logic [ORDER-1:0][33:0] comb_history;
  logic [33:0]            minuend;
  logic [33:0]            difference;
  logic                   comb_clk;

  // Integrate every sample, one adder per stage, wrapping at 34 bits
  always_ff @(posedge clk)
    if (rst || restart)
      integrator <= '0;
    else begin
      integrator[0] <= integrator[0] + 34'(sample);
      for (int k = 1; k < ORDER; k++)
        integrator[k] <= integrator[k] + integrator[k - 1];
    end

  // Gate the comb to its five steps per decimated sample
  clock_gate u_comb_gate (
    .clk        (clk),
    .enable     (comb_enable || rst || restart),
    .test_enable(test_enable),
    .gated_clk  (comb_clk)
  );

  // Run the five comb stages on one subtractor
  // The history rotates by one at every step, so its head is always the
  // previous value of the stage being formed, and after five steps it holds
  // the new values in order.
  assign minuend = comb_first ? integrator[ORDER-1] : difference;

  always_ff @(posedge comb_clk)
    if (rst || restart) begin
      comb_history <= '0;
      difference <= '0;
    end else begin
      difference <= minuend - comb_history[0];
      for (int k = 0; k < ORDER - 1; k++)
        comb_history[k] <= comb_history[k + 1];
      comb_history[ORDER-1] <= minuend;
    end

  // Drop 18 bits of the CIC gain
  assign decimated = difference[33:18];

endmodule
