# Clock pin slew at TT on the worst clock nets
#
# Reads a database at TT alone, with its global routes or a SPEF, and
# writes the clock nets whose register and SRAM clock pins see the most
# slew: driver, sink count, wire length by layer, and the wire's R and C
# from the per-layer values of the platform's setRC.tcl (vias left out).
# On the global routes the lengths are those of the routing guides; on a
# routed database, those of the wires. Run through the ORFS make target
# `run`, with TLC_ODB, TLC_PARASITICS (global_route or a SPEF file),
# TLC_OUT and TLC_COUNT.

source $::env(SCRIPTS_DIR)/util.tcl
suppress_message STA 1212

# TT views: the TT twins of the slow corner's files
foreach file [string map {_SS_ _TT_} $::env(SLOW_LIB_FILES)] {
  if {![file exists $file]} {
    utl::error FLW 940 "Liberty file $file is missing."
  }
  read_liberty $file
}
read_db $::env(TLC_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set routed [expr {$::env(TLC_PARASITICS) ne "global_route"}]
if {$routed} {
  read_spef $::env(TLC_PARASITICS)
} else {
  estimate_parasitics -global_routing
}
set ::clock_tree_built 1
source $::env(SDC_FILE)

# Unit resistance (ohm/um) and capacitance (fF/um) of each routing layer
array set unit_r {}
array set unit_c {}
set file [open $::env(PLATFORM_DIR)/setRC.tcl r]
foreach line [split [read $file] \n] {
  if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer r c]} {
    set unit_r($layer) [expr {$r * 1000.0}]
    set unit_c($layer) $c
  }
}
close $file

# Wire length by layer in um
proc tlc_layer_lengths {net routed} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  array set length {}
  if {$routed} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set paths [odb::dbWirePathItr]
      set path [odb::dbWirePath]
      set path_shape [odb::dbWirePathShape]
      $paths begin $wire
      while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
          set shape [$path_shape cget -shape]
          if {[$shape isVia]} continue
          set layer [[$shape getTechLayer] getName]
          set run [expr {max([$shape getDX], [$shape getDY]) / double($dbu)}]
          set length($layer) [expr {[info exists length($layer)] ? $length($layer) + $run : $run}]
        }
      }
    }
  } else {
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set dx [expr {[$box xMax] - [$box xMin]}]
      set dy [expr {[$box yMax] - [$box yMin]}]
      # A guide of one gcell is a via or a pin's access, not a wire run
      if {abs($dx - $dy) < 10} continue
      set layer [[$guide getLayer] getName]
      set run [expr {(max($dx, $dy) - min($dx, $dy)) / double($dbu)}]
      set length($layer) [expr {[info exists length($layer)] ? $length($layer) + $run : $run}]
    }
  }
  return [array get length]
}

# Worst slew at the clock pins of a net's registers and SRAMs, in ps
proc tlc_leaf_slew {net} {
  set worst 0.0
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {![$master isBlock] && ![$master isSequential]} continue
    incr sinks
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set worst [expr {max($worst, [sta::pin_property $pin slew_max])}]
  }
  return [list $worst $sinks]
}

set rows {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  lassign [tlc_leaf_slew $net] slew sinks
  if {!$sinks} continue
  lappend rows [list $slew $sinks $net]
}
set rows [lsort -real -decreasing -index 0 $rows]
set over 0
foreach row $rows {
  if {[lindex $row 0] > 50.0} {
    incr over
  }
}

set out [open $::env(TLC_OUT) w]
puts $out "# Clock pin slew at TT, [expr {$routed ? {routed extraction} : {global-route estimate}}]"
puts $out "# database: $::env(TLC_ODB)"
puts $out "# clock nets with register or SRAM clock pins: [llength $rows]; over 50 ps: $over"
puts $out "# lengths in um [expr {$routed ? {of routed wires} : {of routing guides}}]; R and C of the wire from setRC.tcl's layer values"
puts $out [format "%-8s %-6s %-22s %7s %7s  %-40s %s" slew_ps sinks driver R_ohm C_fF layers net]
foreach row [lrange $rows 0 [expr {$::env(TLC_COUNT) - 1}]] {
  lassign $row slew sinks net
  set driver none
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[[$iterm getInst] getMaster] getName]
    }
  }
  set r 0.0
  set c 0.0
  set text {}
  foreach {layer length} [tlc_layer_lengths $net $routed] {
    if {[info exists unit_r($layer)]} {
      set r [expr {$r + $length * $unit_r($layer)}]
      set c [expr {$c + $length * $unit_c($layer)}]
    }
    lappend text [format %s:%.1f $layer $length]
  }
  puts $out [format "%-8.1f %-6d %-22s %7.0f %7.1f  %-40s %s" $slew $sinks [string map {_ASAP7_75t {}} $driver] \
    $r $c [join [lsort $text] { }] [$net getName]]
}
close $out
puts "Wrote $::env(TLC_OUT)"
