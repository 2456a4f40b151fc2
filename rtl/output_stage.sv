// Output stage

module output_stage (
  input  logic        clk,
  input  logic        rst,
  input  logic [11:0] rx_i,
  input  logic [11:0] rx_q,
  input  logic        rx_type,
  input  logic        rx_valid,
  output logic [11:0] word_i,
  output logic [11:0] word_q,
  output logic        word_type,
  output logic        word_valid,
  input  logic        slot_edge,
  input  logic        sample_accept,
  input  logic        enable_now,
  input  logic        estimate_capture,
  input  logic [15:0] estimate_i,
  input  logic [15:0] estimate_q,
  output logic [13:0] clean_i,
  output logic [13:0] clean_q,
  output logic        clean_valid,
  output logic [13:0] error_i,
  output logic [13:0] error_q,
  output logic        error_valid
);

  logic signed [15:0] held_i;
  logic signed [15:0] held_q;
  logic signed [13:0] scaled_i;
  logic signed [13:0] scaled_q;
  logic signed [16:0] difference_i;
  logic signed [16:0] difference_q;
  logic [13:0]        result_i;
  logic [13:0]        result_q;

  // Limit to 14 bits
  function automatic logic [13:0] saturate_14(input logic signed [16:0] value);
    if (value[16:13] != {4{value[16]}}) begin
      return value[16] ? 14'h2000 : 14'h1fff;
    end
    return value[13:0];
  endfunction

  // Capture the RX word, at 4 for a sample
  always_ff @(posedge clk) begin
    if (rst) begin
      word_i <= '0;
      word_q <= '0;
      word_type <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      word_i <= rx_i;
      word_q <= rx_q;
      word_type <= rx_type;
      word_valid <= rx_valid;
    end
  end

  // Capture y(n) at 52 of slot n - 1
  always_ff @(posedge clk) begin
    if (rst) begin
      held_i <= '0;
      held_q <= '0;
    end else if (estimate_capture) begin
      held_i <= estimate_i;
      held_q <= estimate_q;
    end
  end

  // Subtract the estimate from 4 rx
  assign scaled_i = {word_i, 2'b00};
  assign scaled_q = {word_q, 2'b00};
  assign difference_i = scaled_i - held_i;
  assign difference_q = scaled_q - held_q;
  assign result_i = enable_now ? saturate_14(difference_i) : scaled_i;
  assign result_q = enable_now ? saturate_14(difference_q) : scaled_q;

  // Register the cleaned sample at 8
  always_ff @(posedge clk) begin
    if (rst) begin
      clean_i <= '0;
      clean_q <= '0;
      clean_valid <= 1'b0;
    end else begin
      clean_valid <= sample_accept;
      if (sample_accept) begin
        clean_i <= result_i;
        clean_q <= result_q;
      end
    end
  end

  // Hold e(n) for the core, zero without a sample or while disabled
  always_ff @(posedge clk) begin
    if (rst) begin
      error_i <= '0;
      error_q <= '0;
      error_valid <= 1'b0;
    end else if (slot_edge) begin
      error_i <= result_i;
      error_q <= result_q;
      error_valid <= sample_accept && enable_now;
    end
  end

endmodule
