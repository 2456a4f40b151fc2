# Hold buffers by the pins that they serve
#
# Follows each chain of hold buffers from the flow's repairs to the pins
# that it feeds and counts the buffers by kind of pin (scan input, data
# input, SRAM input, logic gate input, output port) and by the unit of the
# register or SRAM served.
# Environment: TLC_ODB.

read_db $::env(TLC_ODB)
set block [ord::get_db_block]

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
      if {[string match hold* [$load getName]]} {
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
set by_unit [dict create]
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} continue
  incr buffers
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
dict for {kind count} $by_kind {
  puts [format "  %-14s %6d" $kind $count]
}
puts "by unit of the pin served:"
foreach {unit count} [lsort -stride 2 -index 1 -integer -decreasing $by_unit] {
  puts [format "  %-14s %6d" $unit $count]
}
