// Carry-save adder tree

module carry_save_tree #(
  parameter int WIDTH = 46,
  parameter int COUNT = 6
) (
  input  logic [COUNT-1:0][WIDTH-1:0] terms,
  input  logic [COUNT/3-1:0]          ones,
  output logic [WIDTH-1:0]            sum,
  output logic [WIDTH-1:0]            carry
);

  // Count the vectors left after a number of levels
  function automatic int remaining(input int levels);
    int count;
    count = COUNT;
    for (int level = 0; level < levels; level++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  // Count the levels down to two vectors
  function automatic int depth();
    int levels;
    levels = 0;
    while (remaining(levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = depth();

  // Reduce three vectors to two with full adders at every level
  // The low bit of each first-level carry is free and adds ones, which
  // completes the negation of inverted terms.
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int INPUTS = remaining(level);
    localparam int ADDERS = INPUTS / 3;

    logic [WIDTH-1:0] inputs [INPUTS];
    logic [WIDTH-1:0] outputs [remaining(level + 1)];

    for (genvar term = 0; term < INPUTS; term++) begin : g_input
      if (level == 0) begin : g_first
        assign inputs[term] = terms[term];
      end else begin : g_next
        assign inputs[term] = g_level[level - 1].outputs[term];
      end
    end

    for (genvar adder = 0; adder < ADDERS; adder++) begin : g_adder
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;
      logic [WIDTH-1:0] majority;
      logic             low;

      assign a = inputs[3 * adder];
      assign b = inputs[3 * adder + 1];
      assign c = inputs[3 * adder + 2];
      assign majority = (a & b) | (a & c) | (b & c);
      assign outputs[2 * adder] = a ^ b ^ c;
      assign outputs[2 * adder + 1] = {majority[WIDTH-2:0], low};

      if (level == 0) begin : g_one
        assign low = ones[adder];
      end else begin : g_zero
        assign low = 1'b0;
      end
    end

    for (genvar term = 3 * ADDERS; term < INPUTS; term++) begin : g_pass
      assign outputs[2 * ADDERS + term - 3 * ADDERS] = inputs[term];
    end
  end

  assign sum = g_level[LEVELS - 1].outputs[0];
  assign carry = g_level[LEVELS - 1].outputs[1];

endmodule
