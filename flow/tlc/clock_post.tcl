# Canceller clock trees, after the tree builder

set block [ord::get_db_block]

# The driving pin of a net, or NULL
proc tlc_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The output pin of an instance, or NULL
proc tlc_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Move some loads of a net onto a new buffer at x y (dbu)
proc tlc_split {net loads master name x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set new_net [odb::dbNet_create $block ${name}_net]
  $new_net setSigType [$net getSigType]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $new_net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $new_net
  }
  return $buffer
}

# The buffered nets below a net that drive a register clock pin
# The walk passes through buffers and stops at clock gates, whose trees are
# gated apart from the register tree.
proc tlc_leaf_nets {net} {
  set leaves {}
  set stack [list $net]
  while {[llength $stack]} {
    set here [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    set driver [lindex [lmap iterm [$here getITerms] {
      if {[$iterm isOutputSignal]} { set iterm } else continue
    }] 0]
    set driven_by_buffer [expr {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]}]
    foreach iterm [$here getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        set out [tlc_output $inst]
        if {$out ne "NULL" && [$out getNet] ne "NULL"} {
          lappend stack [$out getNet]
        }
      } elseif {[string match SDF* $master] || [string match DFF* $master]} {
        if {$driven_by_buffer && [lsearch -exact $leaves $here] < 0} {
          lappend leaves $here
        }
      }
    }
  }
  return $leaves
}

# Divider on the root net
# The count and phase flip-flops and the test inputs of the two divided-clock
# multiplexers move from the leaf that the builder gave them to the root net
# itself, so that the divided trees start about one tree earlier than the
# registers of the root. The div_sync register stays on its leaf.
set root_net [[[$block findInst u_clocks.u_root_mux.u_cell] findITerm Y] getNet]
set moved 0
foreach inst [$block getInsts] {
  if {![string match u_clocks.* [$inst getName]]} continue
  if {[string match u_clocks.sync_captured* [$inst getName]]} continue
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master] || [string match DFF* $master]} {
    set iterm [$inst findITerm CLK]
  } elseif {[string match u_clocks.u_div*_mux.u_cell [$inst getName]]} {
    set iterm [$inst findITerm B1]
  } else {
    continue
  }
  $iterm disconnect
  $iterm connect $root_net
  incr moved
}
if {$moved != 6} {
  utl::error FLW 960 "Moved $moved divider clock pins to the root net, not the four flip-flops and two multiplexers."
}
utl::info FLW 961 "Moved $moved divider clock pins to the root net [$root_net getName]."

# Remove clock buffers that drive nothing
# The builder's latency balance leaves a chain of delay buffers behind sinks
# that this script then moves, such as the divider's, and the chain clocks
# nothing. The builder's dummy loads (clkload) stay, since they balance the
# load of their leaf.
set removed 0
set removed_names {}
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    if {[string match clkload* [$inst getName]]} continue
    set out [[$inst findITerm Y] getNet]
    set in [[$inst findITerm A] getNet]
    if {$in eq "NULL" || [$in getSigType] ne "CLOCK"} continue
    if {$out ne "NULL" && [llength [$out getITerms]] > 1} continue
    if {$out ne "NULL" && [llength [$out getBTerms]]} continue
    lappend removed_names [$inst getName]
    odb::dbInst_destroy $inst
    if {$out ne "NULL"} {
      odb::dbNet_destroy $out
    }
    incr removed
    set found 1
  }
}
utl::info FLW 903 "Removed $removed clock buffers that drove nothing: [join $removed_names {, }]."

# Split the root net
# The root multiplexer drives two buffers beside it, one for the divider and
# one for the trees, so that neither the long wire to the tree nor the
# divider's pins slow its edge.
set root_mux [$block findInst u_clocks.u_root_mux.u_cell]
lassign [$root_mux getLocation] mux_x mux_y
set divider_loads {}
set tree_loads {}
foreach iterm [$root_net getITerms] {
  if {[$iterm isOutputSignal]} continue
  if {[string match u_clocks.* [[$iterm getInst] getName]]} {
    lappend divider_loads $iterm
  } else {
    lappend tree_loads $iterm
  }
}
set row_height [expr {round(0.27 * [$block getDbUnitsPerMicron])}]
tlc_split $root_net $divider_loads BUFx16f_ASAP7_75t_L clock_root_divider $mux_x [expr {$mux_y + $row_height}]
tlc_split $root_net $tree_loads BUFx16f_ASAP7_75t_L clock_root_tree $mux_x [expr {$mux_y + 2 * $row_height}]

# Isolate the divided clocks from the divider's logic
# Each net on the way from a count flip-flop to its multiplexer keeps only
# the next stage of that way, and its other loads move to a buffer, so that
# the clock edge leaves the flip-flop lightly loaded.
foreach mux {u_div2_mux u_div4_mux} {
  set iterm [[$block findInst u_clocks.$mux.u_cell] findITerm A1]
  while {1} {
    set net [$iterm getNet]
    set driver [tlc_driver $net]
    set others [lmap load [$net getITerms] {
      if {[$load isOutputSignal] || $load eq $iterm} continue
      set load
    }]
    set inst [$driver getInst]
    set is_register [expr {[string match SDFH* [[$inst getMaster] getName]] || [string match DFF* [[$inst getMaster] getName]]}]

    # Bring an inverter on the way beside the multiplexer, as an SLVT cell
    # It moves before its other loads are split off, so that their buffer
    # stands beside it and not at its old place.
    if {!$is_register} {
      if {[$inst findITerm A] eq "NULL"} {
        utl::error FLW 965 "The way from $mux back to the divider passes [[$inst getMaster] getName], not an inverter or buffer."
      }
      lassign [[$block findInst u_clocks.$mux.u_cell] getLocation] mux_x mux_y
      $inst setLocation $mux_x [expr {$mux_y + $row_height}]
      set master [[$inst getMaster] getName]
      if {[string match *_ASAP7_75t_L $master]} {
        $inst swapMaster [[ord::get_db] findMaster [string range $master 0 end-1]SL]
      }
    }
    lassign [$inst getLocation] driver_x driver_y
    if {[llength $others]} {
      tlc_split $net $others BUFx4_ASAP7_75t_L clock_isolate_[$net getId] $driver_x [expr {$driver_y + $row_height}]
    }
    if {$is_register} break
    set iterm [$inst findITerm A]
  }
}

# Buffer the divided clocks
# Each test multiplexer drives one buffer beside it, which takes the long
# wire to the root of its tree.
foreach mux {u_div2_mux u_div4_mux} {
  set inst [$block findInst u_clocks.$mux.u_cell]
  set net [[$inst findITerm Y] getNet]
  set loads [lmap load [$net getITerms] {
    if {[$load isOutputSignal]} continue
    set load
  }]
  lassign [$inst getLocation] mux_x mux_y
  tlc_split $net $loads BUFx16f_ASAP7_75t_L clock_[string range $mux 2 end]_tree $mux_x [expr {$mux_y + 2 * $row_height}]
}

# Delay the test clocks of the divided trees
# In test mode each divided multiplexer takes the root clock on its test
# input and skips the divider's flip-flop, so without a delay the divided
# trees would run ahead of clk_core under scan_clk by the flip-flop's delay
# and every shift path into clk_core from them would need hold cells. A
# delay cell of about that delay stands in front of each test input. The
# functional mode never times this input, because the select holds it off.
foreach mux {u_div2_mux u_div4_mux} {
  set inst [$block findInst u_clocks.$mux.u_cell]
  set iterm [$inst findITerm B1]
  lassign [$inst getLocation] mux_x mux_y
  set index 0
  foreach master $::env(TEST_CLOCK_DELAY) {
    set name clock_test_delay_[string range $mux 2 end]_$index
    set cell [tlc_split [$iterm getNet] [list $iterm] $master $name $mux_x [expr {$mux_y + 3 * $row_height}]]
    set iterm [$cell findITerm A]
    incr index
  }
}
utl::info FLW 904 "Delayed the test clocks of both divided trees through $::env(TEST_CLOCK_DELAY)."

# Shape the register leaves
# Only the trunk nets take the clock layers M6 and M7 in global routing; a
# net that drives register clock pins is a leaf and is routed on the signal
# layers, where the routes stay on M2 to M4 at about three times the
# resistance of M6. In the first one-call run a leaf buffer stood on the far
# side of the delay RAM from nine of its ten registers, its wire went round
# the macro's end on M2 to M4 (100 um, 3.5 kOhm) and its far sinks saw
# 99.7 ps at TT. Each leaf is therefore kept short, and the distance is
# left to the net above it:
# - sinks on both sides of a macro that spans their box go to one buffer
#   for each side;
# - sinks spread over more than 60 um along one axis are split at the median;
# - each leaf buffer stands at the centre of its sinks, with the tree
#   builder's dummy loads beside it.
# A new buffer is the driver's twin, fed from the driver's input net.
set dbu [$block getDbUnitsPerMicron]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [$inst getBBox]
  }
}
proc tlc_centre {iterms} {
  set sx 0
  set sy 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    incr sx $x
    incr sy $y
  }
  return [list [expr {$sx / [llength $iterms]}] [expr {$sy / [llength $iterms]}]]
}
proc tlc_span {iterms axis} {
  set values [lmap iterm $iterms {lindex [[$iterm getInst] getLocation] $axis}]
  return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [tlc_driver $net]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  # The buffers that this hook placed by hand keep their places
  if {[string match clock_* [[$driver getInst] getName]]} continue
  set registers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
      incr registers
    }
  }
  if {$registers} {
    lappend leaves $net
  }
}
set moved_leaves 0
set split_leaves 0
set twins 0
foreach net $leaves {
  set driver_inst [[tlc_driver $net] getInst]
  set sinks {}
  set dummies {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[string match clkload* [[$iterm getInst] getName]]} {
      lappend dummies [$iterm getInst]
    } else {
      lappend sinks $iterm
    }
  }
  if {![llength $sinks]} continue

  # Sides of a macro that spans the box of the sinks and the driver
  lassign [$driver_inst getLocation] dx dy
  set xs [concat $dx [lmap iterm $sinks {lindex [[$iterm getInst] getLocation] 0}]]
  set ys [concat $dy [lmap iterm $sinks {lindex [[$iterm getInst] getLocation] 1}]]
  set x0 [tcl::mathfunc::min {*}$xs]
  set x1 [tcl::mathfunc::max {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set y1 [tcl::mathfunc::max {*}$ys]
  set groups [list $sinks]
  foreach box $macro_boxes {
    if {[$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= $y0 || [$box yMin] >= $y1} continue
    if {[$box yMin] <= $y0 && [$box yMax] >= $y1} {
      set axis 0
      set low [$box xMin]
    } elseif {[$box xMin] <= $x0 && [$box xMax] >= $x1} {
      set axis 1
      set low [$box yMin]
    } else {
      continue
    }
    set before [lmap iterm $sinks {
      if {[lindex [[$iterm getInst] getLocation] $axis] < $low} { set iterm } else continue
    }]
    set after [lmap iterm $sinks {
      if {[lindex [[$iterm getInst] getLocation] $axis] >= $low} { set iterm } else continue
    }]
    if {[llength $before] && [llength $after]} {
      set groups [list $before $after]
    }
    break
  }

  # Spread along one axis
  if {[llength $groups] == 1 && [llength $sinks] >= 4} {
    set wide [expr {[tlc_span $sinks 0] >= [tlc_span $sinks 1] ? 0 : 1}]
    if {[tlc_span $sinks $wide] > 60 * $dbu} {
      set sorted [lsort -integer -command [list apply {{axis a b} {
        expr {[lindex [[$a getInst] getLocation] $axis] - [lindex [[$b getInst] getLocation] $axis]}
      }} $wide] $sinks]
      set half [expr {[llength $sorted] / 2}]
      set groups [list [lrange $sorted 0 $half-1] [lrange $sorted $half end]]
    }
  }

  # The largest group keeps the driver; each other group gets a twin
  set groups [lsort -decreasing -command {apply {{a b} {expr {[llength $a] - [llength $b]}}}} $groups]
  set input [[$driver_inst findITerm A] getNet]
  foreach group [lrange $groups 1 end] {
    lassign [tlc_centre $group] cx cy
    incr twins
    set twin [tlc_split $net $group [[$driver_inst getMaster] getName] clock_leaf_twin_$twins $cx $cy]
    [$twin findITerm A] disconnect
    [$twin findITerm A] connect $input
  }
  lassign [tlc_centre [lindex $groups 0]] cx cy
  if {[llength $groups] > 1} {
    incr split_leaves
  }
  if {[llength $groups] > 1 || abs($cx - $dx) + abs($cy - $dy) > 15 * $dbu} {
    $driver_inst setLocation $cx $cy
    foreach dummy $dummies {
      $dummy setLocation $cx [expr {$cy + $row_height}]
    }
    incr moved_leaves
  }
}
utl::info FLW 969 "Shaped [llength $leaves] register leaves: split $split_leaves with $twins new buffers, moved $moved_leaves drivers to the centre of their sinks."

# SRAM clock gates on the register tree
# Each SRAM clock pin has a gate of its own beside it at the macro edge, in
# place of the pin buffer that stood there before the gates. A BUFx12 beside
# the buffer one level above the nearest register leaf takes the long wire
# to the macro's gates from that buffer's input net, so the trunk's load and
# the number of stages stay as they were. The wrapper's gate is too weak for
# the pin, so it takes a larger size here. With SRAM_GATE_LEVELS=2 the feed
# is taken one level higher, to make up for a gate that is slower than the
# pin buffer was.
set sram_gate_master $::env(SRAM_GATE_MASTER)
set sram_gate_levels $::env(SRAM_GATE_LEVELS)
set sram_feed_span $::env(SRAM_FEED_SPAN)

# Repeaters on the feed from beside the tree to the macro's gates
# The feed's wire runs from the tree's middle to the macro edge, up to
# 176 um on M6 and M7 to a store RAM's pin at the die's top edge. Routed at
# commit cf884be, that wire alone took 59 ps and left 177.7 ps of slew at
# its gate's clock pin at TT, against the clock slew limit of 60 ps; the
# feeds of 97 and 47 um left 50.7 and 36.6 ps (runs/gated_route_2). The
# feed is therefore cut into equal pieces of at most SRAM_FEED_SPAN um
# along a path with one bend, each piece driven by a BUFx12, the last one
# beside the gates. Each point takes the bend that keeps it off the macros;
# one that still falls on a macro moves to that macro's nearest edge.
proc tlc_off_macros {x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $dbu}]
    set x1 [expr {[$box xMax] + $dbu}]
    set y0 [expr {[$box yMin] - $dbu}]
    set y1 [expr {[$box yMax] + $dbu}]
    if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
    set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
      [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
    lassign [lindex [lsort -integer -index 0 $moves] 0] -> x y
  }
  return [list $x $y]
}
proc tlc_on_macro {x y} {
  return [expr {[tlc_off_macros $x $y] ne [list $x $y]}]
}
proc tlc_feed_repeaters {feed_buffer loads name span} {
  lassign [$feed_buffer getLocation] fx fy
  set gx 0
  set gy 0
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    incr gx [expr {$x / [llength $loads]}]
    incr gy [expr {$y / [llength $loads]}]
  }
  set dx [expr {$gx - $fx}]
  set dy [expr {$gy - $fy}]
  set length [expr {abs($dx) + abs($dy)}]
  set pieces [expr {max(1, int(ceil(double($length) / $span)))}]
  if {$pieces == 1} {
    return 0
  }
  # Points along the path, bent after the horizontal leg or the vertical one
  set best {}
  foreach bend {horizontal vertical} {
    set points {}
    set on 0
    for {set k 1} {$k < $pieces} {incr k} {
      set d [expr {$length * $k / $pieces}]
      if {$bend eq "horizontal"} {
        if {$d <= abs($dx)} {
          set point [list [expr {$fx + ($dx < 0 ? -$d : $d)}] $fy]
        } else {
          set point [list $gx [expr {$fy + ($dy < 0 ? -1 : 1) * ($d - abs($dx))}]]
        }
      } else {
        if {$d <= abs($dy)} {
          set point [list $fx [expr {$fy + ($dy < 0 ? -$d : $d)}]]
        } else {
          set point [list [expr {$fx + ($dx < 0 ? -1 : 1) * ($d - abs($dy))}] $gy]
        }
      }
      incr on [tlc_on_macro {*}$point]
      lappend points $point
    }
    if {$best eq "" || $on < $best_on} {
      set best $points
      set best_on $on
    }
  }
  # Cut the feed from the tree end, each repeater taking the gates over
  set block [ord::get_db_block]
  set net [[$feed_buffer findITerm Y] getNet]
  set k 0
  foreach point $best {
    incr k
    set repeater [tlc_split $net $loads BUFx12_ASAP7_75t_L ${name}_repeater_$k {*}[tlc_off_macros {*}$point]]
    set net [[$repeater findITerm Y] getNet]
  }
  return $k
}
set sram_loads [dict create]
foreach entry $::tlc_macro_clocks {
  lassign $entry inst_name pin_name gated_name gate_name tree_name
  dict lappend sram_loads [list $inst_name $tree_name] [list $pin_name $gate_name]
}
dict for {key pins} $sram_loads {
  lassign $key inst_name net_name
  set inst [$block findInst $inst_name]
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    utl::error FLW 962 "The clock net $net_name of $inst_name is gone after the tree."
  }
  set leaves [tlc_leaf_nets $net]
  if {![llength $leaves]} {
    utl::error FLW 963 "The clock net $net_name has no buffered register leaf for $inst_name."
  }

  # Find the pins' centre and the nearest leaf buffer
  set px 0
  set py 0
  foreach pin $pins {
    set box [[$inst findITerm [lindex $pin 0]] getBBox]
    incr px [expr {([$box xMin] + [$box xMax]) / 2 / [llength $pins]}]
    incr py [expr {([$box yMin] + [$box yMax]) / 2 / [llength $pins]}]
  }
  set best ""
  foreach leaf $leaves {
    set leaf_buffer [[tlc_driver $leaf] getInst]
    lassign [$leaf_buffer getLocation] bx by
    set distance [expr {abs($bx - $px) + abs($by - $py)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf_buffer
      set best_distance $distance
    }
  }

  # Find the buffer one level above that leaf, or two
  set near $best
  set feed [[$best findITerm A] getNet]
  for {set level 0} {$level < $sram_gate_levels} {incr level} {
    set above [tlc_driver $feed]
    if {$above eq "NULL" || ![string match BUF* [[[$above getInst] getMaster] getName]]} break
    set near [$above getInst]
    set feed [[$near findITerm A] getNet]
  }

  # Put each gate at the macro edge beside its pin, fed from beside the tree
  set macro_box [$inst getBBox]
  set dbu [$block getDbUnitsPerMicron]
  set gate_clocks {}
  foreach pin $pins {
    lassign $pin pin_name gate_name
    set box [[$inst findITerm $pin_name] getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
      set gx [expr {[$macro_box xMin] - 2 * $dbu}]
    } else {
      set gx [expr {[$macro_box xMax] + $dbu}]
    }
    set gate [$block findInst $gate_name]
    $gate swapMaster [[ord::get_db] findMaster $sram_gate_master]
    $gate setLocation $gx $pin_y
    $gate setPlacementStatus PLACED
    set gate_clock [$gate findITerm CLK]
    $gate_clock connect $feed
    lappend gate_clocks $gate_clock
  }
  lassign [$near getLocation] nx ny

  # Take the feed one more level up the tree for each repeater it needs
  # Each repeater adds a stage that the pin buffer of release 1.2 did not
  # have, so a long feed taken where a short one is arrives late: routed at
  # 6ee210a, the lane 1 store RAMs' pins, with two repeaters each, came
  # 22.7 and 24.1 ps after release 1.2's at SS (runs/release_1_3). The feed
  # buffer stays beside the same tree buffer; only the net that drives it
  # moves up, through buffers only, as far as the tree goes.
  set gx 0
  set gy 0
  foreach iterm $gate_clocks {
    lassign [[$iterm getInst] getLocation] x y
    incr gx [expr {$x / [llength $gate_clocks]}]
    incr gy [expr {$y / [llength $gate_clocks]}]
  }
  set feed_length [expr {abs($gx - $nx) + abs($gy - $ny - $row_height)}]
  set extra [expr {max(0, int(ceil(double($feed_length) / ($sram_feed_span * $dbu))) - 1)}]
  set source $feed
  set taken 0
  for {set level 0} {$level < $extra} {incr level} {
    set above [tlc_driver $source]
    if {$above eq "NULL" || ![string match BUF* [[[$above getInst] getMaster] getName]]} break
    set above_input [[[$above getInst] findITerm A] getNet]
    if {$above_input eq "NULL"} break
    set source $above_input
    incr taken
  }
  foreach iterm $gate_clocks {
    $iterm disconnect
    $iterm connect $source
  }
  utl::info FLW 958 [format "Feed of %s taken %d levels above %s for a feed of %.1f um." \
    $inst_name $taken [$feed getName] [expr {$feed_length / double($dbu)}]]
  set feed $source
  set buffer_name sram_clock_[regsub -all {[^A-Za-z0-9]+} $inst_name _]_[lindex $pins 0 0]_feed
  set feed_buffer [tlc_split $feed $gate_clocks BUFx12_ASAP7_75t_L $buffer_name $nx [expr {$ny + $row_height}]]
  set repeaters [tlc_feed_repeaters $feed_buffer $gate_clocks $buffer_name [expr {$sram_feed_span * $dbu}]]
  utl::info FLW 964 [format "Clocked %s through %d gates from %s beside %s, %.1f um from the nearest leaf buffer %s, with %d repeaters on the feed." \
    $inst_name [llength $pins] [$feed getName] [$near getName] [expr {$best_distance / double($dbu)}] [$best getName] $repeaters]
}

# Swap the clock cells to SLVT
# Every buffer that drives a clock net, the clock gates and the divider's
# cells take their SLVT twin, which cuts the insertion delay by about a
# sixth. The Makefile bars SLVT cells from synthesis and repair, so these
# are the only ones.
set db [ord::get_db]
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match *_ASAP7_75t_L $master]} continue
  set clock_cell [expr {[string match ICG* $master] || [string match u_clocks.* [$inst getName]]}]
  if {[string match BUF* $master]} {
    set out [tlc_output $inst]
    if {$out ne "NULL" && [$out getNet] ne "NULL" && [[$out getNet] getSigType] eq "CLOCK"} {
      set clock_cell 1
    }
  }
  if {!$clock_cell} continue
  set twin [$db findMaster [string range $master 0 end-1]SL]
  if {$twin eq "NULL"} {
    utl::error FLW 966 "No SLVT twin of $master for [$inst getName]."
  }
  $inst swapMaster $twin
  incr swapped
}
utl::info FLW 967 "Swapped $swapped clock cells to SLVT."

# Connect the new buffers' supplies
global_connect

# Upsize the drivers of slow clock pins
# A leaf or branch whose sinks see more than 45 ps of slew at SS takes the
# next buffer size, which keeps the routed clock slew under 60 ps at TT.
estimate_parasitics -placement
set upsized 0
set clock_pins [all_registers -clock_pins]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master] || [string match BUF*_SL $master]} {
    set input [expr {[string match ICG* $master] ? "CLK" : "A"}]
    lappend clock_pins [get_pins [$inst getName]/$input]
  }
}
foreach entry $::tlc_macro_clocks {
  lassign $entry inst_name pin_name
  lappend clock_pins [get_pins $inst_name/$pin_name]
}
set slow_drivers [dict create]
foreach pin $clock_pins {
  if {[get_property $pin slew_max] <= 45.0} continue
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    dict set slow_drivers [get_full_name [get_cells -of_objects $driver]] 1
  }
}
foreach name [dict keys $slow_drivers] {
  set cell [get_cells $name]
  switch [get_property $cell ref_name] {
    BUFx12_ASAP7_75t_SL { set bigger BUFx16f_ASAP7_75t_SL }
    BUFx16f_ASAP7_75t_SL { set bigger BUFx24_ASAP7_75t_SL }
    ICGx4_ASAP7_75t_SL { set bigger ICGx8DC_ASAP7_75t_SL }
    default continue
  }
  replace_cell $cell $bigger
  incr upsized
}
utl::info FLW 968 "Upsized $upsized clock buffers that gave their sinks more than 45 ps of slew at SS."

# Bring the latest branches forward
# The builder pads the branches behind clock gates to its own estimate of
# the rest of the tree and overshoots, and a gate hung on a leaf puts its
# own subtree after a full tree: in release 1.2 the halfband registers
# behind a gate and two delay buffers set the clk_div2 insertion, 30 ps
# after the ungated clk_div2 registers. While a clock's latest sink sits
# behind a delay buffer or a clock gate, the smallest such branch is
# brought forward by one stage: the delay buffer is bypassed, or the gate's
# clock pin moves to the net above its buffer. A step is taken only if the
# branch's sinks then still arrive at SS no earlier than the clock's
# earliest sink, so the insertion delay falls and the skew within the clock
# does not grow.
proc tlc_sinks_below {net} {
  set sinks {}
  set stack [list $net]
  while {[llength $stack]} {
    set here [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    foreach iterm [$here getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin_name [[$iterm getMTerm] getName]
      if {[$master isBlock]} {
        lappend sinks [get_full_name [get_pins -of_objects [get_cells [$inst getName]] -filter "name == $pin_name"]]
      } elseif {[string match ICG* [$master getName]] || [string match BUF* [$master getName]] ||
                [string match INV* [$master getName]] || [string match HB* [$master getName]]} {
        set out [tlc_output $inst]
        if {$out ne "NULL" && [$out getNet] ne "NULL"} {
          lappend stack [$out getNet]
        }
      } elseif {$pin_name eq "CLK"} {
        lappend sinks [get_full_name [get_pins -of_objects [get_cells [$inst getName]] -filter "name == CLK"]]
      }
    }
  }
  return $sinks
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set clock_sinks [dict create]
set sink_pins [all_registers -clock_pins]
foreach entry $::tlc_macro_clocks {
  lassign $entry inst_name pin_name
  lappend sink_pins [get_pins $inst_name/$pin_name]
}
foreach pin $sink_pins {
  set name [get_full_name $pin]
  if {[string match u_clocks.* $name] && ![string match u_clocks.sync_captured* $name]} continue
  foreach clock [get_property $pin clocks] {
    dict lappend clock_sinks [get_name $clock] $name
  }
}
set gate_names [lmap inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  if {[lsearch -exact -index 3 $::tlc_macro_clocks [$inst getName]] >= 0} continue
  $inst getName
}]
set steps {}
set settled {}
while {1} {
  # Find each clock's earliest and latest sink
  set latest [dict create]
  set earliest [dict create]
  dict for {clock names} $clock_sinks {
    set arrivals [lmap name $names {get_property [get_pins $name] arrival_max_rise}]
    dict set latest $clock [lindex $names [lsearch -exact $arrivals [tcl::mathfunc::max {*}$arrivals]]]
    dict set earliest $clock [tcl::mathfunc::min {*}$arrivals]
  }

  # Take the smallest branch that holds a latest sink
  set best ""
  set candidates [lmap inst [$block getInsts] {
    if {![string match delaybuf_* [$inst getName]]} continue
    set inst
  }]
  foreach name $gate_names {
    lappend candidates [$block findInst $name]
  }
  foreach inst $candidates {
    set below [tlc_sinks_below [[tlc_output $inst] getNet]]
    if {![llength $below]} continue
    set clock [get_name [lindex [get_property [get_pins [lindex $below 0]] clocks] 0]]
    if {$clock in $settled || ![dict exists $latest $clock]} continue
    if {[lsearch -exact $below [dict get $latest $clock]] < 0} continue
    if {$best eq "" || [llength $below] < [llength $best_below]} {
      set best $inst
      set best_below $below
      set best_clock $clock
    }
  }
  if {$best eq ""} break

  # Find the stage to take out of the branch
  set latest_below [get_property [get_pins [dict get $latest $best_clock]] arrival_max_rise]
  set earliest_below [tcl::mathfunc::min {*}[lmap name $best_below {get_property [get_pins $name] arrival_max_rise}]]
  if {[string match delaybuf_* [$best getName]]} {
    set stage $best
  } else {
    set driver [tlc_driver [[$best findITerm CLK] getNet]]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      lappend settled $best_clock
      continue
    }
    set stage [$driver getInst]
  }
  set delay [expr {[get_property [get_pins [$stage getName]/Y] arrival_max_rise] -
                   [get_property [get_pins [$stage getName]/A] arrival_max_rise]}]
  if {$earliest_below - $delay < [dict get $earliest $best_clock]} {
    lappend settled $best_clock
    continue
  }
  set above [[$stage findITerm A] getNet]
  lappend steps [format "%s (%s, %d sinks, latest %.1f ps less %.1f)" \
    [$best getName] $best_clock [llength $best_below] $latest_below $delay]

  # Bypass the delay buffer, or move the gate above its buffer
  if {$stage eq $best} {
    set out_net [[$best findITerm Y] getNet]
    set loads [lmap iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set iterm
    }]
    odb::dbInst_destroy $best
    foreach iterm $loads {
      $iterm connect $above
    }
    odb::dbNet_destroy $out_net
  } else {
    set iterm [$best findITerm CLK]
    $iterm disconnect
    $iterm connect $above
  }
  estimate_parasitics -placement
}
utl::info FLW 905 "Brought [llength $steps] branches forward: [join $steps {; }]."

# Delay the crossing registers
source $::env(FLOW_LIBRARY)/lib/balance_trees.tcl

# Stitch the chains again leaf by leaf
# Placement stitched them before the trees existed, so most hops crossed
# from one leaf to another and needed hold buffers.
source $::env(FLOW_LIBRARY)/lib/scan_restitch.tcl

# Buffer the test enables where the tree left the clock gates
# test_mode, scan_en and their OR at the clock gates are held by case
# analysis in both modes, so the resizer skips their nets unless the case
# analysis is lifted while it repairs.
estimate_parasitics -placement
unset_case_analysis [get_ports {test_mode scan_en}]
log_cmd repair_design -verbose
set_case_analysis 0 [get_ports {test_mode scan_en}]

# Timing repair with the built tree
# The constraints are read again with the tree built, so that the port
# budgets count from the registers' mean clock arrival.
set ::clock_tree_built 1
source $::env(TLC_SDC_FILE)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
