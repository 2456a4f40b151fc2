# Floorplan and scan check

read_db $::env(PLACED_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures 0

proc judge {ok what} {
  global failures
  if {$ok} {
    puts "pass  $what"
  } else {
    puts "FAIL  $what"
    incr failures
  }
}

# Read the flow's settings, one "NAME: value" a line
set settings [dict create]
set file [open $::env(FLOW_SETTINGS)]
foreach line [split [read $file] \n] {
  if {[regexp {^(\w+): *(.*)$} $line -> name value]} {
    dict set settings $name [string trim $value]
  }
}
close $file

# Routing layers
judge [expr {[dict get $settings MIN_ROUTING_LAYER] eq "M2" && [dict get $settings MAX_ROUTING_LAYER] eq "M7"}] \
  "signals route on [dict get $settings MIN_ROUTING_LAYER] to [dict get $settings MAX_ROUTING_LAYER], M2 to M7 wanted"
set high {}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > 7} {
        lappend high [$bterm getName]
      }
    }
  }
}
judge [expr {![llength $high]}] "every pin lies on M7 or below [lrange $high 0 3]"

# Outline and utilization
set core [$block getCoreArea]
set width [expr {[$core dx] / $dbu}]
set height [expr {[$core dy] / $dbu}]
set used 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} continue
  set used [expr {$used + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    lappend macros $inst
  }
}
set utilization [expr {100.0 * $used / ($width * $height)}]
judge [expr {abs($utilization - 54.0) <= 2.0}] [format "utilization %.1f%%, 54%% +-2 wanted" $utilization]
judge [expr {$width / $height >= 1.8 && $width / $height <= 2.2}] \
  [format "core %.1f x %.1f um, about 2:1 east-west wanted" $width $height]

# Macros
# Each stands inside the core in R0 or MY, with no row between it and the
# nearest core edge, its M4 pins on the 48 nm track pitch, and apart from
# every other macro.
set row_height 0.27
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  judge [expr {[$inst getOrient] in {R0 MY}}] "$name is [$inst getOrient]"
  judge [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "$name is held in place"
  set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] \
    && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
  set gap [expr {min([$box xMin] - [$core xMin], [$core xMax] - [$box xMax], \
    [$box yMin] - [$core yMin], [$core yMax] - [$box yMax]) / $dbu}]
  judge [expr {$inside && $gap < $row_height}] [format "%s lies inside the core, %.3f um from its nearest edge" $name $gap]
  judge [expr {[$box yMin] % 48 == 0}] "$name has its pins on the M4 tracks"
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$other_box xMax] > [$box xMin] && [$other_box xMin] < [$box xMax] \
      && [$other_box yMax] > [$box yMin] && [$other_box yMin] < [$box yMax]} {
      judge 0 "$name overlaps [$other getName]"
    }
  }
}

# Keep-outs
# No standard cell comes closer to a macro than the row halo of the flow.
set halo_x [expr {[dict get $settings MACRO_ROWS_HALO_X] * $dbu}]
set halo_y [expr {[dict get $settings MACRO_ROWS_HALO_Y] * $dbu}]
set intruders 0
foreach inst $macros {
  set box [$inst getBBox]
  set left [expr {[$box xMin] - $halo_x}]
  set right [expr {[$box xMax] + $halo_x}]
  set bottom [expr {[$box yMin] - $halo_y}]
  set top [expr {[$box yMax] + $halo_y}]
  foreach cell [$block getInsts] {
    if {[[$cell getMaster] isBlock]} continue
    set cell_box [$cell getBBox]
    if {[$cell_box xMax] > $left && [$cell_box xMin] < $right && [$cell_box yMax] > $bottom && [$cell_box yMin] < $top} {
      incr intruders
    }
  }
}
judge [expr {$intruders == 0}] "$intruders cells stand within the macro halo"

# Pin sides
proc pin_box {name} {
  return [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
}
proc pin_side {name} {
  set die [[ord::get_db_block] getDieArea]
  set box [pin_box $name]
  if {[$box xMin] <= [$die xMin]} {
    return west
  } elseif {[$box xMax] >= [$die xMax]} {
    return east
  } elseif {[$box yMin] <= [$die yMin]} {
    return south
  }
  return north
}
set wanted [dict create ref_* west rx_* west clean_* east div_sync south clk_core south rst_n south \
  scan_clk south scan_en south test_mode south scan_in* south scan_out* south]
set store_bottom [$core yMax]
foreach inst $macros {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set store_bottom [expr {min($store_bottom, [[$inst getBBox] yMin])}]
  }
}
set lowest_reference [$core yMax]
set highest_receive [$core yMin]
set highest_cleaned [$core yMin]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set side [pin_side $name]
  set expected ""
  dict for {pattern edge} $wanted {
    if {[string match $pattern $name]} {
      set expected $edge
    }
  }
  judge [expr {$side eq $expected}] "$name stands on the $side edge"
  set y [[pin_box $name] yMin]
  switch -glob $name {
    ref_* {set lowest_reference [expr {min($lowest_reference, $y)}]}
    rx_* {set highest_receive [expr {max($highest_receive, $y)}]}
    clean_* {set highest_cleaned [expr {max($highest_cleaned, $y)}]}
  }
}
judge [expr {$highest_receive < $lowest_reference}] "the rx_ pins stand south of the ref_ pins"
judge [expr {$highest_cleaned < $store_bottom}] "the clean_ pins stand below the store RAMs"
set middle [expr {([$core xMin] + [$core xMax]) / 2.0}]
foreach name {clk_core div_sync} {
  set offset [expr {abs([[pin_box $name] xCenter] - $middle) / $dbu}]
  judge [expr {$offset < 0.1 * $width}] [format "%s stands %.1f um from the middle of the south edge" $name $offset]
}

# Follow a net to the scan input or scan output that it feeds, past buffers
# and the delay cells at the chain heads
proc scan_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found $inst
    } elseif {[regexp {^(BUF|HB)} $master]} {
      lappend found {*}[scan_loads [[$inst findITerm Y] getNet]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found port:[$bterm getName]
    }
  }
  return $found
}

# Follow a clock pin back to the clock multiplexer at its root
proc clock_root {iterm} {
  while {1} {
    set driver ""
    foreach candidate [[$iterm getNet] getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "" || [string match *_mux.u_cell [$driver getName]]} {
      return [expr {$driver eq "" ? "" : [$driver getName]}]
    }
    set iterm [$driver findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$driver findITerm A]
    }
  }
}

# Scan chains
# Eight chains run from scan_in to scan_out, each within one clock domain,
# and together they hold every scan flip-flop and no reset synchronizer.
set stitched 0
set lengths [dict create]
for {set chain 0} {$chain < 8} {incr chain} {
  set net [[$block findBTerm scan_in\[$chain\]] getNet]
  set roots {}
  set length 0
  set end ""
  while {1} {
    set next [scan_loads $net]
    if {[llength $next] != 1} {
      set end "[llength $next] loads"
      break
    }
    set next [lindex $next 0]
    if {[string match port:* $next]} {
      set end [string range $next 5 end]
      break
    }
    incr length
    dict set roots [clock_root [$next findITerm CLK]] 1
    if {[string match u_reset_* [$next getName]]} {
      judge 0 "chain $chain holds the reset synchronizer [$next getName]"
    }
    set net [[$next findITerm QN] getNet]
  }
  judge [expr {$end eq "scan_out\[$chain\]"}] "chain $chain runs from scan_in\[$chain\] to $end"
  judge [expr {[dict size $roots] == 1}] "chain $chain lies in one clock domain: [dict keys $roots]"
  dict lappend lengths [lindex [dict keys $roots] 0] $length
  incr stitched $length
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
judge [expr {$stitched == $scan_flops}] "the chains hold $stitched of $scan_flops scan flip-flops"
# A small domain keeps its short chain, since no chain may cross domains.
# Within a domain the chains differ by one flip-flop at most.
dict for {root counts} $lengths {
  set spread [expr {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts]}]
  judge [expr {$spread <= 1}] "chains on $root hold [join $counts {, }] flip-flops"
}
# Only the reset synchronizers and the five divider flip-flops, which run
# on the root net ahead of the trees, stay out of the chains.
set plain {}
set divider 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match DFF* $master] || [string match u_reset_* [$inst getName]]} continue
  if {[string match u_clocks.* [$inst getName]]} {
    incr divider
  } else {
    lappend plain [$inst getName]
  }
}
judge [expr {![llength $plain]}] "[llength $plain] flip-flops outside the reset synchronizers and the divider have no scan [lrange $plain 0 2]"
judge [expr {$divider == 5}] "$divider divider flip-flops stay out of the chains, 5 wanted"

if {$failures} {
  puts "$failures failed"
  exit 1
}
puts "floorplan check passed"
