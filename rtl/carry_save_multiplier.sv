// Carry-save multiplier

module carry_save_multiplier #(
  parameter int WIDTH = 46,
  parameter int ROWS = 16,
  parameter bit SIGNED = 1'b1
) (
  input  logic [WIDTH-1:0] multiplicand,
  input  logic [ROWS-1:0]  multiplier,
  input  logic [WIDTH-1:0] addend,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  localparam int ADDERS = (ROWS + 1) / 3;

  logic [ROWS:0][WIDTH-1:0] rows;
  logic [ADDERS-1:0]        ones;

  // Form one row per multiplier bit, the addend as one more
  // A signed multiplier weighs its top bit negative, so that row is inverted
  // and its missing one enters as a free carry bit of the tree.
  for (genvar row = 0; row < ROWS; row++) begin : g_row
    if (SIGNED && row == ROWS - 1) begin : g_negative
      assign rows[row] = multiplier[row] ? ~(multiplicand << row) : '0;
    end else begin : g_positive
      assign rows[row] = multiplier[row] ? multiplicand << row : '0;
    end
  end

  assign rows[ROWS] = addend;

  if (SIGNED) begin : g_signed
    assign ones = ADDERS'(multiplier[ROWS-1]);
  end else begin : g_unsigned
    assign ones = '0;
  end

  // Reduce the rows to a sum and a carry vector
  carry_save_tree #(
    .WIDTH(WIDTH),
    .COUNT(ROWS + 1)
  ) u_tree (
    .terms(rows),
    .ones(ones),
    .sum(sum),
    .carry(carry)
  );

endmodule
