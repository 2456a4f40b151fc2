# Canceller scan shift mode

# Scan clock
# Test mode selects scan_clk at the root and at both divided trees, so every
# flip-flop shifts on it.
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

# Clock tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Uncertainty
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Mode
# Hold the test multiplexers on scan_clk and every flip-flop on its scan input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {clk_core scan_clk}]
set_load 10 [all_outputs]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# Give the macros 10%, because their Liberty has only a typical view.
set macros [get_lib_cells {*/fakeram_256x128 */fakeregfile_32x46 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $macros
set_timing_derate -late -cell_delay 1.10 $macros

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

# Scan chains
set_input_delay {*}$outside -max 3000 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 3000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Functional ports
# The tester holds the functional inputs low and ignores the cleaned
# samples while it shifts, so only the output wires are bounded.
set_case_analysis 0 [get_ports {ref_* rx_* div_sync}]
set_max_delay -ignore_clock_latency 5000 -to [get_ports clean_*]
set_false_path -hold -to [get_ports clean_*]

# Reset
# The reset synchronizers pass rst_n straight to every domain in test mode.
# The tester holds it while shifting, so its paths are only bounded.
set_max_delay -ignore_clock_latency 5000 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
