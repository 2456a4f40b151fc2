// Two-stage synchronizer

module sync_cell (
  input  logic clk,
  input  logic clear_n,
  input  logic d,
  output logic q
);

  logic first_stage;

  // Clear both stages at once, resample on every edge
  always_ff @(posedge clk or negedge clear_n)
    if (!clear_n) begin
      first_stage <= 1'b0;
      q <= 1'b0;
    end else begin
      first_stage <= d;
      q <= first_stage;
    end

endmodule
