# Clock slew repair of the routed database

# Time the input at TT, where the clock slew limit applies
tlc_eco_parasitics $::env(ECO_SPEF)
tlc_eco_constraints func
set block [ord::get_db_block]
set limit 55.0

# Find the clock nets whose sinks are slow
set slow {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set slew [tlc_sink_slew $net]
  if {$slew > $limit} {
    lappend slow [list $net $slew]
  }
}
set masters [tlc_eco_masters]

# Split each slow net between its driver and a twin, or cut it
# A routed leaf can come out long on the lower layers, so that its far
# sinks see more slew than the 60 ps limit at TT. The half of the loads on
# the far side of the driver, along the longer side of the net's box, moves
# to a copy of the driver at their centre, fed from the driver's input.
set count 0
set drivers {}
foreach entry $slow {
  lassign $entry net slew
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} {
    utl::warn FLW 999 "[$net getName] has slow clock sinks ([format %.1f $slew] ps) but no buffer drives it."
    continue
  }
  set driver_inst [$driver getInst]
  lassign [$driver_inst getLocation] dx dy
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    lappend loads [list $x $y $iterm]
  }
  # A net with one load is cut in the middle by a repeater instead
  if {[llength $loads] < 2} {
    lassign [lindex $loads 0] lx ly iterm
    incr count
    set twin [odb::dbInst_create $block [$driver_inst getMaster] eco_clock_split_$count]
    $twin setLocation [expr {($dx + $lx) / 2}] [expr {($dy + $ly) / 2}]
    $twin setPlacementStatus PLACED
    set twin_net [odb::dbNet_create $block eco_clock_split_${count}_net]
    $twin_net setSigType CLOCK
    [$twin findITerm A] connect $net
    [$twin findITerm Y] connect $twin_net
    $iterm disconnect
    $iterm connect $twin_net
    lappend drivers $driver_inst
    tlc_eco_record [format "clock  typ    %s: %.1f ps at its one sink, cut by the repeater %s" \
      [$net getName] $slew [$twin getName]]
    continue
  }
  set xs [lmap load $loads {lindex $load 0}]
  set ys [lmap load $loads {lindex $load 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -integer -index $axis $loads]
  set half [expr {[llength $sorted] / 2}]
  set low [lrange $sorted 0 $half-1]
  set high [lrange $sorted $half end]
  set driver_position [expr {$axis ? $dy : $dx}]
  set low_distance [expr {abs([lindex $low end $axis] - $driver_position)}]
  set high_distance [expr {abs([lindex $high 0 $axis] - $driver_position)}]
  set far [expr {$high_distance >= $low_distance ? $high : $low}]
  set cx 0
  set cy 0
  foreach load $far {
    incr cx [expr {[lindex $load 0] / [llength $far]}]
    incr cy [expr {[lindex $load 1] / [llength $far]}]
  }
  incr count
  set twin [odb::dbInst_create $block [$driver_inst getMaster] eco_clock_split_$count]
  $twin setLocation $cx $cy
  $twin setPlacementStatus PLACED
  set twin_net [odb::dbNet_create $block eco_clock_split_${count}_net]
  $twin_net setSigType CLOCK
  [$twin findITerm A] connect [[$driver_inst findITerm A] getNet]
  [$twin findITerm Y] connect $twin_net
  foreach load $far {
    set iterm [lindex $load 2]
    $iterm disconnect
    $iterm connect $twin_net
  }
  lappend drivers $driver_inst
  tlc_eco_record [format "clock  typ    %s: %.1f ps at its sinks, %d of %d loads to %s" \
    [$net getName] $slew [llength $far] [llength $loads] [$twin getName]]
}
global_connect

# Time the split nets on the placement estimate
# A cut net drives only its repeater, so its slew is read at every load pin
foreach driver $drivers {
  set net [[$driver findITerm Y] getNet]
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set worst [expr {max($worst, [sta::pin_property $pin slew_max])}]
  }
  tlc_eco_record [format "clock  typ    %s: %.1f ps at its loads after the split, on its old wire" [$net getName] $worst]
}
for {set index 1} {$index <= $count} {incr index} {
  set net [$block findNet eco_clock_split_${index}_net]
  tlc_eco_record [format "clock  typ    %s: %.1f ps on the placement estimate" [$net getName] [tlc_sink_slew $net]]
}

# Tag the twins and the drivers whose nets lost loads, and save
tlc_eco_tag clock $masters
foreach driver $drivers {
  if {[odb::dbIntProperty_find $driver tlc_eco] eq "NULL"} {
    odb::dbIntProperty_create $driver tlc_eco 1
  }
}
tlc_eco_unroute [tlc_eco_nets $drivers]
write_db $::env(ECO_OUT)
