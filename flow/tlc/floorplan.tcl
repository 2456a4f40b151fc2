# Canceller floorplan

source $::env(FLOW_LIBRARY)/lib/scan_swap.tcl

# Measure cells and macros
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set cell_area 0.0
set macro_area 0.0
set macro_heights 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    set macro_heights [expr {$macro_heights + [$master getHeight] / $dbu}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Size the core
# Cells, taps and macros fill the target share of a 2:1 core. Taps stand at
# both ends of each row, beside each macro that cuts it and every 50 um
# along it, so their area is refined from the outline twice. The height is a whole number of 8 rows, which keeps
# the core edges on the M4 track pitch of the macro pins.
set utilization 0.54
set row_height 0.27
set site_width 0.054
set margin 2.16
set tap [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set tap_area [expr {[$tap getWidth] * [$tap getHeight] / $dbu / $dbu}]
set tap_total 0.0
foreach pass {1 2 3} {
  set height [expr {sqrt(($cell_area + $macro_area + $tap_total) / $utilization / 2.0)}]
  set width [expr {2.0 * $height}]
  set rows [expr {$height / $row_height}]
  set tap_total [expr {($rows * ($width / 50.0 + 2) + 2 * $macro_heights / $row_height) * $tap_area}]
}
set height [expr {round($height / (8 * $row_height)) * 8 * $row_height}]
set width [expr {round(($cell_area + $macro_area + $tap_total) / $utilization / $height / $site_width) * $site_width}]

# Keep the released outline
# The block's users integrate release 1.2's abstract, so later releases keep
# its core of 265.572 x 133.92 um (TLC_CORE_SIZE in config.mk). Sized from
# the gated RTL's cells, as above, the core came out 265.194 um wide, and
# the east pins moved by 0.378 um (the one call at 6ee210a). The sized
# figure is still reported.
if {[info exists ::env(TLC_CORE_SIZE)] && $::env(TLC_CORE_SIZE) ne ""} {
  lassign $::env(TLC_CORE_SIZE) fixed_width fixed_height
  utl::info FLW 911 [format "Core sized from the cells %.3f x %.3f um; kept at %.3f x %.3f um." \
    $width $height $fixed_width $fixed_height]
  if {abs($fixed_width / $site_width - round($fixed_width / $site_width)) > 1e-6 || \
      abs($fixed_height / (8 * $row_height) - round($fixed_height / (8 * $row_height))) > 1e-6} {
    utl::error FLW 912 "TLC_CORE_SIZE $::env(TLC_CORE_SIZE) is not a whole number of sites by a whole number of 8 rows."
  }
  # Through the same expressions as the sized core, so that the edges and
  # the pin tracks below get the same floating-point values as release
  # 1.2's: from the literal 133.92 the height's last bit differs, and five
  # west pins whose spread falls on half a track rounded one M4 track lower
  # (the third one call of release 1.3, at 3d1e78e).
  set width [expr {round($fixed_width / $site_width) * $site_width}]
  set height [expr {round($fixed_height / (8 * $row_height)) * 8 * $row_height}]
}
set left $margin
set bottom $margin
set right [expr {$margin + $width}]
set top [expr {$margin + $height}]
utl::info FLW 910 [format "Core %.3f x %.3f um for %.0f um2 of cells, %.0f um2 of taps and %.0f um2 of macros." \
  $width $height $cell_area $tap_total $macro_area]

initialize_floorplan \
  -die_area [list 0 0 [expr {$right + $margin}] [expr {$top + $margin}]] \
  -core_area [list $left $bottom $right $top] \
  -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

# Place the macros on the M4 track pitch of their pins
proc place_on_track {inst x y orientation} {
  set y [expr {floor($y / 0.048 + 1e-6) * 0.048}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
}

# Find each lane's macros
foreach cell [get_cells -hierarchical -filter "ref_name =~ fake*"] {
  set inst [sta::sta_to_db_inst $cell]
  if {[regexp {g_lane\[([0-9]+)\].*\.u_(store_even|store_odd|active)\.} [get_full_name $cell] -> lane role]} {
    dict set lane_macros $lane $role $inst
  } else {
    set delay $inst
  }
}
set lanes [dict size $lane_macros]

# Delay RAM at the east edge of the front ends, pins facing west
set delay_height [expr {[[$delay getMaster] getHeight] / $dbu}]
place_on_track $delay [expr {$left + $width / 3.0}] [expr {$top - $delay_height}] R0

# Store pairs against the north edge, the last lane flush with the east edge
# Each pair faces its 10 um channel: the even RAM west of it mirrored, the
# odd RAM east of it upright. The pairs share the east half with equal gaps.
set store_width 16.72
set store_height 84.0
set channel 10.0
set active_width 6.08
set pair_width [expr {2 * $store_width + $channel}]
set gap [expr {max($channel, ($width / 2.0 - $lanes * $pair_width) / $lanes)}]
foreach lane [lsort -integer [dict keys $lane_macros]] {
  set pair_left [expr {$right - ($lanes - $lane) * $pair_width - ($lanes - 1 - $lane) * $gap}]
  set channel_left [expr {$pair_left + $store_width}]
  place_on_track [dict get $lane_macros $lane store_even] $pair_left [expr {$top - $store_height}] MY
  place_on_track [dict get $lane_macros $lane store_odd] [expr {$channel_left + $channel}] [expr {$top - $store_height}] R0

  # Active RAM below the channel mouth, against the south edge
  place_on_track [dict get $lane_macros $lane active] [expr {$channel_left + ($channel - $active_width) / 2.0}] $bottom R0
}

# Hold every macro where it stands
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
      utl::error FLW 911 "Macro [$inst getName] was not placed."
    }
    $inst setPlacementStatus FIRM
  }
}

# List ports in bus order
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    lappend names {*}[lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
  }
  return $names
}

# Spread pins in order along one stretch of an edge
# Pins sit on the M4 tracks of the west and east edges and on the M5 tracks
# of the south edge, which share a 48 nm pitch at a 12 nm offset.
proc place_edge_pins {names edge from to} {
  set step [expr {($to - $from) / [llength $names]}]
  set index 0
  foreach name $names {
    set track [expr {round(($from + ($index + 0.5) * $step - 0.012) / 0.048) * 0.048 + 0.012}]
    switch $edge {
      west {place_pin -pin_name $name -layer M4 -location [list 0 $track] -pin_size {0.168 0.024} -force_to_die_boundary}
      east {place_pin -pin_name $name -layer M4 -location [list 1e6 $track] -pin_size {0.168 0.024} -force_to_die_boundary}
      south {place_pin -pin_name $name -layer M5 -location [list $track 0] -pin_size {0.024 0.168} -force_to_die_boundary}
    }
    incr index
  }
}

# West pins
# The reference buses take the north part of the edge beside the front
# ends, the receive samples the south part that leads along the south corridor.
place_edge_pins [port_names {ref_a_i* ref_a_q* ref_a_valid ref_b_i* ref_b_q* ref_b_valid}] west \
  [expr {$bottom + 0.45 * $height}] [expr {$bottom + 0.95 * $height}]
place_edge_pins [port_names {rx_i* rx_q* rx_type rx_valid}] west \
  [expr {$bottom + 0.05 * $height}] [expr {$bottom + 0.35 * $height}]

# East pins below the store RAMs
place_edge_pins [port_names {clean_i* clean_q* clean_valid}] east \
  [expr {$bottom + 1.0}] [expr {$top - $store_height - 2.0}]

# South pins
# The clock, the divider sync and the test controls stand at the middle of
# the south edge beside the clock multiplexers. Each chain's scan input and
# output share one of eight slots along the edge.
set middle [expr {$left + $width / 2.0}]
place_edge_pins {rst_n scan_en div_sync clk_core test_mode scan_clk} south [expr {$middle - 3.0}] [expr {$middle + 3.0}]
for {set chain 0} {$chain < 8} {incr chain} {
  set slot [expr {$left + ($chain + 0.5) * $width / 8.0}]
  place_edge_pins [list scan_in\[$chain\] scan_out\[$chain\]] south [expr {$slot - 1.0}] [expr {$slot + 1.0}]
}

# Hold the pins for the later stages
foreach bterm [$block getBTerms] {
  if {![llength [$bterm getBPins]]} {
    utl::error FLW 912 "Port [$bterm getName] has no pin."
  }
  foreach pin [$bterm getBPins] {
    $pin setPlacementStatus LOCKED
  }
}
