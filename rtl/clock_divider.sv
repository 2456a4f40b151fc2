// Clock divider

module clock_divider (
  input  logic clk_core,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic div_sync,
  input  logic rst,
  output logic clk_root,
  output logic clk_div2,
  output logic clk_div4
);

  logic       sync_captured;
  logic [1:0] phase;
  logic [1:0] phase_next;
  logic [1:0] count;
  logic [1:0] count_step;
  logic       div2_level;

  // Select the root clock
  clock_mux u_root_mux (
    .clk0   (clk_core),
    .clk1   (scan_clk),
    .select (test_mode),
    .clk_out(clk_root)
  );

  // Capture div_sync on the root tree at E0
  // These three registers are never reset, so the divided clocks keep
  // running while the domain resets clear.
  always_ff @(posedge clk_root)
    sync_captured <= div_sync;

  // Load the phase with 3 at E0 + 1, count up otherwise
  assign phase_next = sync_captured ? 2'd3 : phase + 2'd1;

  always_ff @(posedge clk_root)
    phase <= phase_next;

  // Load the count in reset, step it only in step with the phase
  assign count_step = count + 2'd1;

  // Update the count with a blocking assignment, so that in simulation the
  // divided clocks rise before any register on the root takes its new value,
  // as in silicon. Only the step logic and the clock multiplexers read it.
  always_ff @(posedge clk_root)
    if (rst && sync_captured)
      count = 2'd3;
    else if (count_step == phase_next)
      count = count_step;

  // Derive both clocks so that they rise as count steps from 1 to 2
  assign div2_level = ~count[0];

  clock_mux u_div2_mux (
    .clk0   (div2_level),
    .clk1   (clk_root),
    .select (test_mode),
    .clk_out(clk_div2)
  );

  clock_mux u_div4_mux (
    .clk0   (count[1]),
    .clk1   (clk_root),
    .select (test_mode),
    .clk_out(clk_div4)
  );

endmodule
