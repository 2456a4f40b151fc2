# Scan chain order by clock leaf

set block [ord::get_db_block]

# Follow a net back through buffers to the pin that drives it
proc tlc_scan_source {net} {
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]] || [string match scan_in_*_buffer [$inst getName]]} {
      return $driver
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

# Find each flip-flop's predecessor in its chain
set next [dict create]
set heads {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set source [tlc_scan_source [[$inst findITerm SI] getNet]]
  if {$source eq "NULL"} {
    utl::error FLW 970 "The scan input of [$inst getName] has no driver."
  }
  set from [$source getInst]
  if {[string match scan_in_*_buffer [$from getName]]} {
    lappend heads [list [$from getName] $inst]
  } else {
    if {[dict exists $next [$from getName]]} {
      utl::error FLW 971 "[$from getName] feeds two scan inputs."
    }
    dict set next [$from getName] $inst
  }
}
if {[llength $heads] != 8} {
  utl::error FLW 993 "Found [llength $heads] chain heads, not 8."
}

# Walk each chain and stitch it again leaf by leaf
# The leaves keep the order in which the placement walk first meets them
# on average, and the flip-flops of a leaf keep their walk order.
set dbu [$block getDbUnitsPerMicron]
set moved_total 0
set old_nets {}
foreach head [lsort -index 0 -dictionary $heads] {
  lassign $head port_buffer first
  set index [regsub {scan_in_([0-9]+)_buffer} $port_buffer {\1}]
  set flops [list $first]
  while {[dict exists $next [[lindex $flops end] getName]]} {
    lappend flops [dict get $next [[lindex $flops end] getName]]
  }
  set tail [lindex $flops end]
  set scan_out [$block findInst scan_out_${index}_buffer]
  if {$scan_out eq "NULL" || [tlc_scan_source [[$scan_out findITerm A] getNet]] ne [$tail findITerm QN]} {
    utl::error FLW 994 "Chain $index does not end at scan_out_${index}_buffer."
  }

  # Group the flip-flops by the net at their clock pins
  set leaves [dict create]
  set position 0
  foreach inst $flops {
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] [list $position $inst]
    incr position
  }
  set order {}
  dict for {leaf members} $leaves {
    set sum 0
    foreach member $members {
      incr sum [lindex $member 0]
    }
    lappend order [list [expr {double($sum) / [llength $members]}] $leaf]
  }
  set walk {}
  foreach entry [lsort -real -index 0 $order] {
    foreach member [dict get $leaves [lindex $entry 1]] {
      lappend walk [lindex $member 1]
    }
  }

  # Count the hops that change leaf before and after
  set before 0
  set after 0
  for {set i 1} {$i < [llength $flops]} {incr i} {
    if {[[[[lindex $flops $i] findITerm CLK] getNet] getName] ne [[[[lindex $flops $i-1] findITerm CLK] getNet] getName]} {
      incr before
    }
    if {[[[[lindex $walk $i] findITerm CLK] getNet] getName] ne [[[[lindex $walk $i-1] findITerm CLK] getNet] getName]} {
      incr after
    }
  }

  # Connect each scan input straight to its predecessor's output
  set previous [[[$block findInst $port_buffer] findITerm Y] getNet]
  foreach inst $walk {
    set si [$inst findITerm SI]
    if {[$si getNet] ne $previous} {
      lappend old_nets [[$si getNet] getName]
      $si disconnect
      $si connect $previous
      incr moved_total
    }
    set previous [[$inst findITerm QN] getNet]
  }
  set out_pin [$scan_out findITerm A]
  if {[$out_pin getNet] ne $previous} {
    $out_pin disconnect
    $out_pin connect $previous
  }
  utl::info FLW 995 [format "Chain %d: %d flip-flops on %d leaves, %d leaf changes before and %d after." \
    $index [llength $walk] [dict size $leaves] $before $after]
}

# Remove buffers left without loads
set removed 0
while {[llength $old_nets]} {
  set net [$block findNet [lindex $old_nets end]]
  set old_nets [lrange $old_nets 0 end-1]
  if {$net eq "NULL"} continue
  if {[llength [$net getITerms]] != 1 || [llength [$net getBTerms]]} continue
  set driver [lindex [$net getITerms] 0]
  if {![$driver isOutputSignal]} continue
  set inst [$driver getInst]
  if {![string match BUF* [[$inst getMaster] getName]] || [string match scan_*_buffer [$inst getName]]} continue
  set input [[$inst findITerm A] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  lappend old_nets [$input getName]
  incr removed
}
utl::info FLW 996 "Moved $moved_total scan inputs and removed $removed buffers left without loads."
