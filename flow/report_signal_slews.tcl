# Worst slew of every signal net at one corner
#
# Reads a database at one corner alone (TLC_CORNER: SS, TT or FF), with
# its global routes or a SPEF, and writes one line for each signal net
# with a driver and a load: its worst slew over the load pins, the
# driver's output slew, the driver, the load count, the load pin
# capacitance, the wire's length by layer and its via count, and which
# modes hold the net constant by case analysis. The functional
# constraints are read and their case analysis is lifted, so that each
# net's slew is computed as in a mode where it switches; the modes that
# hold a net are found first, under each mode's case values. On the
# global routes the lengths are those of the routing guides; on a
# routed database, those of the wires. Run through the ORFS make target
# `run`, with TLC_ODB, TLC_PARASITICS (global_route or a SPEF file),
# TLC_CORNER and TLC_OUT.

source $::env(SCRIPTS_DIR)/util.tcl
suppress_message STA 1212

# One corner's views
switch $::env(TLC_CORNER) {
  SS { set files $::env(SLOW_LIB_FILES) }
  TT { set files [string map {_SS_ _TT_} $::env(SLOW_LIB_FILES)] }
  FF { set files $::env(FAST_LIB_FILES) }
  default { utl::error FLW 930 "TLC_CORNER must be SS, TT or FF, not $::env(TLC_CORNER)." }
}
foreach file $files {
  if {![file exists $file]} {
    utl::error FLW 931 "Liberty file $file is missing."
  }
  read_liberty $file
}
read_db $::env(TLC_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set routed [expr {$::env(TLC_PARASITICS) ne "global_route"}]
if {$routed} {
  if {![file exists $::env(TLC_PARASITICS)]} {
    utl::error FLW 932 "SPEF $::env(TLC_PARASITICS) is missing."
  }
  read_spef $::env(TLC_PARASITICS)
} else {
  estimate_parasitics -global_routing
}
set ::clock_tree_built 1
source $::env(SDC_FILE)
set block [ord::get_db_block]

# Nets that each mode holds constant
# The shift constraints hold test_mode and scan_en at 1 and the
# functional inputs at 0 (constraints/tlc_shift.sdc); the functional
# ones hold test_mode, scan_en and scan_in at 0.
proc tlc_constant_nets {} {
  set held [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {SIGNAL RESET}} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {$pin ne "NULL" && [sta::pin_sim_logic_value $pin] in {0 1}} {
        dict set held [$net getName] 1
      }
    }
  }
  return $held
}
set held_func [tlc_constant_nets]
unset_case_analysis [get_ports {test_mode scan_en scan_in*}]
set_case_analysis 1 [get_ports {test_mode scan_en}]
set_case_analysis 0 [get_ports {ref_* rx_* div_sync}]
set held_shift [tlc_constant_nets]
unset_case_analysis [get_ports {test_mode scan_en ref_* rx_* div_sync}]

# Wire length by layer in um, and the via count
proc tlc_net_wire {net routed} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  array set length {}
  set vias 0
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
          if {[$shape isVia]} {
            incr vias
            continue
          }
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
      if {abs($dx - $dy) < 10} {
        incr vias
        continue
      }
      set layer [[$guide getLayer] getName]
      set run [expr {(max($dx, $dy) - min($dx, $dy)) / double($dbu)}]
      set length($layer) [expr {[info exists length($layer)] ? $length($layer) + $run : $run}]
    }
  }
  set text {}
  foreach layer [lsort [array names length]] {
    lappend text [format %s:%.1f $layer $length($layer)]
  }
  return [list [join $text ,] $vias]
}

set out [open $::env(TLC_OUT) w]
puts $out "# Worst signal slew at $::env(TLC_CORNER), [expr {$routed ? {routed extraction} : {global-route estimate}}]"
puts $out "# database: $::env(TLC_ODB)"
puts $out "# parasitics: $::env(TLC_PARASITICS)"
puts $out "# held: the modes whose case analysis holds the net constant; case analysis is lifted for the slews"
puts $out "# wire: [expr {$routed ? {routed wires} : {routing guides (vias: one-gcell guides)}}]"
puts $out [join {net slew_ps driver_slew_ps driver loads pin_cap_fF held wire vias} \t]
set count 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL RESET}} continue
  set driver ""
  set worst -1.0
  set loads 0
  set pin_cap 0.0
  foreach iterm [$net getITerms] {
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq "NULL"} continue
    if {[$iterm isOutputSignal]} {
      set driver [list [[[$iterm getInst] getMaster] getName] [sta::pin_property $pin slew_max]]
      continue
    }
    incr loads
    set worst [expr {max($worst, [sta::pin_property $pin slew_max])}]
    set port [$pin liberty_port]
    if {$port ne "NULL"} {
      set pin_cap [expr {$pin_cap + [get_property $port capacitance]}]
    }
  }
  if {$driver eq "" || !$loads} continue
  set modes {}
  if {[dict exists $held_func [$net getName]]} { lappend modes func }
  if {[dict exists $held_shift [$net getName]]} { lappend modes shift }
  lassign [tlc_net_wire $net $routed] wire vias
  puts $out [join [list [$net getName] [format %.1f $worst] [format %.1f [lindex $driver 1]] \
    [string map {_ASAP7_75t {}} [lindex $driver 0]] $loads [format %.2f $pin_cap] \
    [expr {[llength $modes] ? [join $modes ,] : "-"}] [expr {$wire eq "" ? "-" : $wire}] $vias] \t]
  incr count
}
close $out
if {!$count} {
  utl::error FLW 933 "No signal net was reported."
}
puts "Wrote $count nets to $::env(TLC_OUT)"
