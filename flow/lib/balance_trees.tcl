# Clock tree balance
#
# The three trees keep their own depth, so that clk_core keeps its insertion
# delay. The divided trees start behind the divider and end later than the
# clk_core registers. The clk_core registers on cross-domain paths are
# clocked later instead. Their clock pins move behind delay buffers until
# their mean arrival at the slow corner lies within 40 ps of the divided
# registers that they exchange data with, and never past 330 ps, which
# leaves the routed tree room under the 350 ps limit.
#
# Each divided domain is balanced on its own. Measured against the mean of
# both, as before, the clk_core registers that cross to clk_div2 stood
# within 40 ps of a mean that the clk_div4 registers set: in the second
# route of the gated design (runs/gated_route_2) the clk_core registers on
# crossings came to 285 to 305 ps at the tree stage and their partners to
# 286 to 388 ps with a mean of 290, no delay was added, and the routed
# clk_core to clk_div2 crossing reached +81.5 ps at SS against the limit of
# 80. The clk_div4 tree, whose inverter stands beside its multiplexer since
# release 1.3, ends about 90 ps before clk_div2 (means 264 and 357 ps at the
# tree stage there; +88.4 ps routed on the clk_div4 to clk_div2 crossing).
# Its whole tree therefore takes delay stages at its root first, while its
# crossing registers stay within 40 ps of the clk_core registers that they
# exchange data with.

set ::tlc_delay_cell BUFx4_ASAP7_75t_L
set ::tlc_crossing_gap 40.0
set ::tlc_core_ceiling 330.0
set ::tlc_div4_stages 3

# The clock pin of a register, or nothing for a macro
proc tlc_clock_pin {cell} {
  if {[string match fake* [get_property $cell ref_name]]} {
    return ""
  }
  return [get_pins -quiet [get_full_name $cell]/CLK]
}

# List the registers of every crossing, in groups
# core_D and partner_D hold the clk_core and the D registers of the
# crossings between clk_core and D; div4_clk_div2 and partner4_clk_div2 the
# clk_div4 and clk_div2 registers of the crossings between those two.
proc tlc_crossing_pins {file} {
  set groups [dict create]
  set kinds {}
  foreach divided {clk_div2 clk_div4} {
    lappend kinds clk_core $divided core_$divided partner_$divided
  }
  lappend kinds clk_div4 clk_div2 div4_clk_div2 partner4_clk_div2
  foreach {first second first_group second_group} $kinds {
    foreach {from to} [list $first $second $second $first] {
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
          if {$pin_clocks eq $first} {
            dict set groups $first_group $name 1
          } elseif {$pin_clocks eq $second} {
            dict set groups $second_group $name 1
          }
        }
      }
    }
  }
  set listing [open $file w]
  dict for {group names} $groups {
    foreach name [dict keys $names] {
      puts $listing [list $group $name]
    }
  }
  close $listing
  return [dict map {group names} $groups {dict keys $names}]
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
  if {[dict size $result] != 3 + $::tlc_group_count || [dict size $::tlc_arrivals] == 0} {
    utl::error FLW 973 "The tree measurement gave [dict size $result] of [expr {3 + $::tlc_group_count}] figures:\n$output"
  }
  return $result
}

# Report the measured figures
proc tlc_balance_line {label figures} {
  set line [format "%s: means clk_core %.1f, clk_div2 %.1f, clk_div4 %.1f ps" $label \
    [dict get $figures clk_core] [dict get $figures clk_div2] [dict get $figures clk_div4]]
  dict for {group values} $figures {
    if {[llength $values] != 3} continue
    append line [format "; %s %.1f to %.1f (mean %.1f)" $group {*}[lmap index {0 2 1} {lindex $values $index}]]
  }
  puts $line
}
proc tlc_group_mean {figures group} {
  return [lindex [dict get $figures $group] 1]
}

set pins_file $::env(RESULTS_DIR)/4_1_crossing_pins.txt
set groups [tlc_crossing_pins $pins_file]
set ::tlc_group_count [dict size $groups]
dict for {group names} $groups {
  utl::info FLW 974 "Found [llength $names] registers of the crossing group $group."
}
foreach group {core_clk_div2 partner_clk_div2 core_clk_div4 partner_clk_div4} {
  if {![dict exists $groups $group]} {
    utl::error FLW 976 "No register of the crossing group $group was found."
  }
}
set step 30.0

# Delay the clk_div4 tree at its root
# A stage goes in front of the tree's buffer beside the multiplexer while
# the clk_div4 registers on crossings to clk_div2 lie more than 40 ps
# before their partners, and only if the clk_div4 registers on crossings
# to clk_core then stay within 40 ps after theirs.
# The first stage is taken at the nominal step, each later one at the delay
# that the stage before it measured.
set root_stages 0
if {[dict exists $groups div4_clk_div2] && [dict exists $groups partner4_clk_div2]} {
  set tree_buffer [get_cells clock_div4_mux_tree]
  set root_step $step
  set before ""
  for {set round 0} {$round < $::tlc_div4_stages} {incr round} {
    set figures [tlc_measure $pins_file]
    tlc_balance_line "clk_div4 root round $round" $figures
    if {$before ne ""} {
      set root_step [expr {[dict get $figures clk_div4] - $before}]
    }
    set before [dict get $figures clk_div4]
    set gap [expr {[tlc_group_mean $figures partner4_clk_div2] - [tlc_group_mean $figures div4_clk_div2]}]
    if {$gap <= $::tlc_crossing_gap} break
    set after [expr {[tlc_group_mean $figures partner_clk_div4] + $root_step - [tlc_group_mean $figures core_clk_div4]}]
    if {$after > $::tlc_crossing_gap} {
      utl::warn FLW 977 [format "The clk_div4 tree stops %.1f ps before clk_div2 on their crossings: one more stage would put it %.1f ps after clk_core on theirs." $gap $after]
      break
    }
    set input [get_pins -of_objects $tree_buffer -filter "direction == input"]
    insert_buffer -buffer_cell $::tlc_delay_cell -net [get_nets -of_objects $input] -load_pins $input \
      -buffer_name clock_div4_root_delay_$round
    incr root_stages
    estimate_parasitics -placement
  }
}
utl::info FLW 978 "Put $root_stages delay stages at the root of the clk_div4 tree."

# Delay the clk_core crossing registers of each divided domain
set added 0
for {set round 0} {$round < 6} {incr round} {
  set figures [tlc_measure $pins_file]
  tlc_balance_line "Balance round $round" $figures

  # Put one buffer in front of the crossing registers of each net
  # A net whose registers would pass the ceiling, or already lie within the
  # gap of the domain's partners, is left as it is.
  estimate_parasitics -placement
  set inserted 0
  set wanted 0
  set delayed [dict create]
  foreach divided {clk_div2 clk_div4} {
    set core_mean [tlc_group_mean $figures core_$divided]
    set partner_mean [tlc_group_mean $figures partner_$divided]
    if {$partner_mean - $core_mean <= $::tlc_crossing_gap} continue
    incr wanted
    set nets [dict create]
    foreach name [dict get $groups core_$divided] {
      # A register delayed for the other domain in this round waits for the next
      if {[dict exists $delayed $name]} continue
      set pin [get_pins $name]
      dict lappend nets [get_full_name [get_nets -of_objects $pin]] $name
    }
    dict for {net names} $nets {
      set arrivals [lmap name $names {dict get $::tlc_arrivals $name}]
      set latest [tcl::mathfunc::max {*}$arrivals]
      if {$latest + $step > $::tlc_core_ceiling} continue
      if {$partner_mean - $latest <= $::tlc_crossing_gap} continue
      insert_buffer -buffer_cell $::tlc_delay_cell -net $net -load_pins [get_pins $names] \
        -buffer_name crossing_delay_${round}_$inserted
      foreach name $names {
        dict set delayed $name 1
      }
      incr inserted
    }
  }
  if {$wanted == 0} break
  incr added $inserted
  if {$inserted == 0} {
    utl::warn FLW 975 "The crossing registers stop under the ceiling of [format %.0f $::tlc_core_ceiling] ps with a domain more than [format %.0f $::tlc_crossing_gap] ps after them on the mean."
    break
  }
}
utl::info FLW 972 "Added $added crossing delay buffers; $figures."
