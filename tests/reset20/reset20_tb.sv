// Twenty resets from random divider states

module reset20_tb;

  localparam int Resets = 20;
  localparam int ResetCycles = 80;
  localparam int SyncInterval = 64;
  localparam int Latency = 2;
  localparam int FirstAccepted = 2;
  localparam int MaxLines = 4096;
  localparam int FallWindow = 32;
  localparam int ZeroAfterFall = 12;
  localparam int PrintLimit = 8;

  // Checks of one clk_div4 cycle, as the model numbers them
  localparam logic [3:0] ModeIgnore = 4'd0;
  localparam logic [3:0] ModeIdle = 4'd1;
  localparam logic [3:0] ModeSample = 4'd2;
  localparam logic [3:0] ModeZero = 4'd3;

  // Pins
  logic clk_core = 1'b0;
  logic rst_n = 1'b0;
  logic div_sync = 1'b0;
  logic [11:0] ref_a_i = '0;
  logic [11:0] ref_a_q = '0;
  logic ref_a_valid = 1'b0;
  logic [11:0] ref_b_i = '0;
  logic [11:0] ref_b_q = '0;
  logic ref_b_valid = 1'b0;
  logic [11:0] rx_i = '0;
  logic [11:0] rx_q = '0;
  logic rx_type = 1'b0;
  logic rx_valid = 1'b0;
  logic [13:0] clean_i;
  logic [13:0] clean_q;
  logic clean_valid;
  logic [7:0] scan_out;

  tlc dut (
    .clk_core    (clk_core),
    .rst_n       (rst_n),
    .div_sync    (div_sync),
    .ref_a_i     (ref_a_i),
    .ref_a_q     (ref_a_q),
    .ref_a_valid (ref_a_valid),
    .ref_b_i     (ref_b_i),
    .ref_b_q     (ref_b_q),
    .ref_b_valid (ref_b_valid),
    .rx_i        (rx_i),
    .rx_q        (rx_q),
    .rx_type     (rx_type),
    .rx_valid    (rx_valid),
    .clean_i     (clean_i),
    .clean_q     (clean_q),
    .clean_valid (clean_valid),
    .scan_clk    (1'b0),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (8'd0),
    .scan_out    (scan_out)
  );

  // Traffic after each release, one line per clk_div4 cycle
  logic [167:0] traffic [MaxLines + 1];
  int line_count;

  // Core edges, edge n at n ns
  int edge_count = 0;
  logic [31:0] random_state;

  // Divided clock edges seen inside the block
  int div2_rises = 0;
  int div4_rises = 0;
  real div2_rise_time = 0.0;
  real div4_rise_time = 0.0;
  int div2_checked_rises = 0;
  int div4_checked_rises = 0;

  // Plan of the reset in progress
  int reset_number = 0;
  real fall_time = 0.0;
  real rise_time = 0.0;
  int sync_origin = 0;
  int line_base = 0;
  int fall_line = 0;
  int fall_cycle = 0;
  real fall_fraction = 0.0;
  int deposited_count = 0;
  int deposited_phase = 0;

  // Results of the reset in progress
  int errors = 0;
  int passed = 0;
  int failed = 0;
  int matched = 0;
  int common_edges = 0;
  int phase_release = -1;
  int phase_reference = -1;
  int rise_offset = -1;
  int latency_min = 1000;
  int latency_max = -1;
  int sample_lines [$];
  logic [28:0] line_value = '0;
  logic [28:0] held_value = '0;

  // Print the east pins
  function automatic string show(logic [28:0] value);
    return $sformatf("valid %0b i %0d q %0d", value[28], $signed(value[27:14]), $signed(value[13:0]));
  endfunction

  // Count a failed check, printing the first few of each reset
  task automatic report(int line, string check, string expected, string got);
    string place;
    errors++;
    place = (line >= 0) ? $sformatf("traffic line %0d", line) : "before the traffic";
    if (errors <= PrintLimit) begin
      $display("ERROR reset %0d, %s, core edge %0d (%0.3f ns): %s: expected %s, got %s", reset_number, place,
               edge_count, $realtime, check, expected, got);
    end
  endtask

  // Step a xorshift generator
  // The bench keeps its own generator, so a seed gives the same run in every
  // simulator and version.
  function automatic logic [31:0] random_bits();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  // Draw a whole number from 0 to limit
  function automatic int random_upto(int limit);
    return int'(random_bits() % (limit + 1));
  endfunction

  // Pick a point in a core cycle at least 100 ps from both edges
  // The points 0.25, 0.5 and 0.75 are skipped, because the bench drives and
  // samples the pins there.
  function automatic real fraction();
    int picoseconds;
    picoseconds = 100 + random_upto(800);
    if (picoseconds == 250 || picoseconds == 500 || picoseconds == 750) begin
      picoseconds++;
    end
    return real'(picoseconds) / 1000.0;
  endfunction

  // Number the clk_div4 cycle of core edge n in the traffic
  function automatic int line_of(int n);
    return (n >= line_base) ? (n - line_base) / 4 : -1;
  endfunction

  // Make the core clock
  initial begin
    #0.5;
    forever begin
      #0.5;
      edge_count++;
      clk_core = 1'b1;
      #0.5;
      clk_core = 1'b0;
    end
  end

  // Record the divided clocks
  always @(posedge dut.clk_div2) begin
    div2_rises++;
    div2_rise_time = $realtime;
  end

  always @(posedge dut.clk_div4) begin
    div4_rises++;
    div4_rise_time = $realtime;
  end

  // Pull rst_n low, upset the divider and move div_sync
  task automatic start_reset(int number, real release_fraction);
    int first_edge;
    int release_edge;
    reset_number = number;
    errors = 0;
    matched = 0;
    common_edges = 0;
    phase_release = -1;
    rise_offset = -1;
    latency_min = 1000;
    latency_max = -1;
    sample_lines.delete();
    fall_time = $realtime;
    rst_n = 1'b0;

    // Put the divider in a random state
    deposited_count = random_upto(3);
    deposited_phase = random_upto(3);
    dut.u_clocks.count = 2'(deposited_count);
    dut.u_clocks.phase = 2'(deposited_phase);

    // Give div_sync a new first pulse that ends 4 or more cycles before release
    first_edge = $rtoi(fall_time);
    rise_time = fall_time + real'(ResetCycles) + release_fraction;
    release_edge = $rtoi(rise_time);
    sync_origin = first_edge + 2 + random_upto(release_edge - 4 - first_edge - 2);

    // Start the traffic in the clk_div4 cycle that holds the release
    line_base = sync_origin + 4 * ((release_edge - sync_origin) / 4);

    // Choose where the next reset falls, in the last two slots
    fall_line = (number < Resets) ? line_count - FallWindow + random_upto(FallWindow - 1) : line_count;
    fall_cycle = random_upto(3);
    fall_fraction = fraction();

    // Release rst_n
    fork
      begin
        #(rise_time - $realtime);
        rst_n = 1'b1;
      end
    join_none
  endtask

  // Close a reset and print its line
  task automatic finish_reset();
    int missing;
    string verdict;
    missing = 0;
    foreach (sample_lines[index]) begin
      if (sample_lines[index] + Latency < fall_line) begin
        missing++;
      end
    end
    if (missing != 0) begin
      report(fall_line, "cleaned samples", "one for every RX sample", $sformatf("%0d missing", missing));
    end
    if (matched == 0 || common_edges == 0 || phase_release < 0 || rise_offset < 0) begin
      report(fall_line, "activity after release", "cleaned samples and divided clock edges", "none");
    end
    if (phase_reference < 0) begin
      phase_reference = phase_release;
    end
    if (errors == 0) begin
      passed++;
      verdict = "pass";
    end else begin
      failed++;
      verdict = $sformatf("FAIL (%0d errors)", errors);
    end
    $display("%s%s%s", $sformatf("reset %0d: count %0d phase %0d upset, E0 at edge %0d, rst_n low %0.3f to %0.3f ns, ",
                                 reset_number, deposited_count, deposited_phase, sync_origin, fall_time, rise_time),
             $sformatf("release %0.3f cycles into clk_div4; %0d common edges at E0 + 4k, ", rise_time - real'(line_base),
                       common_edges),
             $sformatf("first rise E0 + 4k + %0d, phase %0d; latency %0d to %0d; %0d samples match the model: %s",
                       rise_offset, phase_release, latency_min, latency_max, matched, verdict));
  endtask

  // Check the divided clocks after the core edge n
  // The pulse loads the count at E0 + 1, which may raise clk_div4 there while
  // the block is in reset. From E0 + 2 on, clk_div4 must rise exactly at
  // E0 + 4k and clk_div2 at E0 + 2k, in the time step of the core edge.
  task automatic check_clocks(int n);
    logic window;
    logic div4_expected;
    logic div2_expected;
    int div4_new;
    int div2_new;
    int count_phase;
    int counter_phase;
    window = n > sync_origin + 1;
    div4_expected = window && (n - sync_origin) % 4 == 0;
    div2_expected = window && (n - sync_origin) % 2 == 0;
    div4_new = div4_rises - div4_checked_rises;
    div2_new = div2_rises - div2_checked_rises;
    div4_checked_rises = div4_rises;
    div2_checked_rises = div2_rises;
    if (!window) begin
      return;
    end

    // Compare the rises with the div_sync grid
    if (div4_new != int'(div4_expected)) begin
      report(line_of(n), "clk_div4 rises at this core edge", $sformatf("%0d", div4_expected),
             $sformatf("%0d", div4_new));
    end else if (div4_new == 1 && div4_rise_time != real'(n)) begin
      report(line_of(n), "clk_div4 rise time", $sformatf("%0.3f ns", real'(n)),
             $sformatf("%0.3f ns", div4_rise_time));
    end
    if (div2_new != int'(div2_expected)) begin
      report(line_of(n), "clk_div2 rises at this core edge", $sformatf("%0d", div2_expected),
             $sformatf("%0d", div2_new));
    end else if (div2_new == 1 && div2_rise_time != real'(n)) begin
      report(line_of(n), "clk_div2 rise time", $sformatf("%0.3f ns", real'(n)),
             $sformatf("%0.3f ns", div2_rise_time));
    end
    if (div4_expected && div4_new == 1 && div2_new == 1 && div4_rise_time == real'(n)
        && div2_rise_time == real'(n)) begin
      common_edges++;
    end

    // Compare the count and the phase counter with div_sync
    // At E0 + 1 both hold 3, so n - E0 + 2 - value is 0 modulo 4 while in step.
    count_phase = (n - sync_origin + 2 - int'(dut.u_clocks.count)) & 3;
    counter_phase = (n - sync_origin + 2 - int'(dut.u_clocks.phase)) & 3;
    if (phase_release < 0 && real'(n) > rise_time) begin
      phase_release = count_phase;
    end
    if (rise_offset < 0 && real'(n) > rise_time && div4_new != 0) begin
      rise_offset = (n - sync_origin) % 4;
    end
    if (count_phase != 0 || counter_phase != 0) begin
      report(line_of(n), "divider count and phase relative to div_sync", "0 and 0",
             $sformatf("%0d and %0d", count_phase, counter_phase));
    end
    if (phase_reference >= 0 && count_phase != phase_reference) begin
      report(line_of(n), "divider phase against the first reset", $sformatf("%0d", phase_reference),
             $sformatf("%0d", count_phase));
    end
  endtask

  // Drive one reference sample of both chains
  task automatic drive_reference(logic [51:0] sample);
    ref_a_valid = sample[49];
    ref_b_valid = sample[48];
    ref_a_i = sample[47:36];
    ref_a_q = sample[35:24];
    ref_b_i = sample[23:12];
    ref_b_q = sample[11:0];
  endtask

  // Drive div_sync and the west pins a quarter cycle after the core edge n
  task automatic drive(int n);
    int line;
    logic [167:0] word;
    logic [31:0] junk_rx;
    logic [31:0] junk_high;
    logic [31:0] junk_low;
    div_sync = n + 1 >= sync_origin && (n + 1 - sync_origin) % SyncInterval == 0;

    // Drive words that the block must ignore while it is in reset
    if (n < line_base) begin
      junk_rx = random_bits();
      junk_high = random_bits();
      junk_low = random_bits();
      {rx_valid, rx_type, rx_i, rx_q} = junk_rx[25:0];
      drive_reference({junk_high[19:0], junk_low});
      return;
    end

    // Drive the RX word and the first reference sample at the clk_div4 edge, the second at the next clk_div2 edge
    line = (n - line_base) / 4;
    if (line >= line_count) begin
      return;
    end
    word = traffic[line + 1];
    if ((n - line_base) % 4 == 0) begin
      rx_valid = word[129];
      rx_type = word[128];
      rx_i = word[127:116];
      rx_q = word[115:104];
      drive_reference(word[103:52]);
      if (line >= FirstAccepted && word[129] && !word[128]) begin
        sample_lines.push_back(line);
      end
    end else if ((n - line_base) % 4 == 2) begin
      drive_reference(word[51:0]);
    end
  endtask

  // Sample the east pins in the middle of the core cycle after edge n
  task automatic sample(int n);
    logic [28:0] value;
    logic [167:0] word;
    logic [28:0] want;
    int line;
    int position;
    int latency;
    value = {clean_valid, clean_i, clean_q};

    // Expect zeros while rst_n is low
    if ($realtime >= fall_time + real'(ZeroAfterFall) && $realtime < rise_time && value !== '0) begin
      report(-1, "east pins in reset", show('0), show(value));
    end
    if (n < line_base) begin
      return;
    end
    line = (n - line_base) / 4;
    position = (n - line_base) % 4;
    if (line >= fall_line || line >= line_count) begin
      return;
    end

    // Hold the pins for the whole clk_div4 cycle
    if (position == 0) begin
      line_value = value;
    end else if (value !== line_value) begin
      report(line, $sformatf("east pins %0d core cycles after the clk_div4 edge", position), show(line_value),
             show(value));
    end
    if (position != 3) begin
      return;
    end

    // Compare the cycle with the model
    word = traffic[line + 1];
    want = {word[167:164] == ModeSample, word[161:148], word[145:132]};
    case (word[167:164])
      ModeSample: begin
        if (value !== want) begin
          report(line, "cleaned sample", show(want), show(value));
        end else begin
          matched++;
        end
      end
      ModeIdle: begin
        if (value !== {1'b0, held_value[27:0]}) begin
          report(line, "idle cycle", show({1'b0, held_value[27:0]}), show(value));
        end
      end
      ModeZero: begin
        if (value !== '0) begin
          report(line, "cycle before the first cleaned sample", show('0), show(value));
        end
      end
      default: begin
      end
    endcase
    held_value = value;

    // Measure the latency from the west pins to the east pins
    if (value[28]) begin
      if (sample_lines.size() == 0) begin
        report(line, "cleaned sample", "an RX sample before it", "none");
      end else begin
        latency = line - sample_lines.pop_front();
        latency_min = (latency < latency_min) ? latency : latency_min;
        latency_max = (latency > latency_max) ? latency : latency_max;
        if (latency != Latency) begin
          report(line, "port-to-port latency in clk_div4 cycles", $sformatf("%0d", Latency),
                 $sformatf("%0d", latency));
        end
      end
    end
  endtask

  // Step through every core edge
  task automatic run_edges();
    int n;
    forever begin
      @(posedge clk_core);
      n = edge_count;
      #0.25;
      check_clocks(n);
      drive(n);
      #0.25;
      sample(n);
    end
  endtask

  initial begin
    string path;
    int seed;
    real next_fall;
    if (!$value$plusargs("traffic=%s", path)) begin
      $display("reset20 FAIL: no +traffic=FILE given");
      $finish;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = seed;

    // Read the traffic
    traffic[0] = '0;
    $readmemh(path, traffic);
    line_count = int'(traffic[0][31:0]);
    if (line_count < 2 * FallWindow || line_count > MaxLines) begin
      $display("reset20 FAIL: traffic file %s is missing or has %0d lines", path, line_count);
      $finish;
    end
    $display("reset20: seed %0d, %0d resets of %0d core cycles, %0d clk_div4 cycles of traffic after each", seed,
             Resets, ResetCycles, line_count);

    // Start the edges and the watchdog
    fork
      run_edges();
      begin
        #(real'(2 * Resets * (4 * line_count + ResetCycles + SyncInterval)));
        $display("reset20 FAIL: watchdog expired at %0.3f ns", $realtime);
        $finish;
      end
    join_none

    // Run each reset and its traffic up to the next fall
    start_reset(1, fraction());
    for (int number = 2; number <= Resets; number++) begin
      next_fall = real'(line_base + 4 * fall_line + fall_cycle) + fall_fraction;
      #(next_fall - $realtime);
      finish_reset();
      start_reset(number, 0.0);
    end

    // Run the last traffic to its end
    #(real'(line_base + 4 * line_count) + 0.75 - $realtime);
    finish_reset();
    $display("reset20: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
