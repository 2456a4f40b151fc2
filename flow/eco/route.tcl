# Placement and routing of the changed cells

set block [ord::get_db_block]
set changed [tlc_eco_changed]

# Keep the layers of the routed database
# They were set before global routing and are kept in the database. The
# flow's hook is not read again, so that a later change to it cannot
# disagree with the wires already there.
set layers [list [$block getMinRoutingLayer] [$block getMaxRoutingLayer]]
set wanted [lmap name [list $::env(MIN_ROUTING_LAYER) $::env(MAX_ROUTING_LAYER)] {
  [[ord::get_db_tech] findLayer $name] getRoutingLevel
}]
if {$layers ne $wanted} {
  utl::error FLW 991 "The database routes signals on levels $layers, not $wanted."
}
puts "Signals on routing levels $layers, clocks on [$block getMinLayerForClock] to [$block getMaxLayerForClock]"
global_route -start_incremental

# Legalize the changed cells alone
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $changed $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
log_cmd detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# Hand the changed nets to the incremental router
# Their wires went in the repair sessions, before this router watched the
# database. Setting each changed cell down where it stands marks its nets.
foreach inst $changed {
  lassign [$inst getLocation] x y
  $inst setLocation $x $y
}
tlc_eco_unroute [tlc_eco_nets $changed]
log_cmd global_route -end_incremental -verbose

# Route with the flow's settings
set drc_report $::env(REPORTS_DIR)/5_4_eco_drc.rpt
set arguments [list -output_drc $drc_report -output_maze $::env(RESULTS_DIR)/5_4_eco_maze.log -verbose 1]
append_env_var arguments dbProcessNode -db_process_node 1
append_env_var arguments OR_SEED -or_seed 1
append_env_var arguments OR_K -or_k 1
append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
append_env_var arguments REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1

# The router can stop on pins of untouched nets that have no access point
# (DRT-1231). Those nets lose their wires too, and the router runs again.
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {log_cmd detailed_route {*}$arguments} message]
  set log [utl::teeStringEnd]
  if {!$failed} break
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
  if {$message ne "DRT-1231" || ![llength $pins] || $attempt == 3} {
    error $message
  }
  set nets {}
  foreach {match pin} $pins {
    set net [tlc_eco_pin_net $pin]
    if {$net eq "NULL"} {
      utl::error FLW 987 "The router named pin $pin, which the database does not hold."
    }
    lappend nets $net
  }
  utl::warn FLW 988 "Removed the wires of [tlc_eco_unroute [lsort -unique $nets]] nets at [expr {[llength $pins] / 2}] pins without access, routing again."
}

# Fill and connect supplies
log_cmd filler_placement $::env(FILL_CELLS)
global_connect

# Check and save
tlc_eco_check_routed $drc_report
foreach inst $changed {
  odb::dbProperty_destroy [odb::dbIntProperty_find $inst tlc_eco]
}
write_db $::env(ECO_OUT)

# Time the routed changes with both corners loaded
tlc_eco_extract $::env(ECO_SPEF)
tlc_eco_parasitics $::env(ECO_SPEF)
tlc_eco_constraints func
tlc_eco_figures func "routed, both corners"
tlc_eco_divided_hold "both corners"
