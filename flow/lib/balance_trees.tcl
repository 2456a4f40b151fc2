# Clock tree balance
#
# The three trees keep their own depth, so that clk_core keeps its insertion
# delay. The divided trees start behind the divider and end later than the
# clk_core registers. The clk_core registers on cross-domain paths are
# clocked later instead. Their clock pins move behind delay buffers until
# their mean arrival at the slow corner lies within 40 ps of the divided
# registers that they exchange data with, and never past 330 ps, which
# leaves the routed tree room under the 350 ps limit.

set ::tlc_delay_cell BUFx4_ASAP7_75t_L
set ::tlc_crossing_gap 40.0
set ::tlc_core_ceiling 330.0

# The clock pin of a register, or nothing for a macro
proc tlc_clock_pin {cell} {
  if {[string match fake* [get_property $cell ref_name]]} {
    return ""
  }
  return [get_pins -quiet [get_full_name $cell]/CLK]
}

# List the clk_core and divided registers of every crossing
proc tlc_crossing_pins {file} {
  set core [dict create]
  set partners [dict create]
  foreach divided {clk_div2 clk_div4} {
    foreach {from to} [list clk_core $divided $divided clk_core] {
      set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] \
        -path_delay max -group_path_count 100000 -endpoint_path_count 1]
      set endpoints [lmap end $ends {get_property $end endpoint}]
      foreach endpoint $endpoints {
        set cell [get_cells -quiet -of_objects $endpoint]
        if {$cell eq ""} continue
        set pins [list [tlc_clock_pin $cell]]
        foreach start [get_fanin -to $endpoint -startpoints_only -flat -trace_arcs timing] {
          set start_cell [get_cells -quiet -of_objects $start]
          if {$start_cell ne ""} {
            lappend pins [tlc_clock_pin $start_cell]
          }
        }
        foreach pin $pins {
          if {$pin eq ""} continue
          set pin_clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
          set name [get_full_name $pin]
          if {$pin_clocks eq "clk_core"} {
            dict set core $name 1
          } elseif {$pin_clocks eq $divided} {
            dict set partners $name 1
          }
        }
      }
    }
  }
  set listing [open $file w]
  foreach name [dict keys $core] {
    puts $listing [list core $name]
  }
  foreach name [dict keys $partners] {
    puts $listing [list partner $name]
  }
  close $listing
  return [dict keys $core]
}

# Measure in a session of the slow corner alone
proc tlc_measure {pins_file} {
  set ::tlc_arrivals [dict create]
  set odb $::env(RESULTS_DIR)/4_1_balance.odb
  write_db $odb
  set ::env(TLC_MEASURE_ODB) $odb
  set ::env(TLC_MEASURE_LIBS) $::env(SLOW_LIB_FILES)
  set ::env(TLC_MEASURE_PINS) $pins_file
  set output [exec openroad -no_init -no_splash -threads 4 -exit $::env(FLOW_LIBRARY)/lib/measure_trees.tcl 2>@1]
  set result [dict create]
  foreach line [split $output \n] {
    if {[regexp {^TREE_MEAN (\S+) ([0-9.]+)$} $line -> clock mean]} {
      dict set result $clock $mean
    } elseif {[regexp {^GROUP (\S+) \d+ ([0-9.]+) ([0-9.]+) ([0-9.]+)$} $line -> group low mean high]} {
      dict set result $group [list $low $mean $high]
    } elseif {[regexp {^PIN (\S+) ([0-9.]+)$} $line -> name arrival]} {
      dict set ::tlc_arrivals $name $arrival
    }
  }
  if {[dict size $result] != 5 || [dict size $::tlc_arrivals] == 0} {
    utl::error FLW 973 "The tree measurement gave [dict size $result] of five figures:\n$output"
  }
  return $result
}

# Delay the clk_core crossing registers
set pins_file $::env(RESULTS_DIR)/4_1_crossing_pins.txt
set core_pins [tlc_crossing_pins $pins_file]
utl::info FLW 974 "Found [llength $core_pins] clk_core registers on cross-domain paths."
set added 0
set step 30.0
for {set round 0} {$round < 6} {incr round} {
  set figures [tlc_measure $pins_file]
  lassign [dict get $figures core] core_low core_mean core_high
  lassign [dict get $figures partner] partner_low partner_mean partner_high
  puts [format "Balance round %d: means clk_core %.1f, clk_div2 %.1f, clk_div4 %.1f ps; crossing registers clk_core %.1f to %.1f (mean %.1f), divided %.1f to %.1f (mean %.1f) ps" \
    $round [dict get $figures clk_core] [dict get $figures clk_div2] [dict get $figures clk_div4] \
    $core_low $core_high $core_mean $partner_low $partner_high $partner_mean]
  if {$partner_mean - $core_mean <= $::tlc_crossing_gap} break

  # Put one buffer in front of the crossing registers of each net
  # A net whose registers would pass the ceiling, or already lie within the
  # gap, is left as it is.
  set nets [dict create]
  foreach name $core_pins {
    set pin [get_pins $name]
    dict lappend nets [get_full_name [get_nets -of_objects $pin]] $name
  }
  estimate_parasitics -placement
  set inserted 0
  dict for {net names} $nets {
    set arrivals [lmap name $names {dict get $::tlc_arrivals $name}]
    set latest [tcl::mathfunc::max {*}$arrivals]
    if {$latest + $step > $::tlc_core_ceiling} continue
    if {$partner_mean - $latest <= $::tlc_crossing_gap} continue
    insert_buffer -buffer_cell $::tlc_delay_cell -net $net -load_pins [get_pins $names] \
      -buffer_name crossing_delay_${round}_$inserted
    incr inserted
  }
  incr added $inserted
  if {$inserted == 0} {
    utl::warn FLW 975 [format "The crossing registers stop at %.1f to %.1f ps, under the ceiling of %.0f ps, %.1f ps before the divided registers on the mean." \
      $core_low $core_high $::tlc_core_ceiling [expr {$partner_mean - $core_mean}]]
    break
  }
}
utl::info FLW 972 "Added $added crossing delay buffers; $figures."
