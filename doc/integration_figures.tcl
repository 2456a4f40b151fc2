# Integration figures from a database

proc say {text} {
  puts "integration_figures: $::env(FIGURES_STEP): $text"
  flush stdout
}

proc fail {text} {
  puts "integration_figures FAIL: $::env(FIGURES_STEP): $text"
  exit 1
}

proc record {args} {
  puts $::out [join $args \t]
}

foreach name {FIGURES_STEP FIGURES_ODB FIGURES_LIBRARIES FIGURES_MACRO_LIBERTY FIGURES_SDC FIGURES_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}

# Read the database and the Liberty of its cells and macros
say "reading $::env(FIGURES_ODB)"
read_db $::env(FIGURES_ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$::env(FIGURES_ODB) holds no block"
}
set libraries [regexp -all -inline {\S+} $::env(FIGURES_LIBRARIES)]
set macros [lsort -unique [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  [$inst getMaster] getName
}]]
foreach macro $macros {
  lappend libraries $::env(FIGURES_MACRO_LIBERTY)/$macro.lib
}
suppress_message STA 1212
say "reading [llength $libraries] Liberty files"
foreach library $libraries {
  if {![file exists $library]} {
    fail "$library is missing"
  }
  read_liberty $library
}

# Sort the masters by what they do
# The kinds come from the Liberty: a register has a register clock pin, a
# clock gate a clock pin that clocks no register, and a macro is a block.
set kinds [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[dict exists $kinds $name]} continue
  if {[$master isBlock]} {
    dict set kinds $name macro
    continue
  }
  set cell [lindex [get_lib_cells -quiet */$name] 0]
  if {$cell eq ""} {
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set signal 1
      }
    }
    if {$signal} {
      fail "no Liberty cell for $name ([$inst getName])"
    }
    dict set kinds $name physical
    continue
  }
  set kind logic
  if {[get_property $cell is_buffer]} {
    set kind buffer
  } elseif {[get_property $cell is_inverter]} {
    set kind inverter
  } else {
    foreach port [get_lib_pins -quiet */$name/*] {
      if {[get_property $port direction] ne "input"} continue
      if {[get_property $port is_register_clock]} {
        set kind register
        break
      }
      if {[get_property $port is_clock]} {
        set kind gate
      }
    }
  }
  dict set kinds $name $kind
}

proc kind {inst} {
  return [dict get $::kinds [[$inst getMaster] getName]]
}

proc master {inst} {
  return [[$inst getMaster] getName]
}

proc output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc loads {net} {
  return [lmap iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set iterm
  }]
}

proc pin_name {iterm} {
  return [[$iterm getMTerm] getName]
}

# The net on the clock input of a gate, or on the first input of another cell
proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[kind $inst] eq "gate" && ![get_property [lindex [get_lib_pins */[master $inst]/[pin_name $iterm]] 0] is_clock]} continue
    return [$iterm getNet]
  }
  return NULL
}

# Clock pins below a net, through buffers, inverters and clock gates
proc below {net} {
  set registers 0
  set macro_pins 0
  set gates 0
  set buffers 0
  set stack [list $net]
  while {[llength $stack]} {
    set here [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    foreach iterm [loads $here] {
      set inst [$iterm getInst]
      switch [kind $inst] {
        register { incr registers }
        macro { incr macro_pins }
        buffer - inverter - gate {
          if {[kind $inst] eq "gate"} {
            incr gates
          } else {
            incr buffers
          }
          set out [output $inst]
          if {$out ne "NULL" && [$out getNet] ne "NULL"} {
            lappend stack [$out getNet]
          }
        }
      }
    }
  }
  return [list $registers $macro_pins $gates $buffers]
}

# The multiplexer or port above a clock net, through buffers, inverters and gates
proc source_of {net} {
  for {set step 0} {$step < 1000} {incr step} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set from [driver $net]
    if {$from eq "NULL"} {
      return "undriven [$net getName]"
    }
    set inst [$from getInst]
    if {[kind $inst] ni {buffer inverter gate}} {
      return [$inst getName]
    }
    set net [input_net $inst]
    if {$net eq "NULL"} {
      return "unconnected input of [$inst getName]"
    }
  }
  return "a loop above [$net getName]"
}

set out [open $::env(FIGURES_OUT) w]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

if {$::env(FIGURES_STEP) eq "structure"} {
  # Follow the clock ports to the multiplexers
  # Every cell between a clock port and the first cell with more than one
  # input is a port buffer of the root.
  set root_cells {}
  set muxes {}
  set found {}
  foreach port {clk_core scan_clk} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      fail "no connected port $port"
    }
    set stack [list [$bterm getNet]]
    while {[llength $stack]} {
      set net [lindex $stack end]
      set stack [lrange $stack 0 end-1]
      foreach iterm [loads $net] {
        set inst [$iterm getInst]
        switch [kind $inst] {
          buffer - inverter {
            if {$inst ni $root_cells} {
              lappend root_cells $inst
              lappend found $inst
              lappend stack [[output $inst] getNet]
            }
          }
          logic {
            if {$inst ni $muxes} {
              lappend muxes $inst
              lappend found $inst
            }
          }
          default {
            fail "port $port reaches [$inst getName] ([master $inst]) ahead of any multiplexer"
          }
        }
      }
    }
  }
  if {![llength $muxes]} {
    fail "no multiplexer behind the clock ports"
  }

  # Follow the multiplexers to the trees
  # The flow places the root cells beside the multiplexers. The first buffer
  # farther away than this is the top of a tree, where the tree builder
  # placed it.
  set reach [expr {10 * $dbu}]
  set trees {}
  set registers {}
  set queue $muxes
  while {[llength $queue]} {
    set inst [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set net [[output $inst] getNet]
    foreach iterm [loads $net] {
      set load [$iterm getInst]
      switch [kind $load] {
        register {
          if {$load ni $registers} {
            lappend registers $load
          }
        }
        logic {
          if {$load ni $muxes} {
            lappend muxes $load
            lappend found $load
            lappend queue $load
          }
        }
        buffer - inverter {
          lassign [$load getLocation] x y
          set near 0
          foreach place [lmap mux $muxes {$mux getLocation}] {
            lassign $place mx my
            if {abs($x - $mx) + abs($y - $my) <= $reach} {
              set near 1
            }
          }
          if {$near} {
            if {$load ni $root_cells} {
              lappend root_cells $load
              lappend found $load
              lappend queue $load
            }
          } elseif {$load ni $trees} {
            lappend trees $load
          }
        }
        default {
          fail "[$inst getName] drives [$load getName] ([master $load]) directly, ahead of any clock tree"
        }
      }
    }
  }

  # Read each multiplexer's inputs
  # The select of each input pair is traced to test_mode, counting
  # inverters, and its clock input through buffers and inverters to the
  # register, port or multiplexer that drives it.
  set mux_inputs {}
  foreach mux $muxes {
    set pairs [dict create]
    foreach iterm [$mux getITerms] {
      if {![$iterm isInputSignal]} continue
      set name [pin_name $iterm]
      if {![regexp {^([A-Z]+)[0-9]+$} $name -> group]} {
        fail "cannot read the input $name of the multiplexer [$mux getName] ([master $mux])"
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        fail "[$mux getName]/$name is not connected"
      }
      set inversions 0
      set path {}
      set from_register 0
      while {1} {
        if {[llength [$net getBTerms]]} {
          set start "port [[lindex [$net getBTerms] 0] getName]"
          break
        }
        set from [driver $net]
        if {$from eq "NULL"} {
          fail "[$mux getName]/$name is on the undriven net [$net getName]"
        }
        set inst [$from getInst]
        if {[kind $inst] ni {buffer inverter}} {
          set start "[$inst getName] [pin_name $from]"
          set from_register [expr {[kind $inst] eq "register"}]
          # The kit names the inverting output of a flip-flop QN
          if {$from_register && [string match *N [pin_name $from]]} {
            incr inversions
          }
          break
        }
        if {[kind $inst] eq "inverter"} {
          incr inversions
        }
        lappend path $inst
        set net [input_net $inst]
        if {$net eq "NULL"} {
          fail "[$inst getName] on the way to [$mux getName]/$name has no input net"
        }
      }
      dict lappend pairs $group [list $name $start $inversions $path $from_register]
    }
    dict for {group inputs} $pairs {
      set selects [lsearch -all -inline -index 1 $inputs {port test_mode}]
      set clocks [lsearch -all -inline -not -index 1 $inputs {port test_mode}]
      if {[llength $selects] != 1 || [llength $clocks] != 1} {
        fail "cannot read the input pair $group of [$mux getName]: [join [lmap input $inputs {lindex $input 1}] {, }]"
      }
      set active [expr {[lindex $selects 0 2] % 2 ? 0 : 1}]
      lappend mux_inputs [list $mux $active {*}[lindex $clocks 0]]
    }
  }

  # Bring in the cells between the divider and the multiplexers
  # A divided clock leaves a register output and may pass inverters or
  # buffers on its way to its multiplexer.
  foreach entry $mux_inputs {
    lassign $entry mux active pin start inversions path from_register
    if {!$from_register} continue
    foreach inst [lreverse $path] {
      if {$inst ni $root_cells} {
        lappend root_cells $inst
        lappend found $inst
      }
    }
  }
  say "found [llength $muxes] multiplexers, [llength $root_cells] other root cells, [llength $trees] tree tops"

  # Name the clock of each multiplexer from the functional constraints
  read_sdc $::env(FIGURES_SDC)
  foreach mux $muxes {
    set pin [sta::find_pin [$mux getName]/[pin_name [output $mux]]]
    record clock [$mux getName] [join [lmap clock [get_property $pin clocks] {get_name $clock}] ,]
  }

  # Write each multiplexer input
  foreach entry $mux_inputs {
    lassign $entry mux active pin start inversions path from_register
    record mux [$mux getName] [master $mux] [[[output $mux] getNet] getName] $active $pin $start $inversions \
      [join [lmap inst $path {format "%s (%s)" [$inst getName] [master $inst]}] {, }] $from_register
  }

  # Write each root cell and its loads
  foreach inst $found {
    lassign [$inst getLocation] x y
    set row [expr {($y - [$core yMin]) / $row_height}]
    set role [expr {$inst in $muxes ? "multiplexer" : [kind $inst]}]
    record cell [$inst getName] [master $inst] [$inst getPlacementStatus] $row $role
    set net [[output $inst] getNet]
    foreach iterm [loads $net] {
      set load [$iterm getInst]
      if {$load in $trees} {
        lassign [below [[output $load] getNet]] registers_below macro_pins gates buffers
        record drives [$inst getName] tree [$load getName] [master $load] [source_of $net] \
          $registers_below $macro_pins $gates [expr {$buffers + 1}]
      } else {
        record drives [$inst getName] [kind $load] [$load getName] [master $load] [pin_name $iterm]
      }
    }
    foreach bterm [$net getBTerms] {
      record drives [$inst getName] port [$bterm getName]
    }
  }

  # Write the registers on the root nets
  foreach inst $registers {
    lassign [$inst getLocation] x y
    record root_register [$inst getName] [master $inst] [$inst getPlacementStatus] \
      [expr {($y - [$core yMin]) / $row_height}]
  }

  # Follow each SRAM clock pin back to its tree
  # The gate's feed is every buffer whose output net carries this feed alone.
  # The first net that also drives other cells belongs to the tree.
  set sram_pins 0
  set sram_gates {}
  foreach inst [$block getInsts] {
    if {[kind $inst] ne "macro"} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [set from [driver [$iterm getNet]]] eq "NULL"} continue
      if {[kind [$from getInst]] eq "gate"} {
        lappend sram_gates [$from getInst]
      }
    }
  }
  foreach inst [$block getInsts] {
    if {[kind $inst] ne "macro"} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set port [lindex [get_lib_pins -quiet */[master $inst]/[pin_name $iterm]] 0]
      if {$port eq "" || ![get_property $port is_clock]} continue
      incr sram_pins
      set what "[$inst getName]/[pin_name $iterm]"
      set net [$iterm getNet]
      if {$net eq "NULL" || [set from [driver $net]] eq "NULL"} {
        fail "$what is not driven"
      }
      set gate [$from getInst]
      if {[kind $gate] ne "gate"} {
        fail "$what is driven by [$gate getName] ([master $gate]), not a clock gate"
      }
      set net [input_net $gate]
      if {$net eq "NULL"} {
        fail "the clock gate [$gate getName] of $what has no clock"
      }
      set feed {}
      while {1} {
        set from [driver $net]
        if {$from eq "NULL"} {
          fail "the feed of $what ends on the undriven net [$net getName]"
        }
        set cell [$from getInst]
        set others [lmap load [loads $net] {
          set load_inst [$load getInst]
          if {$load_inst in [lmap entry $feed {lindex $entry 0}]} continue
          if {[kind $load_inst] eq "gate" && [lsearch -exact $sram_gates $load_inst] >= 0} continue
          set load
        }]
        if {[llength $others] || [kind $cell] ni {buffer inverter}} break
        set feed [linsert $feed 0 [list $cell [$cell getName] [master $cell]]]
        set net [input_net $cell]
        if {$net eq "NULL"} {
          fail "the feed buffer [$cell getName] of $what has no input net"
        }
      }
      if {![llength $feed]} {
        fail "the clock gate [$gate getName] of $what hangs on a tree net ([$net getName]) with no feed buffer"
      }
      record sram [$inst getName] [master $inst] [pin_name $iterm] [$gate getName] [master $gate] \
        [join [lmap entry $feed {lindex $entry 1}] ,] [join [lmap entry $feed {lindex $entry 2}] ,] \
        [$net getName] [[[driver $net] getInst] getName] [source_of $net]
    }
  }
  if {$sram_pins == 0} {
    fail "no SRAM clock pin found"
  }
  say "followed $sram_pins SRAM clock pins to their trees"

  # Count the crossing delay buffers and the registers behind them
  set crossing {}
  foreach inst [$block getInsts] {
    if {[string match crossing_delay_* [$inst getName]]} {
      lappend crossing $inst
    }
  }
  set behind [dict create]
  foreach inst $crossing {
    set direct 0
    set stack [list [[output $inst] getNet]]
    while {[llength $stack]} {
      set net [lindex $stack end]
      set stack [lrange $stack 0 end-1]
      foreach iterm [loads $net] {
        set load [$iterm getInst]
        switch [kind $load] {
          register {
            dict set behind [$load getName] 1
            if {$net eq [[output $inst] getNet]} {
              incr direct
            }
          }
          buffer - inverter {
            lappend stack [[output $load] getNet]
          }
          default {
            fail "the crossing delay buffer [$inst getName] reaches [$load getName] ([master $load])"
          }
        }
      }
    }
    record crossing [$inst getName] [master $inst] $direct [source_of [[output $inst] getNet]]
  }
  record crossing_registers [dict size $behind]
  say "found [llength $crossing] crossing delay buffers with [dict size $behind] registers behind them"

  # Follow div_sync to its register
  set bterm [$block findBTerm div_sync]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "no connected port div_sync"
  }
  set ends {}
  set stack [list [list [$bterm getNet] 1]]
  while {[llength $stack]} {
    lassign [lindex $stack end] net depth
    set stack [lrange $stack 0 end-1]
    foreach iterm [loads $net] {
      set inst [$iterm getInst]
      switch [kind $inst] {
        register {
          lappend ends [list $inst [pin_name $iterm]]
        }
        buffer - inverter - logic {
          record div_sync $depth [$inst getName] [master $inst] [kind $inst]
          lappend stack [list [[output $inst] getNet] [expr {$depth + 1}]]
        }
        default {
          fail "div_sync reaches [$inst getName] ([master $inst])"
        }
      }
    }
  }
  if {[llength $ends] != 1} {
    fail "div_sync reaches [llength $ends] registers, not one: [join [lmap end $ends {[[lindex $end 0] getName]}] {, }]"
  }
  lassign [lindex $ends 0] flop data_pin
  set clock_pin ""
  foreach term [$flop getITerms] {
    set port [lindex [get_lib_pins -quiet */[master $flop]/[pin_name $term]] 0]
    if {$port ne "" && [get_property $port is_register_clock]} {
      set clock_pin [pin_name $term]
    }
  }
  lassign [$flop getLocation] x y
  record div_sync_end [$flop getName] [master $flop] $data_pin $clock_pin [source_of [[$flop findITerm $clock_pin] getNet]]
  say "div_sync reaches [$flop getName]/$data_pin"

  # Write the netlist of a database that has none
  if {[info exists ::env(FIGURES_NETLIST)] && $::env(FIGURES_NETLIST) ne ""} {
    write_verilog $::env(FIGURES_NETLIST)
    say "wrote $::env(FIGURES_NETLIST)"
  }
  record end
  close $out
  exit 0
}

# Time one corner
# The rest of the file runs with FIGURES_STEP=timing.
foreach name {FIGURES_CORNER FIGURES_PARASITICS FIGURES_FLOP FIGURES_DATA_PIN FIGURES_CLOCK_PIN} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set corner $::env(FIGURES_CORNER)

# Check that every logic cell has a timing model
dict for {name kind} $kinds {
  if {$kind eq "macro" && [get_lib_cells -quiet */$name] eq ""} {
    fail "no Liberty cell for the macro $name"
  }
}

# Load the parasitics
if {$::env(FIGURES_PARASITICS) eq "placement"} {
  say "$corner: estimating parasitics from placement"
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
} else {
  say "$corner: reading $::env(FIGURES_PARASITICS)"
  read_spef $::env(FIGURES_PARASITICS)
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  puts [lindex [split [string trim $annotation] \n] 0]

  # Check the nets of the measured paths
  # Every net from div_sync to the register, and from the multiplexer down
  # the register's clock, must have extracted parasitics.
  set drivers {}
  foreach {end kinds_passed} {FIGURES_DATA_PIN {buffer inverter logic} FIGURES_CLOCK_PIN {buffer inverter gate}} {
    set net [[[$block findInst $::env(FIGURES_FLOP)] findITerm $::env($end)] getNet]
    while {$net ne "NULL" && ![llength [$net getBTerms]] && [set from [driver $net]] ne "NULL"} {
      lappend drivers "[[$from getInst] getName]/[pin_name $from]"
      set inst [$from getInst]
      if {[kind $inst] ni $kinds_passed} break
      set net [input_net $inst]
    }
  }
  foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name in $drivers} {
      fail "$corner: the net driven by $name has no parasitics in $::env(FIGURES_PARASITICS)"
    }
  }
  say "$corner: the [llength $drivers] nets of the div_sync path and its register's clock are annotated"
}

# Read the functional constraints with the tree built
set ::clock_tree_built 1
say "$corner: reading $::env(FIGURES_SDC)"
read_sdc $::env(FIGURES_SDC)
if {[get_clocks -quiet clk_core] eq ""} {
  fail "$corner: clock clk_core is not defined"
}

# Measure the clock arrival at the div_sync register
set flop $::env(FIGURES_FLOP)
set clock_pin [sta::find_pin $flop/$::env(FIGURES_CLOCK_PIN)]
set data_pin [sta::find_pin $flop/$::env(FIGURES_DATA_PIN)]
if {$clock_pin eq "NULL" || $clock_pin eq "" || $data_pin eq "NULL" || $data_pin eq ""} {
  fail "$corner: no pins $::env(FIGURES_CLOCK_PIN) and $::env(FIGURES_DATA_PIN) on $flop"
}
set flop_clocks [lmap clock [get_property $clock_pin clocks] {get_name $clock}]
if {$flop_clocks ne "clk_core"} {
  fail "$corner: $flop is clocked by '[join $flop_clocks {, }]', not by clk_core alone"
}
set flop_arrival [get_property $clock_pin arrival_max_rise]
if {![string is double -strict $flop_arrival] || abs($flop_arrival) > 1e6} {
  fail "$corner: no clock arrival at $flop ($flop_arrival)"
}

# Average the late arrival over the clk_core registers of the port budgets
# The registers are those that the sign-off's budget procedure measures,
# which leaves the macros out and keeps the divider's flip-flops.
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
if {![dict exists $latencies clk_core]} {
  fail "$corner: the port budgets find no clk_core register"
}
set count 0
set sum 0.0
dict for {pin corners} [dict get $latencies clk_core] {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    fail "$corner: no clock arrival at [get_full_name $pin] ($arrival)"
  }
  incr count
  set sum [expr {$sum + $arrival}]
}
set mean [expr {$sum / $count}]
say [format "%s: %s at %.1f ps, mean of %d clk_core registers %.1f ps (late)" $corner $flop $flop_arrival $count $mean]

# Take the same two figures as the sign-off measures them
# The budgets count from the mean of each register's arrival midway between
# its early and late latency, and the sign-off's port register check uses
# the same midway arrival.
set budget_mean [mean_clock_arrival clk_core]
set budget_flop ""
dict for {pin corners} [dict get $latencies clk_core] {
  if {[get_full_name $pin] eq [get_full_name $clock_pin]} {
    set budget_flop [sta::time_sta_ui [lindex [dict values $corners] 0]]
  }
}
if {$budget_flop eq ""} {
  fail "$corner: the port budgets do not count $flop as a clk_core register"
}
say [format "%s: midway between early and late, %s at %.1f ps and the clk_core mean %.1f ps" $corner $flop \
  $budget_flop $budget_mean]

# Time the path from div_sync to the register
set port [get_ports div_sync]
foreach {side label} {max setup min hold} {
  set paths [find_timing_paths -from $port -to $data_pin -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} {
    fail "$corner: no $label path from div_sync to [get_full_name $data_pin]"
  }
  set slack($label) [get_property [lindex $paths 0] slack]
  if {![string is double -strict $slack($label)] || abs($slack($label)) > 1e6} {
    fail "$corner: no $label slack from div_sync ($slack($label))"
  }
}
say [format "%s: div_sync to %s setup slack %.1f ps, hold slack %.1f ps" $corner $flop $slack(setup) $slack(hold)]
record timing $corner $flop_arrival $mean $count $slack(setup) $slack(hold) $budget_flop $budget_mean \
  $::env(FIGURES_PARASITICS)
record end
close $out
