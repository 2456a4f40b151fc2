# Hold buffers by the pins that they serve
#
# Follows each chain of hold buffers and delay cells from the flow's and
# the ECO's repairs to the pins that it feeds and counts them by kind of pin
# (scan input, data input, SRAM input, logic gate input, output port) and by
# the unit of the register or SRAM served.
# Environment: TLC_ODB.

read_db $::env(TLC_ODB)
set block [ord::get_db_block]

# Cells that the hold repairs added
proc is_hold {inst} {
  regexp {^(hold[0-9]+|scan_head_[0-9]+_[0-9]+|sram_hold_[0-9]+|eco_\w+_hold_[0-9]+)$} [$inst getName]
}

# The pins at the end of a buffer's chain
proc chain_ends {inst} {
  set ends {}
  set stack [list $inst]
  while {[llength $stack]} {
    set here [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    set net [[$here findITerm Y] getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set load [$iterm getInst]
      if {[is_hold $load]} {
        lappend stack $load
      } else {
        lappend ends $iterm
      }
    }
    foreach bterm [$net getBTerms] {
      lappend ends $bterm
    }
  }
  return $ends
}

# Count each buffer once, under the first pin that it serves
set buffers 0
set by_kind [dict create]
set by_source [dict create]
set by_unit [dict create]
foreach inst [$block getInsts] {
  if {![is_hold $inst]} continue
  incr buffers
  switch -regexp [$inst getName] {
    {^hold} { dict incr by_source repair_timing }
    {^scan_head} { dict incr by_source "chain head" }
    {^sram_hold} { dict incr by_source "SRAM margin" }
    default { dict incr by_source "ECO delay cell" }
  }
  set ends [chain_ends $inst]
  if {![llength $ends]} {
    dict incr by_kind "no load"
    continue
  }
  set end [lindex $ends 0]
  if {[catch {$end getInst} cell]} {
    dict incr by_kind "output port"
    dict incr by_unit port
    continue
  }
  set pin [[$end getMTerm] getName]
  set master [[$cell getMaster] getName]
  if {[[$cell getMaster] isBlock]} {
    set kind "SRAM input"
  } elseif {$pin eq "SI"} {
    set kind "scan input"
  } elseif {[string match SDF* $master] || [string match DFF* $master]} {
    set kind "data input"
  } else {
    dict incr by_kind "logic input"
    dict incr by_unit "(logic)"
    continue
  }
  dict incr by_kind $kind
  set unit [lindex [split [$cell getName] .] 0]
  regsub {\\?\[.*} $unit {} unit
  dict incr by_unit $unit
}

puts "hold buffers: $buffers"
dict for {source count} $by_source {
  puts [format "  from %-12s %6d" $source $count]
}
puts "by kind of pin served:"
dict for {kind count} $by_kind {
  puts [format "  %-14s %6d" $kind $count]
}
puts "by unit of the pin served:"
foreach {unit count} [lsort -stride 2 -index 1 -integer -decreasing $by_unit] {
  puts [format "  %-14s %6d" $unit $count]
}
