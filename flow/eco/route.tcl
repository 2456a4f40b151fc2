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

# Nets that the router's own check missed markers on
# The check session listed them (check.tcl). They lose their wires and are
# routed again with the changed nets.
source $::env(FLOW_LIBRARY)/lib/route_check.tcl
set misses {}
set file [open $::env(ECO_MISSES) r]
foreach line [split [string trim [read $file]] \n] {
  if {$line ne ""} {
    lappend misses $line
  }
}
close $file
set marked {}
foreach marker $misses {
  foreach name [lindex $marker 6] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 934 "The router's check named net $name, which the database does not hold."
    }
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    lappend marked $net
  }
}
set marked [lsort -unique $marked]
tlc_eco_record [format "route  nets to route again for markers that the router missed: %d" [llength $marked]]

# Route only where a repair changed cells or a marker was missed
# With neither, the wires stand as routed, and only the fillers that the
# repair sessions removed go back.
set drc_report ""
if {[llength $changed] || [llength $marked]} {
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
  # database, and only a cell that the legalizer moved marks its nets. A
  # cell set down where it already stands marks nothing, which left 28 nets
  # without a route in the closing run. Each changed net is marked by
  # connecting one of its pins again.
  set nets [lsort -unique [concat [tlc_eco_nets $changed] $marked]]
  foreach net $nets {
    set iterm [lindex [$net getITerms] 0]
    if {$iterm eq ""} continue
    $iterm disconnect
    $iterm connect $net
  }
  tlc_eco_unroute $nets
  log_cmd global_route -end_incremental -verbose

  # Guide the nets that the incremental router left without guides
  # A net whose pins share one routing cell, such as two hold buffers set
  # side by side, gets no guide from the incremental router, and the
  # detailed router then leaves it open. Each such net is guided on M1 to
  # M3 over its cells and one routing cell around them.
  set grid [$block getGCellGrid]
  set origin_x [lindex [$grid getGridX] 0]
  set origin_y [lindex [$grid getGridY] 0]
  set step_x [expr {[lindex [$grid getGridX] 1] - $origin_x}]
  set step_y [expr {[lindex [$grid getGridY] 1] - $origin_y}]
  set die [$block getDieArea]
  set guided 0
  foreach net $nets {
    if {[llength [$net getGuides]] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    set box [[lindex [$net getITerms] 0] getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      set x0 [expr {min($x0, [$box xMin])}]
      set y0 [expr {min($y0, [$box yMin])}]
      set x1 [expr {max($x1, [$box xMax])}]
      set y1 [expr {max($y1, [$box yMax])}]
    }
    set x0 [expr {max([$die xMin], $origin_x + (($x0 - $origin_x) / $step_x - 1) * $step_x)}]
    set y0 [expr {max([$die yMin], $origin_y + (($y0 - $origin_y) / $step_y - 1) * $step_y)}]
    set x1 [expr {min([$die xMax], $origin_x + (($x1 - $origin_x) / $step_x + 2) * $step_x)}]
    set y1 [expr {min([$die yMax], $origin_y + (($y1 - $origin_y) / $step_y + 2) * $step_y)}]
    set tech [ord::get_db_tech]
    foreach {layer above} {M1 M2 M2 M3 M3 M3} {
      set guide [odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $above] \
        [odb::new_Rect $x0 $y0 $x1 $y1] 0]
      $guide setIsConnectedToTerm [expr {$layer eq "M1"}]
    }
    incr guided
  }
  tlc_eco_record [format "route  nets guided by hand after the incremental router: %d" $guided]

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

  # Take the tree's non-default rule off the nets that are not routed again
  # The builder gives the tree's root nets a rule of double spacing, and
  # the flow's router ended with no violation on them. In the ECO sessions
  # at 922c653 and ec5e1c6, the router, reading those wires back from the
  # database, counted 157 and 166 Metal Spacing markers on M1 and M2 in its
  # first pass, each between one of those nets and a rail or a neighbour,
  # spread over the die, where the router's check of the same database
  # before the route found none of them (5_4_eco_check). At ec5e1c6 151
  # stayed after 64 passes. The ECO routes none of those nets again, so
  # their wires keep the spacing that they were routed with; the rule is
  # taken off for this router and put back on after it. A rule net that is
  # routed again keeps its rule.
  set rerouted [dict create]
  foreach net $nets {
    dict set rerouted [$net getName] 1
  }
  set ruled {}
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || [dict exists $rerouted [$net getName]]} continue
    lappend ruled [list $net $rule]
    $net setNonDefaultRule NULL
  }
  tlc_eco_record [format "route  nets whose non-default rule is off for the router: %d" [llength $ruled]]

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
      foreach pair $ruled {
        if {[lindex $pair 0] eq $net} {
          $net setNonDefaultRule [lindex $pair 1]
        }
      }
    }
    utl::warn FLW 988 "Removed the wires of [tlc_eco_unroute [lsort -unique $nets]] nets at [expr {[llength $pins] / 2}] pins without access, routing again."
  }

  foreach pair $ruled {
    lassign $pair net rule
    $net setNonDefaultRule $rule
  }

  # Check again where the router had missed markers
  # Each box spans the tile of a marker and one tile around it.
  if {[llength $misses]} {
    lassign [tlc_check_tile] origin_x origin_y tile_x tile_y
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set boxes {}
    foreach marker $misses {
      lassign $marker type layer x0 y0
      set ix [expr {(round($x0 * $dbu) - $origin_x) / $tile_x}]
      set iy [expr {(round($y0 * $dbu) - $origin_y) / $tile_y}]
      lappend boxes [list [expr {max([$die xMin], $origin_x + ($ix - 1) * $tile_x)}] \
        [expr {max([$die yMin], $origin_y + ($iy - 1) * $tile_y)}] \
        [expr {min([$die xMax], $origin_x + ($ix + 2) * $tile_x)}] \
        [expr {min([$die yMax], $origin_y + ($iy + 2) * $tile_y)}]]
    }
    set left [tlc_router_misses $::env(OBJECTS_DIR)/5_4_eco_recheck [lsort -unique $boxes]]
    if {[llength $left]} {
      utl::warn FLW 935 "[llength $left] markers remain where the router had missed them."
    }
  }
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
