// Four-state reset simulation

// Name a checked signal by its own hierarchical path
`define CHECK(signal) check(`"signal`", signal)

module fourstate_tb;

  localparam int ResetCycles = 80;
  localparam real ReleaseFraction = 0.4;
  localparam int SyncInterval = 64;
  localparam int Slots = 6;
  localparam int FirstSampleLine = 8;
  localparam int MaxSignals = 256;

  // Groups 15 and 5, saved by the two hops
  localparam logic [39:0] SavedGroups = 40'h00_0000_8020;

  // Configuration field codes
  localparam logic [3:0] FieldChannel = 4'd0;
  localparam logic [3:0] FieldNco = 4'd1;
  localparam logic [3:0] FieldStep = 4'd2;
  localparam logic [3:0] FieldDelay = 4'd3;
  localparam logic [3:0] FieldEnable = 4'd4;

  // Pins, all driven to known values from time zero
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

  // The block starts with every register and memory unknown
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

  // Run state and results
  int edge_count = 0;
  logic [31:0] random_state;
  real release_time;
  int sync_origin;
  int line_base;
  int signal_index = 0;
  int signal_count = 0;
  int sweeps = 0;
  int unknown_signals = 0;
  int cleaned_samples = 0;
  bit unknown_seen [MaxSignals];

  // Make the core clock, edge n at n ns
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

  // Report the first unknown value of each signal
  task automatic check(input string name, input logic [63:0] value);
    if (signal_index >= MaxSignals) begin
      $display("fourstate FAIL: more than %0d signals", MaxSignals);
      $finish;
    end
    if ($isunknown(value) && !unknown_seen[signal_index]) begin
      unknown_seen[signal_index] = 1'b1;
      unknown_signals++;
      $display("ERROR %0.3f ns (core edge %0d), %0.3f ns after the release: %s is unknown (%0b)", $realtime, edge_count,
               $realtime - release_time, name, value);
    end
    signal_index++;
  endtask

  // Check every control output and control register once
  task automatic sweep();
    signal_index = 0;

    // Ports
    `CHECK(clean_valid);
    `CHECK(scan_out);
    `CHECK(clean_i);
    `CHECK(clean_q);

    // Clocks, divider and domain resets
    `CHECK(dut.clk_root);
    `CHECK(dut.clk_div2);
    `CHECK(dut.clk_div4);
    `CHECK(dut.u_clocks.sync_captured);
    `CHECK(dut.u_clocks.phase);
    `CHECK(dut.u_clocks.count);
    `CHECK(dut.rst_core);
    `CHECK(dut.rst_div2);
    `CHECK(dut.rst_div4);

    // Slot grid, packet and fields in force
    `CHECK(dut.u_config.grid_running);
    `CHECK(dut.u_config.position);
    `CHECK(dut.u_config.pending_channel_written);
    `CHECK(dut.u_config.pending_nco_written);
    `CHECK(dut.u_config.pending_step_written);
    `CHECK(dut.u_config.pending_delay_written);
    `CHECK(dut.u_config.pending_enable_written);
    `CHECK(dut.u_config.pending_channel);
    `CHECK(dut.u_config.pending_nco);
    `CHECK(dut.u_config.pending_step);
    `CHECK(dut.u_config.pending_delay);
    `CHECK(dut.u_config.pending_enable);
    `CHECK(dut.u_config.channel_in_force);
    `CHECK(dut.u_config.nco_word);
    `CHECK(dut.u_config.step_in_force);
    `CHECK(dut.u_config.delay_in_force);
    `CHECK(dut.u_config.enable_in_force);
    `CHECK(dut.u_config.start_in_force);
    `CHECK(dut.u_config.restart_in_force);
    `CHECK(dut.u_config.running);
    `CHECK(dut.u_config.cycle);
    `CHECK(dut.u_config.slot);
    `CHECK(dut.u_config.group);
    `CHECK(dut.u_config.delay);
    `CHECK(dut.u_config.step_size);
    `CHECK(dut.u_config.restart);
    `CHECK(dut.u_config.start_core);
    `CHECK(dut.u_config.start_request);
    `CHECK(dut.u_config.start);

    // Output stage valid bits
    `CHECK(dut.u_output.word_valid);
    `CHECK(dut.u_output.word_type);
    `CHECK(dut.u_output.clean_valid);
    `CHECK(dut.u_output.error_valid);

    // Front end sequencing and its gated clocks
    `CHECK(dut.u_frontend.captured_valid);
    `CHECK(dut.u_frontend.start_seen);
    `CHECK(dut.u_frontend.running);
    `CHECK(dut.u_frontend.primed);
    `CHECK(dut.u_frontend.cycle);
    `CHECK(dut.u_frontend.word_valid);
    `CHECK(dut.u_frontend.u_halfband.step);
    `CHECK(dut.u_frontend.u_halfband.product_valid);
    `CHECK(dut.u_frontend.u_halfband.product_part);
    `CHECK(dut.u_frontend.u_halfband.product_first);
    `CHECK(dut.u_frontend.u_halfband.product_clk);
    `CHECK(dut.u_frontend.u_halfband.even_clk);
    `CHECK(dut.u_frontend.u_halfband.word_clk);
    `CHECK(dut.u_frontend.g_part[0].u_cic.comb_clk);
    `CHECK(dut.u_frontend.g_part[1].u_cic.comb_clk);
    `CHECK(dut.u_frontend.g_part[2].u_cic.comb_clk);
    `CHECK(dut.u_frontend.g_part[3].u_cic.comb_clk);
    `CHECK(dut.u_frontend.u_halfband.g_part[0].partial_clk);
    `CHECK(dut.u_frontend.u_halfband.g_part[1].partial_clk);
    `CHECK(dut.u_frontend.u_halfband.g_part[2].partial_clk);
    `CHECK(dut.u_frontend.u_halfband.g_part[3].partial_clk);
    `CHECK(dut.u_frontend.u_halfband.g_part[0].ring_clk);
    `CHECK(dut.u_frontend.u_halfband.g_part[1].ring_clk);
    `CHECK(dut.u_frontend.u_halfband.g_part[2].ring_clk);
    `CHECK(dut.u_frontend.u_halfband.g_part[3].ring_clk);

    // Delay RAM addresses and tap validity
    `CHECK(dut.u_delay.read_enable);
    `CHECK(dut.u_delay.read_address);
    `CHECK(dut.u_delay.write_address);
    `CHECK(dut.u_delay.age);
    `CHECK(dut.u_delay.taps_valid);
    `CHECK(dut.u_delay.taps_clear);

    // Basis unit enables, indices and step
    `CHECK(dut.u_basis.work_enable);
    `CHECK(dut.u_basis.tap_enable);
    `CHECK(dut.u_basis.tap_shift);
    `CHECK(dut.u_basis.work_clk);
    `CHECK(dut.u_basis.tap_clk);
    `CHECK(dut.u_basis.scale_second);
    `CHECK(dut.u_basis.old_index);
    `CHECK(dut.u_basis.new_index);
    `CHECK(dut.u_basis.step_overflow);
    `CHECK(dut.u_basis.normalized_step);

    // Hop controller, group valid bits and store control
    `CHECK(dut.u_hop.group_valid);
    `CHECK(dut.u_hop.active_group);
    `CHECK(dut.u_hop.active_owned);
    `CHECK(dut.u_hop.swap);
    `CHECK(dut.u_hop.save);
    `CHECK(dut.u_hop.load_valid);
    `CHECK(dut.u_hop.new_base);
    `CHECK(dut.u_hop.old_base);
    `CHECK(dut.u_hop.pass_start);
    `CHECK(dut.u_hop.pass_enable);
    `CHECK(dut.u_hop.store_even_enable);
    `CHECK(dut.u_hop.store_even_write);
    `CHECK(dut.u_hop.store_even_address);
    `CHECK(dut.u_hop.store_odd_enable);
    `CHECK(dut.u_hop.store_odd_write);
    `CHECK(dut.u_hop.store_odd_address);

    // Lane 0 pass pipeline and RAM control
    `CHECK(dut.g_lane[0].u_lane.pass_clk);
    `CHECK(dut.g_lane[0].u_lane.read_enable);
    `CHECK(dut.g_lane[0].u_lane.read_address);
    `CHECK(dut.g_lane[0].u_lane.stage_valid);
    `CHECK(dut.g_lane[0].u_lane.stage_index[1]);
    `CHECK(dut.g_lane[0].u_lane.stage_index[2]);
    `CHECK(dut.g_lane[0].u_lane.stage_index[3]);
    `CHECK(dut.g_lane[0].u_lane.stage_index[4]);
    `CHECK(dut.g_lane[0].u_lane.write_enable);
    `CHECK(dut.g_lane[0].u_lane.write_address);
    `CHECK(dut.g_lane[0].u_lane.even_enable);
    `CHECK(dut.g_lane[0].u_lane.even_write);
    `CHECK(dut.g_lane[0].u_lane.even_address);
    `CHECK(dut.g_lane[0].u_lane.odd_enable);
    `CHECK(dut.g_lane[0].u_lane.odd_write);
    `CHECK(dut.g_lane[0].u_lane.odd_address);
    `CHECK(dut.g_lane[0].u_lane.even_reading);
    `CHECK(dut.g_lane[0].u_lane.odd_reading);
    `CHECK(dut.g_lane[0].u_lane.accumulate_valid);
    `CHECK(dut.g_lane[0].u_lane.accumulate_first);

    // Lane 1 pass pipeline and RAM control
    `CHECK(dut.g_lane[1].u_lane.pass_clk);
    `CHECK(dut.g_lane[1].u_lane.read_enable);
    `CHECK(dut.g_lane[1].u_lane.read_address);
    `CHECK(dut.g_lane[1].u_lane.stage_valid);
    `CHECK(dut.g_lane[1].u_lane.stage_index[1]);
    `CHECK(dut.g_lane[1].u_lane.stage_index[2]);
    `CHECK(dut.g_lane[1].u_lane.stage_index[3]);
    `CHECK(dut.g_lane[1].u_lane.stage_index[4]);
    `CHECK(dut.g_lane[1].u_lane.write_enable);
    `CHECK(dut.g_lane[1].u_lane.write_address);
    `CHECK(dut.g_lane[1].u_lane.even_enable);
    `CHECK(dut.g_lane[1].u_lane.even_write);
    `CHECK(dut.g_lane[1].u_lane.even_address);
    `CHECK(dut.g_lane[1].u_lane.odd_enable);
    `CHECK(dut.g_lane[1].u_lane.odd_write);
    `CHECK(dut.g_lane[1].u_lane.odd_address);
    `CHECK(dut.g_lane[1].u_lane.even_reading);
    `CHECK(dut.g_lane[1].u_lane.odd_reading);
    `CHECK(dut.g_lane[1].u_lane.accumulate_valid);
    `CHECK(dut.g_lane[1].u_lane.accumulate_first);

    signal_count = signal_index;
    sweeps++;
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

  // Form a configuration word
  task automatic configure(logic [3:0] field, logic [19:0] data);
    rx_valid = 1'b1;
    rx_type = 1'b1;
    rx_i = {field, data[19:12]};
    rx_q = data[11:0];
  endtask

  // Drive the RX word of clk_div4 cycle line after the release
  // The packet before the first sample sets up channel 30. The packets after
  // samples 1, 2 and 3 hop to channel 10, return to the saved group of
  // channel 30 and restart the delay.
  task automatic drive_rx(int line);
    int position;
    int slot;
    position = line - FirstSampleLine;
    slot = position / 16;
    rx_valid = 1'b0;
    rx_type = 1'(random_bits());
    rx_i = 12'(random_bits());
    rx_q = 12'(random_bits());
    if (line == 3) begin
      configure(FieldChannel, 20'd30);
    end else if (line == 4) begin
      configure(FieldNco, 20'h7c000);
    end else if (line == 5) begin
      configure(FieldStep, 20'd28);
    end else if (line == 6) begin
      configure(FieldDelay, 20'd2);
    end else if (line == 7) begin
      configure(FieldEnable, 20'd1);
    end else if (position >= 0 && slot < Slots && position % 16 == 0) begin
      rx_valid = 1'b1;
      rx_type = 1'b0;
    end else if (position >= 0 && position % 16 == 1 && slot == 1) begin
      configure(FieldChannel, 20'd10);
    end else if (position >= 0 && position % 16 == 1 && slot == 2) begin
      configure(FieldChannel, 20'd30);
    end else if (position >= 0 && position % 16 == 1 && slot == 3) begin
      configure(FieldDelay, 20'd1);
    end
  endtask

  // Drive random reference samples on both chains
  task automatic drive_reference();
    {ref_a_valid, ref_b_valid} = 2'(random_bits());
    ref_a_i = 12'(random_bits());
    ref_a_q = 12'(random_bits());
    ref_b_i = 12'(random_bits());
    ref_b_q = 12'(random_bits());
  endtask

  initial begin
    int n;
    int last_line;
    if (!$value$plusargs("sync=%d", sync_origin)) begin
      $display("fourstate FAIL: no +sync=EDGE given");
      $finish;
    end
    if (!$value$plusargs("seed=%d", random_state)) begin
      random_state = 1;
    end
    if (sync_origin < 2 || sync_origin > ResetCycles - 4) begin
      $display("fourstate FAIL: the first div_sync pulse must end at edge 2 to %0d", ResetCycles - 4);
      $finish;
    end

    // Traffic lines start at the first clk_div4 edge of the grid after the release
    line_base = sync_origin + 4 * ((ResetCycles - sync_origin) / 4 + 1);
    last_line = FirstSampleLine + 16 * Slots + 4;
    $display("fourstate: rst_n low for %0d core cycles, div_sync at edge %0d and every %0d after, seed %0d",
             ResetCycles, sync_origin, SyncInterval, random_state);

    // Release rst_n away from the core edges
    fork
      begin
        #(real'(ResetCycles) + ReleaseFraction);
        rst_n = 1'b1;
        release_time = $realtime;
        $display("fourstate: rst_n released at %0.3f ns", release_time);
      end
    join_none

    // Drive each core cycle a quarter cycle after its edge
    forever begin
      @(posedge clk_core);
      n = edge_count;
      #0.25;
      div_sync = n + 1 >= sync_origin && (n + 1 - sync_origin) % SyncInterval == 0;
      if (n >= line_base && (n - line_base) % 4 == 0) begin
        drive_rx((n - line_base) / 4);
      end
      if (n % 2 == 0) begin
        drive_reference();
      end

      // Check in the middle of every core cycle after the release
      #0.25;
      if (rst_n) begin
        sweep();
        cleaned_samples += int'(clean_valid === 1'b1 && (n - line_base) % 4 == 3);
      end
      if (n > line_base && (n - line_base) % SyncInterval == 0) begin
        $display("fourstate: core edge %0d, slot counter %0d, %0d cleaned samples, %0d signals unknown so far", n,
                 dut.u_config.slot, cleaned_samples, unknown_signals);
      end
      if (n >= line_base + 4 * last_line) begin
        break;
      end
    end

    // Require the traffic to have run through both hops
    if (cleaned_samples != Slots) begin
      $display("fourstate FAIL: expected %0d cleaned samples, saw %0d, so the traffic did not run", Slots,
               cleaned_samples);
    end
    if (dut.u_hop.group_valid !== SavedGroups) begin
      $display("fourstate FAIL: expected group valid bits %h after the hops, got %h", SavedGroups,
               dut.u_hop.group_valid);
    end
    $display("fourstate: %0d signals checked in %0d core cycles after release", signal_count, sweeps);
    $display("fourstate: %0d passed, %0d failed", signal_count - unknown_signals, unknown_signals);
    $finish;
  end

endmodule
