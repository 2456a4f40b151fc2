// Scan capture testbench

`timescale 1ns/1ps

module scan_capture_tb;

  `include "chains.svh"

  // Patterns
  // The release pattern shifts with rst_n low, which clears the reset
  // synchronizers, and captures with rst_n high. Only the test-mode bypass
  // can then release the domains at the capture edge. The reset pattern
  // captures with rst_n low.
  localparam int PATTERNS = 2;
  localparam int REPORTED = 10;

  function automatic string pattern_name(int pattern);
    return pattern == 0 ? "release" : "reset";
  endfunction

  function automatic logic shift_level(int pattern);
    return pattern != 0;
  endfunction

  function automatic logic capture_level(int pattern);
    return pattern == 0;
  endfunction

  logic scan_clk = 1'b0;
  logic reference_clock = 1'b0;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic rst_n = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;

  `include "dut.svh"

  logic [LONGEST-1:0] load_parity [CHAINS];
  logic [LONGEST-1:0] unload_parity [CHAINS];
  logic [LONGEST-1:0] stream [CHAINS];
  logic [LONGEST-1:0] loaded [CHAINS];
  logic [LONGEST-1:0] expected_a [CHAINS];
  logic [LONGEST-1:0] expected_b [CHAINS];
  logic [LONGEST-1:0] unloaded [CHAINS];
  logic fill [FILLED + 1];
  int selected [PATTERNS];
  int selected_count = 0;
  int unsigned seed = 1;
  int spacing = 1;
  int unsigned state;
  string folder;
  int compared = 0;
  int mismatched = 0;
  int unknown = 0;
  int undefined = 0;
  int undecided = 0;
  int output_mismatches = 0;
  int gates_closed = 0;
  int reported = 0;

  // Step the xorshift generator
  function automatic logic [31:0] random_word();
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic logic random_bit();
    logic [31:0] word;
    word = random_word();
    return word[7];
  endfunction

  `include "capture.svh"
  `include "names.svh"

  // Capture one pattern in the netlist and in both references
  task automatic capture(int pattern);
    int closed;
    for (int chain = 0; chain < CHAINS; chain++)
      for (int position = 0; position < chain_length(chain); position++)
        loaded[chain][position] = stream[chain][LONGEST - 1 - position] ^ load_parity[chain][position];
    scan_en = 1'b0;
    rst_n = capture_level(pattern);
    randomize_inputs();
    load_references();
    load_macros();
    #4;
    closed = closed_gates();
    if (capture_level(pattern))
      gates_closed += closed;
    $display("scan_capture: capturing pattern %0s with rst_n %0b, %0d of %0d clock gates have their enable low",
             pattern_name(pattern), rst_n, closed, GATES);
    $fflush();
    scan_clk = 1'b1;
    reference_clock = 1'b1;
    #1;
    read_references();
    compare_outputs(output_mismatches);
    #4;
    scan_clk = 1'b0;
    reference_clock = 1'b0;
    scan_en = 1'b1;
  endtask

  // Compare the bits shifted out with the references
  // A bit that the RTL leaves undefined (X in both references, for example
  // from an array read out of range) is counted but not compared. A bit that
  // differs between the references depends on a register that synthesis
  // removed, and is an error.
  task automatic compare(int pattern);
    int pattern_compared = 0;
    int pattern_mismatched = 0;
    int pattern_unknown = 0;
    int pattern_undefined = 0;
    int pattern_undecided = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      for (int position = 0; position < chain_length(chain); position++) begin
        logic want;
        logic other;
        logic got;
        want = expected_a[chain][position];
        other = expected_b[chain][position];
        got = unloaded[chain][position];
        if (want !== other) begin
          pattern_undecided++;
          if (reported < REPORTED)
            $display("ERROR: pattern %0s, %0s: the RTL gives %b or %b, depending on registers that synthesis removed",
                     pattern_name(pattern), flop_name(chain, position), want, other);
          reported++;
        end else if (want !== 1'b0 && want !== 1'b1) begin
          pattern_undefined++;
          if (pattern_undefined <= 3)
            $display("scan_capture: pattern %0s, %0s: the RTL leaves the bit undefined", pattern_name(pattern),
                     flop_name(chain, position));
        end else begin
          pattern_compared++;
          if (got !== want) begin
            pattern_mismatched++;
            if (got !== 1'b0 && got !== 1'b1)
              pattern_unknown++;
            if (reported < REPORTED)
              $display("ERROR: pattern %0s, %0s (chain %0d, position %0d): captured %b, the RTL gives %b",
                       pattern_name(pattern), flop_name(chain, position), chain, position, got, want);
            reported++;
          end
        end
      end
    $display("scan_capture: pattern %0s: %0d bits compared, %0d mismatched (%0d unknown), %0d undefined by the RTL, %0d undecided",
             pattern_name(pattern), pattern_compared, pattern_mismatched, pattern_unknown, pattern_undefined,
             pattern_undecided);
    $fflush();
    compared += pattern_compared;
    mismatched += pattern_mismatched;
    unknown += pattern_unknown;
    undefined += pattern_undefined;
    undecided += pattern_undecided;
  endtask

  initial begin
    int mask;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("patterns=%d", mask))
      mask = (1 << PATTERNS) - 1;
    if (!$value$plusargs("folder=%s", folder))
      folder = ".";
    if (!$value$plusargs("spacing=%d", spacing) || spacing < 1)
      spacing = 1;
    state = seed == 0 ? 32'h1 : seed;
    for (int pattern = 0; pattern < PATTERNS; pattern++)
      if (mask[pattern]) begin
        selected[selected_count] = pattern;
        selected_count++;
      end
    $readmemb({folder, "/load_parity.mem"}, load_parity);
    $readmemb({folder, "/unload_parity.mem"}, unload_parity);
    $display("scan_capture: seed %0d, %0d chains, longest %0d, patterns %0d, a new bit every %0d cycles on average",
             seed, CHAINS, LONGEST, selected_count, spacing);

    // Clear the reset synchronizers so that their outputs are known
    #5;
    rst_n = 1'b1;
    #5;

    // Shift each pattern in while the previous one is shifted out
    for (int step = 0; step <= selected_count; step++) begin
      int pattern;
      int previous;
      pattern = step < selected_count ? selected[step] : -1;
      previous = step > 0 ? selected[step - 1] : -1;
      // Draw a new bit every SPACING cycles on average and repeat it between
      // Fewer changes in the stream cut the switching of the functional logic
      // during the shift, which sets the simulation time.
      if (pattern >= 0)
        for (int chain = 0; chain < CHAINS; chain++)
          for (int cycle = 0; cycle < LONGEST; cycle++) begin
            logic [31:0] draw;
            draw = random_word();
            stream[chain][cycle] = cycle == 0 || draw[15:8] % spacing == 0 ? draw[7] : stream[chain][cycle - 1];
          end
      if (pattern >= 0)
        $display("scan_capture: shifting in pattern %0s with rst_n %0b", pattern_name(pattern), shift_level(pattern));
      else
        $display("scan_capture: shifting out");
      $fflush();
      for (int cycle = 0; cycle < LONGEST; cycle++) begin
        for (int chain = 0; chain < CHAINS; chain++)
          scan_in[chain] = pattern >= 0 ? stream[chain][cycle] : 1'b0;
        rst_n = pattern >= 0 ? shift_level(pattern) : 1'b1;
        #4;
        if (previous >= 0)
          for (int chain = 0; chain < CHAINS; chain++)
            if (cycle < chain_length(chain))
              unloaded[chain][chain_length(chain) - 1 - cycle] = netlist_scan_out[chain]
                  ^ unload_parity[chain][chain_length(chain) - 1 - cycle];
        #1 scan_clk = 1'b1;
        #5 scan_clk = 1'b0;
      end
      if (previous >= 0)
        compare(previous);
      if (pattern >= 0)
        capture(pattern);
    end

    // Report
    $display("scan_capture: %0d outputs differed from the RTL after capture", output_mismatches);
    $display("scan_capture: clock gates with their enable low at a capture with rst_n high: %0d", gates_closed);
    $display("scan_capture: patterns %0d, compared %0d, mismatched %0d, unknown %0d, undefined %0d, undecided %0d",
             selected_count, compared, mismatched, unknown, undefined, undecided);
    $finish;
  end

endmodule
