# Canceller global routing, after the repairs

set block [ord::get_db_block]
log_cmd estimate_parasitics -global_routing
log_cmd global_route -start_incremental

# Buffer the test enables on the global routes
# Case analysis hides test_mode, scan_en and their OR at the clock gates
# from the flow's repair, so it is lifted here, with the slew margin of
# the flow's repair (route_pre.tcl). In the run at ec5e1c6 the nets that
# case analysis holds came out at most 1.19 times their estimate once
# routed, and none over 232 ps. The fanout ceiling is lifted for this
# repair: on a trial with it, the repair split those nets into BUFx2
# buffers of 32 loads and left them at up to 362 ps at SS.
set_max_fanout 100000 [current_design]
unset_case_analysis [get_ports {test_mode scan_en}]
log_cmd repair_design -slew_margin 28 -cap_margin 20 -verbose
set_case_analysis 0 [get_ports {test_mode scan_en}]

# Delay SRAM inputs short of the routing margin
# In the closing run, routed hold at FF on SRAM inputs came out up to
# 22.7 ps below this estimate (median 7 ps below), against 15 ps of
# margin in the flow's repair. Each SRAM input pin with less than 25 ps of
# hold slack at FF gets delay cells until it has 25 ps, while its setup
# slack covers them.
set margin 25.0
set added 0
for {set round 1} {$round <= 4} {incr round} {
  set short {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
      set hold 1e30
      foreach path_end [sta::find_timing_paths -path_delay min -to $pin -scenes fast -group_path_count 1] {
        set hold [get_property $path_end slack]
      }
      if {$hold >= $margin} continue
      set setup 1e30
      foreach path_end [sta::find_timing_paths -path_delay max -to $pin -group_path_count 1] {
        set setup [get_property $path_end slack]
      }
      if {$setup < 60.0} {
        utl::warn FLW 978 "[get_full_name $pin] has [format %.1f $hold] ps of hold at FF but only [format %.1f $setup] ps of setup."
        continue
      }
      lappend short $pin
    }
  }
  if {![llength $short]} break
  foreach pin $short {
    incr added
    insert_buffer -buffer_cell HB1xp67_ASAP7_75t_L -load_pins $pin \
      -buffer_name sram_hold_$added -net_name sram_hold_$added
  }
  utl::info FLW 979 "Round $round: delay cells on [llength $short] SRAM inputs."
}
utl::info FLW 992 "Added $added delay cells on SRAM inputs."

# Legalize and route the changes
log_cmd detailed_placement
log_cmd global_route -end_incremental -verbose
log_cmd estimate_parasitics -global_routing
