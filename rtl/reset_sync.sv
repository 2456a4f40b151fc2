// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst
);

  logic released;

  // Assert at once, release two edges after rst_n rises
  sync_cell u_sync (
    .clk    (clk),
    .clear_n(rst_n),
    .d      (1'b1),
    .q      (released)
  );

  // Bypass the synchronizer in test mode
  assign rst = test_mode ? ~rst_n : ~released;

endmodule
