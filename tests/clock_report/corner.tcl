# Clock arrivals at one corner

set corner $::env(TLC_CORNER)
set clocks {clk_core clk_div2 clk_div4}

proc say {text} {
  puts "clock_report: $::corner: $text"
  flush stdout
}

proc fail {text} {
  puts "clock_report FAIL: $::corner: $text"
  exit 1
}

# Read the corner's Liberty and the database
set libraries [regexp -all -inline {\S+} $::env(TLC_LIBRARIES)]
say "reading [llength $libraries] Liberty files"
foreach library $libraries {
  read_liberty $library
}
say "reading $::env(TLC_ODB)"
read_db $::env(TLC_ODB)
set block [ord::get_db_block]

# Check that every logic cell has a timing model
set masters [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
  dict set masters [$master getName] 1
}
foreach master [dict keys $masters] {
  if {[get_lib_cells -quiet */$master] eq ""} {
    fail "no Liberty cell for $master"
  }
}

# Load the parasitics
if {$::env(TLC_PARASITICS) eq "placement"} {
  say "estimating parasitics from placement (development only)"
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
} else {
  say "reading $::env(TLC_PARASITICS)"
  read_spef $::env(TLC_PARASITICS)
  report_parasitic_annotation
}

# Read the constraints with the tree built
set ::clock_tree_built 1
say "reading $::env(TLC_SDC)"
read_sdc $::env(TLC_SDC)
foreach clock $clocks {
  if {[get_clocks -quiet $clock] eq ""} {
    fail "clock $clock is not defined"
  }
}

# Find the clock generators
# The divider flip-flops that drive a divided clock belong to its tree, as
# a tree builder's through pins do, so they are listed apart from the sinks.
set generators [dict create]
foreach mux {u_clocks.u_div2_mux.u_cell u_clocks.u_div4_mux.u_cell} {
  set output [get_pins -quiet -of_objects [get_cells -quiet $mux] -filter "direction == output"]
  if {[llength $output] != 1} {
    fail "no single output on $mux"
  }
  foreach pin [get_fanin -to $output -startpoints_only -flat -trace_arcs timing] {
    if {[get_cells -quiet -of_objects $pin] ne ""} {
      dict set generators [get_full_name $pin] 1
    }
  }
}
if {[dict size $generators] == 0} {
  fail "no divider flip-flop found behind the divided-clock multiplexers"
}

# Count the rest of the divider with them
# Its phase flip-flops share the root net with the count, ahead of the
# clk_core tree, as the specification's Clock tree section places them. The
# div_sync register is a clk_core sink on the register tree.
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  if {[string match u_clocks.* $name] && ![string match u_clocks.sync_captured* $name]} {
    dict set generators $name 1
  }
}

# Collect the clock pins
# Registers come from the timer, macro clock pins are the macro inputs that
# carry a clock, and clock gates are kept only to time their enables.
say "collecting the clock pins"
set candidates {}
foreach pin [all_registers -clock_pins] {
  lappend candidates $pin register
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
      if {[llength [get_property $pin clocks]]} {
        lappend candidates $pin macro
      }
    }
  } elseif {[string match ICG* [[$inst getMaster] getName]]} {
    lappend candidates [get_pins [$inst getName]/CLK] gate
  }
}

# Measure the late rise arrival at every clock pin
set clock_pins [dict create]
set by_instance [dict create]
foreach {pin kind} $candidates {
  set name [get_full_name $pin]
  if {[dict exists $clock_pins $name]} continue
  set instance [get_full_name [get_cells -of_objects $pin]]
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {$kind eq "register" && [string match ICG* $master]} continue
  if {$kind eq "register" && [dict exists $generators $name]} {
    set kind generator
  }
  set pin_clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  if {[llength $pin_clocks] != 1 || [lindex $pin_clocks 0] ni $clocks} {
    fail "$name ($master) is clocked by '[join $pin_clocks {, }]', not by exactly one functional clock"
  }
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    fail "no clock arrival at $name ($arrival)"
  }
  dict set clock_pins $name [list [lindex $pin_clocks 0] $kind $arrival]
  dict lappend by_instance $instance $name
}

# Summarize each domain
set result [open $::env(TLC_RESULT) w]
foreach clock $clocks {
  foreach {kind members} {sink {register macro} generator generator gate gate} {
    set count 0
    set sum 0.0
    set low ""
    set high ""
    dict for {name entry} $clock_pins {
      lassign $entry pin_clock pin_kind arrival
      if {$pin_clock ne $clock} continue
      if {$pin_kind ni $members} continue
      incr count
      set sum [expr {$sum + $arrival}]
      if {$low eq "" || $arrival < $low} {
        set low $arrival
        set low_name $name
      }
      if {$high eq "" || $arrival > $high} {
        set high $arrival
        set high_name $name
      }
    }
    if {$count == 0} {
      if {$kind eq "sink"} {
        fail "no sinks found for $clock"
      }
      puts $result "$kind $corner $clock 0"
      continue
    }
    puts $result [format "%s %s %s %d %.1f %.1f %.1f %s %s" $kind $corner $clock $count $low \
      [expr {$sum / $count}] $high $low_name $high_name]
    if {$kind eq "sink"} {
      say [format "%s: %d sinks, %.1f to %.1f ps" $clock $count $low $high]
    }
  }
}

# Pair the registers of every cross-domain path
# Every endpoint with a timed path from the launch clock comes from the
# path search, without a count limit. Its candidate launch registers are
# the startpoints of its timing fan-in on the launch clock, and each pair is
# kept only when a path search between the two finds a timed path. The
# endpoint pins are copied out first because every search frees the path
# ends of the one before.
set limit 1000000
foreach launch_clock $clocks {
  foreach capture_clock $clocks {
    if {$launch_clock eq $capture_clock} continue
    set ends [find_timing_paths -from [get_clocks $launch_clock] -to [get_clocks $capture_clock] \
      -path_delay max -group_path_count $limit -endpoint_path_count 1]
    if {[llength $ends] >= $limit} {
      fail "$launch_clock to $capture_clock reached the limit of $limit endpoints"
    }
    set endpoints [lmap end $ends {get_property $end endpoint}]
    set pairs [dict create]
    set port_ends 0
    set untimed 0
    foreach endpoint $endpoints {
      set endpoint_cell [get_cells -quiet -of_objects $endpoint]
      if {$endpoint_cell eq ""} {
        incr port_ends
        continue
      }

      # Find the capture clock pin on the endpoint's instance
      set capture ""
      set instance [get_full_name $endpoint_cell]
      if {[dict exists $by_instance $instance]} {
        foreach name [dict get $by_instance $instance] {
          if {[lindex [dict get $clock_pins $name] 0] eq $capture_clock} {
            set capture $name
          }
        }
      }
      if {$capture eq ""} {
        fail "no $capture_clock clock pin on [get_full_name $endpoint_cell], the endpoint of [get_full_name $endpoint]"
      }

      # Find its launch registers
      set found 0
      foreach start [get_fanin -to $endpoint -startpoints_only -flat -trace_arcs timing] {
        if {[get_cells -quiet -of_objects $start] eq ""} {
          incr found
          continue
        }
        set name [get_full_name $start]
        if {![dict exists $clock_pins $name]} {
          if {$launch_clock in [lmap clock [get_property $start clocks] {get_name $clock}]} {
            fail "startpoint $name of [get_full_name $endpoint] is not a measured clock pin"
          }
          continue
        }
        if {[lindex [dict get $clock_pins $name] 0] ne $launch_clock} continue
        incr found
        if {![llength [find_timing_paths -from $start -to $endpoint -path_delay max -group_path_count 1 \
            -endpoint_path_count 1]]} {
          incr untimed
          continue
        }
        set difference [expr {[lindex [dict get $clock_pins $capture] 2] - [lindex [dict get $clock_pins $name] 2]}]
        dict set pairs "$name $capture" $difference
      }
      if {$found == 0} {
        fail "no startpoint found behind [get_full_name $endpoint]"
      }
    }

    # Keep the worst pair
    set worst ""
    dict for {pair difference} $pairs {
      if {$worst eq "" || abs($difference) > abs($worst)} {
        set worst $difference
        set worst_pair $pair
      }
    }
    set register_ends [expr {[llength $endpoints] - $port_ends}]
    if {$untimed} {
      say "$launch_clock to $capture_clock: left out $untimed pairs that share a fan-in but no timed path"
    }
    if {$worst eq ""} {
      puts $result "crossing $corner $launch_clock $capture_clock $register_ends 0"
      say "$launch_clock to $capture_clock: no register pairs"
    } else {
      puts $result [format "crossing %s %s %s %d %d %.1f %s" $corner $launch_clock $capture_clock \
        $register_ends [dict size $pairs] $worst $worst_pair]
      say [format "%s to %s: %d register pairs, worst %+.1f ps" $launch_clock $capture_clock \
        [dict size $pairs] $worst]
    }
  }
}
puts $result "end $corner"
close $result
say "done"
