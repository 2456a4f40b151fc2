# Canceller functional mode

# Core clock
create_clock -name clk_core -period 1000 [get_ports clk_core]

# Divided clocks
# Created on the outputs of the test multiplexers, because the tree builder
# stops on a clock created on the divider's own flip-flop output. Edges 1, 3
# and 5 (1, 5 and 9) of the root put every clk_div4 rising edge on a clk_div2
# and a clk_core rising edge, as the divider's inverted count bit 0 and bit 1 do.
set root [get_pins -of_objects [get_cells -hierarchical *u_root_mux.u_cell] -filter "direction == output"]
set div2 [get_pins -of_objects [get_cells -hierarchical *u_div2_mux.u_cell] -filter "direction == output"]
set div4 [get_pins -of_objects [get_cells -hierarchical *u_div4_mux.u_cell] -filter "direction == output"]
create_generated_clock -name clk_div2 -source $root -master_clock clk_core -edges {1 3 5} $div2
create_generated_clock -name clk_div4 -source $root -master_clock clk_core -edges {1 5 9} $div4

# Clock tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Uncertainty
# A crossing takes the capturing clock's setup uncertainty.
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -setup 60 [get_clocks clk_div2]
set_clock_uncertainty -setup 120 [get_clocks clk_div4]
set_clock_uncertainty -hold 8 [all_clocks]

# Mode
# Hold the test multiplexers and the scan enables in functional operation.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
# The test controller holds the scan inputs low outside test mode.
set_case_analysis 0 [get_ports scan_in*]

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

# Wi-Fi reference
set outside [at_mean_arrival clk_div2]
set_input_delay {*}$outside -max 900 [get_ports {ref_a_* ref_b_*}]
set_input_delay {*}$outside -min 0 [get_ports {ref_a_* ref_b_*}]

# Bluetooth receive samples and configuration words
set outside [at_mean_arrival clk_div4]
set_input_delay {*}$outside -max 2000 [get_ports rx_*]
set_input_delay {*}$outside -min 0 [get_ports rx_*]

# Cleaned samples
set_output_delay {*}$outside -max 1600 [get_ports clean_*]
set_output_delay {*}$outside -min 0 [get_ports clean_*]

# Divider sync
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 400 [get_ports div_sync]
set_input_delay {*}$outside -min 0 [get_ports div_sync]

# Reset
# Bound the asynchronous assertion of rst_n to the synchronizers' clear pins.
# Release is retimed by the synchronizers, so the reset keeps no hold check.
set_max_delay -ignore_clock_latency 1000 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Scan outputs
# The chain ends carry no data in functional operation, so only their
# wires are bounded. The shift mode times them against scan_clk.
set_max_delay -ignore_clock_latency 2000 -to [get_ports scan_out*]
set_false_path -hold -to [get_ports scan_out*]
