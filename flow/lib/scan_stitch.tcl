# Scan chain stitching

set block [ord::get_db_block]
set chain_count 8
set band 2.16

# Follow a clock pin back to the clock multiplexer that roots its tree
# Clock gates and buffers on the way are passed through.
proc clock_root {iterm} {
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match *_mux.u_cell [$inst getName]]} {
      return [$inst getName]
    }
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
}

# Sort the scan flip-flops into clock domains
set domains [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set root [clock_root [$inst findITerm CLK]]
  if {$root eq ""} {
    utl::error FLW 930 "Scan flip-flop [$inst getName] has no clock multiplexer at the root of its tree."
  }
  dict lappend domains $root $inst
}

# Share the chains among the domains
# Each domain gets one chain, and every further chain goes to the domain
# whose chains are then the longest.
set shares [dict map {root flops} $domains {expr 1}]
for {set given [dict size $shares]} {$given < $chain_count} {incr given} {
  set longest ""
  dict for {root flops} $domains {
    set length [expr {double([llength $flops]) / [dict get $shares $root]}]
    if {$longest eq "" || $length > $longest_length} {
      set longest $root
      set longest_length $length
    }
  }
  dict incr shares $longest
}

# Order each chain by location
# A domain is cut into vertical strips of equal flip-flop count, one per
# chain, and each strip is walked in bands from south to north, alternating
# direction from band to band.
set dbu [$block getDbUnitsPerMicron]
set chains {}
dict for {root flops} $domains {
  set by_x [lsort -integer -index 0 [lmap inst $flops {list [lindex [$inst getLocation] 0] $inst}]]
  set count [dict get $shares $root]
  set total [llength $by_x]
  for {set strip 0} {$strip < $count} {incr strip} {
    set first [expr {$strip * $total / $count}]
    set last [expr {($strip + 1) * $total / $count - 1}]
    set walk {}
    set x_sum 0
    foreach entry [lrange $by_x $first $last] {
      set inst [lindex $entry 1]
      lassign [$inst getLocation] x y
      set row [expr {int($y / ($band * $dbu))}]
      lappend walk [list $row [expr {$row % 2 ? -$x : $x}] $inst]
      incr x_sum $x
    }
    set walk [lsort -integer -index 1 $walk]
    set walk [lsort -integer -index 0 $walk]
    lappend chains [list [expr {$x_sum / [llength $walk]}] $root [lmap entry $walk {lindex $entry 2}]]
  }
}
set chains [lsort -integer -index 0 $chains]

# Place a new port buffer inside the core beside its pin
proc place_beside_pin {inst bterm} {
  set core [[ord::get_db_block] getCoreArea]
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - 1000)}]
  set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - 1000)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Buffer an input port ahead of all its loads and return the buffered net
proc buffer_input {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  set base [string map {[ _ ] {}} $name]
  set buffered [odb::dbNet_create $block ${base}_buffered]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $buffered
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(PORT_BUFFER_CELL)] ${base}_buffer]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  place_beside_pin $buffer $bterm
  return $buffered
}

# Buffer the test inputs, which the port buffering skips under case analysis
foreach name {scan_en test_mode} {
  buffer_input $name
}

# Stitch each chain from scan_in to scan_out
# The scan outputs are tied low in the RTL, so each tie cell gives way to a
# port buffer that the chain's last flip-flop drives.
set db [ord::get_db]
set index 0
foreach chain $chains {
  lassign $chain x_mean root flops
  set previous [buffer_input scan_in\[$index\]]
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  set bterm [$block findBTerm scan_out\[$index\]]
  set tied [$bterm getNet]
  foreach iterm [$tied getITerms] {
    set tie [$iterm getInst]
    if {![string match TIE* [[$tie getMaster] getName]]} {
      utl::error FLW 931 "scan_out\[$index\] is driven by [$tie getName], not by a tie cell."
    }
    odb::dbInst_destroy $tie
  }
  set buffer [odb::dbInst_create $block [$db findMaster $::env(PORT_BUFFER_CELL)] scan_out_${index}_buffer]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $tied
  place_beside_pin $buffer $bterm
  utl::info FLW 932 "Chain $index: [llength $flops] flip-flops on the tree of $root."
  incr index
}
