# Functional repair of the routed database

# Start the stage report
tlc_eco_record [format "%-6s %-6s %-34s %9s %9s %6s %6s" Mode Corner Stage "Setup ps" "Hold ps" Short Slew]

# Time the input
tlc_eco_parasitics $::env(ECO_SPEF)
tlc_eco_constraints func
tlc_eco_figures func "input, both corners"

# Note every cell but the fillers
# Removing the fillers leaves the estimator with nets to update, which
# stops the resizer with EST-0104 on a database whose clock leaves were
# split, so the parasitics are read again.
remove_fillers
set masters [tlc_eco_masters]
tlc_eco_parasitics $::env(ECO_SPEF)

# Watch the changes with the global router
# The routed database holds a guide for every net, and the repairs then
# find the global router half set up: at commit d54945c the setup repair's
# first move stopped OpenROAD with a segmentation fault, in
# GlobalRouter::getPinGridPositions under a buffering move and, with
# buffering skipped, in GlobalRouter::addDirtyNet under the SLVT swap's
# swapMaster. The router is started on the saved guides, as in the route
# session, and ended once the repairs are done.
log_cmd global_route -start_incremental

# Repair slew, capacitance and fanout where a limit is missed
# test_mode | scan_en drives the SE pins of the clock gates and is held by
# case analysis in both modes, so the case analysis is lifted while the
# misses are counted and repaired. The repair runs only where a slew limit
# is missed, because on a database with split clock leaves it stops with
# EST-0104 (inconsistent parasitics state).
unset_case_analysis [get_ports {test_mode scan_en}]
set misses 0
foreach corner $::tlc_eco_corners {
  incr misses [tlc_eco_slew_misses $corner]
}
if {$misses} {
  log_cmd repair_design
} else {
  tlc_eco_record "func   no slew miss with the case analysis lifted, so no slew repair"
}
set_case_analysis 0 [get_ports {test_mode scan_en}]

# Repair setup where the routed database misses it
# The basis unit's error scaling ends in a ripple of about 24 carry cells
# between two leaves of its gated tree, and the global-route estimate
# leaves it short. The repair only resizes and buffers on the routed
# parasitics; it runs only on a miss.
# On the routed database of commit cf884be that repair, with LVT cells
# only, went from -5.9 to -5.2 ps and resized nothing: the ripple's cells
# were already at their largest LVT size. The setup repair therefore may
# also take the SLVT twins of logic cells, which the flow bars elsewhere;
# the block stays far under its SLVT share of 35% (tests/slvt_share). The
# bar is put back before the hold repair, which wants slow cells. On that
# database two swaps took it to +6.6 ps; the repair aims at 10 ps, for the
# sign-off's own extraction.
set worst_setup [sta::worst_slack_scene [sta::find_scene slow] max]
if {$worst_setup < 0} {
  set slvt {}
  foreach cell [get_lib_cells *_ASAP7_75t_SL] {
    set name [get_name $cell]
    set barred 0
    foreach pattern $::env(DONT_USE_CELLS) {
      if {$pattern ne "*_ASAP7_75t_SL" && [string match $pattern $name]} {
        set barred 1
      }
    }
    if {!$barred} {
      lappend slvt $cell
    }
  }
  unset_dont_use $slvt
  log_cmd repair_timing -setup -setup_margin 10 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -verbose
  set_dont_use $slvt
  set swapped [llength [lmap inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} continue
    set now [[$inst getMaster] getName]
    if {$now eq [dict get $masters $name] || ![string match *_SL $now]} continue
    set now
  }]]
  tlc_eco_record "func   setup repair took the SLVT twin on $swapped cells"
  tlc_eco_figures func "setup repaired, unrouted, both corners"
} else {
  tlc_eco_record "func   no setup miss at the slow corner, so no setup repair"
}

# Repair hold
# The margin is 5 ps, not the flow's 15 ps, which would rework some 400
# endpoints that already pass at FF.
log_cmd repair_timing -hold -hold_margin 5 -setup_margin $::env(SETUP_SLACK_MARGIN) \
  -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -verbose
tlc_eco_mend_hold func HB1xp67_ASAP7_75t_L 60
tlc_eco_figures func "repaired, unrouted, both corners"

# Tag the changes and save
log_cmd global_route -end_incremental
tlc_eco_tag func $masters
write_db $::env(ECO_OUT)
