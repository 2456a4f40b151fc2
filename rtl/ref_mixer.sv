// Reference mixer

module ref_mixer (
  input  logic               clk,
  input  logic               rst,
  input  logic               restart,
  input  logic signed [11:0] sample_i,
  input  logic signed [11:0] sample_q,
  input  logic signed [11:0] cos_value,
  input  logic signed [12:0] cos_plus_sin,
  input  logic signed [12:0] sin_minus_cos,
  output logic signed [13:0] mixed_i,
  output logic signed [13:0] mixed_q
);

  logic signed [12:0] sample_sum;
  logic signed [24:0] product_common;
  logic signed [24:0] product_q;
  logic signed [24:0] product_i;
  logic signed [24:0] sum_i;
  logic signed [24:0] sum_q;

  // Multiply by exp(-j phase) with three multipliers
  // c (ri + rq) + rq (s - c) gives ri c + rq s, and c (ri + rq) - ri (c + s)
  // gives rq c - ri s, exactly.
  assign sample_sum = sample_i + sample_q;

  always_ff @(posedge clk)
    if (rst || restart) begin
      product_common <= '0;
      product_q <= '0;
      product_i <= '0;
    end else begin
      product_common <= sample_sum * cos_value;
      product_q <= sample_q * sin_minus_cos;
      product_i <= sample_i * cos_plus_sin;
    end

  // Add the products and drop 11 bits
  assign sum_i = product_common + product_q;
  assign sum_q = product_common - product_i;

  always_ff @(posedge clk)
    if (rst || restart) begin
      mixed_i <= '0;
      mixed_q <= '0;
    end else begin
      mixed_i <= sum_i[24:11];
      mixed_q <= sum_q[24:11];
    end

endmodule
