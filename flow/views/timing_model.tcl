# Timing model of one mode and corner

set mode $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)
set name tlc_${mode}_[string tolower $corner]

proc say {text} {
  puts "views: $::name: $text"
  flush stdout
}

proc fail {text} {
  puts "views FAIL: $::name: $text"
  exit 1
}

proc ps {seconds} {
  sta::time_sta_ui $seconds
}

proc values {numbers} {
  join [lmap number $numbers {format %.5f $number}] ", "
}

# Read the corner's Liberty and the routed database
# The first file read gives the model its nominal voltage and temperature.
source $::env(VIEWS_PLATFORM)/liberty_suppressions.tcl
set libraries [regexp -all -inline {\S+} $::env(VIEWS_LIBRARIES)]
say "reading [llength $libraries] Liberty files"
foreach library $libraries {

  # Drop the condition on the falling arc of the kit's clock gates
  # The timer takes it as a disabled clock arc while SE is held at 1, which
  # leaves every gated register without a clock in shift mode.
  if {[string match *_SEQ_* [file tail $library]]} {
    set file [open $library r]
    if {[file extension $library] eq ".gz"} {
      zlib push gunzip $file
    }
    set text [read $file]
    close $file
    set count [regsub -all {(timing_type : combinational_fall;\s*\n)\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\n} \
      $text {\1} text]
    set copy $::env(VIEWS_WORK)/[file rootname [file tail $library]]_$::name.lib
    set file [open $copy w]
    puts -nonewline $file $text
    close $file
    say "[file tail $library]: $count clock gate conditions dropped"
    set library $copy
  }
  read_liberty $library
}
say "reading $::env(VIEWS_ODB)"
read_db $::env(VIEWS_ODB)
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

# Read the parasitics and the constraints with the tree built
say "reading $::env(VIEWS_SPEF)"
read_spef $::env(VIEWS_SPEF)
set ::clock_tree_built 1
say "reading $::env(VIEWS_SDC)"
read_sdc $::env(VIEWS_SDC)

# Write the model
set raw $::env(VIEWS_WORK)/$name.raw.lib
say "writing the model"
write_timing_model -library_name $name -cell_name tlc $raw

# List the pins that the model gives arcs
set timed [dict create]
set pin ""
set model [open $raw r]
set lines [split [read -nonewline $model] "\n"]
close $model
foreach line $lines {
  if {[regexp {^\s*pin\("(.+)"\) \{} $line -> pin]} continue
  if {[regexp {^\s*timing\(\) \{} $line] && $pin ne ""} {
    dict set timed $pin 1
  }
}

# Find the master clock port
# write_timing_model silently drops the arcs of clocks generated inside the
# block. They are timed here from the same path ends and related to the
# master's port, which is exact while every divided rising edge is a rising
# edge of the master.
set roots {}
set divided {}
foreach clock [all_clocks] {
  if {[$clock is_generated]} {
    lappend divided $clock
  } else {
    lappend roots $clock
  }
}
set added [dict create]
set tables [dict create]
set loads {1.44 2.88 5.76 11.52 23.04 46.08 92.16}
if {[llength $divided]} {
  if {[llength $roots] != 1} {
    fail "[llength $roots] master clocks, so the divided clocks have no single port"
  }
  set master [lindex $roots 0]
  set sources [get_property $master sources]
  if {[llength $sources] != 1 || ![[lindex $sources 0] is_top_level_port]} {
    fail "clock [get_name $master] does not come from one port"
  }
  set clock_port [get_full_name [lindex $sources 0]]
  foreach clock $divided {
    set rise [lindex [$clock waveform] 0]
    set offset [expr {fmod($rise, [$master period]) - [lindex [$master waveform] 0]}]
    if {abs($offset) > 1e-15} {
      fail "clock [get_name $clock] rises between edges of [get_name $master]"
    }
  }
  say "relating [join [lmap clock $divided {get_name $clock}] {, }] to port $clock_port"
  unset_timing_derate

  # Time the inputs into the divided domains
  foreach port [all_inputs -no_clocks] {
    set port_name [get_full_name $port]
    if {[dict exists $timed $port_name]} continue
    set margins [dict create]
    foreach {side check} {max setup min hold} {
      foreach edge {rise fall} {
        set ends [find_timing_paths -${edge}_from $port -path_delay $side -group_path_count 100000 \
          -endpoint_path_count 1 -unique_paths_to_endpoint]
        foreach end $ends {
          set capture [$end target_clk]
          if {$capture eq "NULL" || ![$capture is_generated]} continue
          if {[[$end target_clk_edge] transition] ne "^"} {
            fail "$port_name is captured on a falling edge of [get_name $capture]"
          }
          set start [get_property [lindex [get_property $end points] 0] arrival]
          set delay [expr {[ps [$end data_arrival_time]] - $start}]
          set latency [ps [$end target_clk_delay]]
          set library [ps [$end margin]]
          if {$check eq "setup"} {
            set margin [expr {$delay - $latency + $library}]
          } else {
            set margin [expr {$latency - $delay + $library}]
          }
          if {![dict exists $margins $check $edge] || $margin > [dict get $margins $check $edge]} {
            dict set margins $check $edge $margin
          }
        }
      }
    }
    if {[dict size $margins] == 0} continue
    set text {}
    dict for {check edges} $margins {
      lappend text "      timing() {" "        related_pin : \"$clock_port\";" "        timing_type : ${check}_rising;"
      dict for {edge margin} $edges {
        lappend text "        ${edge}_constraint(scalar) {" "          values(\"[values $margin]\");" "        }"
      }
      lappend text "      }"
    }
    dict set added $port_name $text
  }

  # Time the outputs of the divided domains at each load
  # The loads are the kit's output buffer axis, which write_timing_model
  # also uses for the other outputs. The timer keeps the parasitics
  # reduced at the first load it saw, so the output nets are read again.
  set outputs {}
  foreach port [all_outputs] {
    if {![dict exists $timed [get_full_name $port]]} {
      lappend outputs $port
    }
  }
  foreach load $loads {
    set_load $load $outputs
    read_spef $::env(VIEWS_OUTPUT_SPEF)
    foreach port $outputs {
      set port_name [get_full_name $port]
      set pin [sta::get_port_pin $port]
      set domains [get_property $pin clock_domains]
      if {[llength $domains] == 0} continue
      foreach clock $domains {
        if {![$clock is_generated] || [lindex [$clock waveform] 0] != 0} {
          fail "$port_name is launched by [get_name $clock], which is not a divided clock rising at 0"
        }
      }
      foreach edge {rise fall} {
        set delay [get_property $pin arrival_max_$edge]
        set points {}
        if {[dict exists $tables $port_name $edge]} {
          set points [dict get $tables $port_name $edge]
        }
        lappend points [list $delay [get_property $pin slew_max_$edge]]
        dict set tables $port_name $edge $points
      }
    }
    say "timed [dict size $tables] outputs at $load fF"
  }
  set index [values $loads]
  dict for {port_name edges} $tables {
    set text [list "      timing() {" "        related_pin : \"$clock_port\";" "        timing_type : rising_edge;"]
    dict for {edge points} $edges {
      if {[llength $points] != [llength $loads]} {
        fail "$port_name has a $edge arc at [llength $points] of [llength $loads] loads"
      }
      foreach {table column} [list cell_$edge 0 ${edge}_transition 1] {
        lappend text "        $table\(port_load) {" "          index_1(\"$index\");" \
          "          values(\"[values [lmap point $points {lindex $point $column}]]\");" "        }"
      }
    }
    lappend text "      }"
    dict set added $port_name $text
  }
  say "added arcs for [dict size $added] ports"
}

# List the supply ports
set supplies [dict create]
foreach bterm [$block getBTerms] {
  set type [$bterm getSigType]
  if {$type eq "POWER"} {
    dict set supplies [$bterm getName] primary_power
  } elseif {$type eq "GROUND"} {
    dict set supplies [$bterm getName] primary_ground
  }
}

# Write the Liberty
# The supplies become pg_pin groups, the area gets the semicolon that the
# writer leaves out, and the added arcs go into their pin groups.
set voltage ""
foreach line $lines {
  regexp {^\s*nom_voltage\s*:\s*([0-9.]+)\s*;} $line -> voltage
}
if {$voltage eq ""} {
  fail "the model states no nominal voltage"
}
set comment ""
if {[dict size $added]} {
  set comment ", with the arcs of [join [lmap clock $divided {get_name $clock}] { and }] related to $clock_port"
}
set liberty [open $::env(VIEWS_LIB) w]
puts $liberty "/* $name: tlc in the $mode mode at $corner, written by flow/views/timing_model.tcl */"
set pin ""
set skip 0
foreach line $lines {
  if {$skip} {
    if {[regexp {^\s*\}\s*$} $line]} {
      set skip 0
    }
    continue
  }
  if {[regexp {^(\s*)pin\("(.+)"\) \{} $line -> indent pin]} {
    if {[dict exists $supplies $pin]} {
      puts $liberty "${indent}pg_pin(\"$pin\") \{"
      puts $liberty "$indent  voltage_name : $pin;"
      puts $liberty "$indent  pg_type : [dict get $supplies $pin];"
      puts $liberty "$indent\}"
      set skip 1
      continue
    }
  } elseif {[regexp {^\s*\}\s*$} $line] && [dict exists $added $pin]} {
    puts $liberty [join [dict get $added $pin] "\n"]
    dict unset added $pin
  } elseif {[regexp {^(\s*area : [0-9.eE+-]+)\s*$} $line -> area]} {
    set line "$area;"
  } elseif {[regexp {^\s*comment\s*:} $line]} {
    set line "  comment : \"write_timing_model of the routed tlc$comment\";"
  } elseif {[regexp {^\s*nom_voltage\s*:} $line]} {
    puts $liberty $line
    dict for {supply type} $supplies {
      puts $liberty "  voltage_map ($supply, [expr {$type eq "primary_power" ? $voltage : 0}]);"
    }
    if {[dict size $tables]} {
      puts $liberty "  lu_table_template(port_load) \{"
      puts $liberty "    variable_1 : total_output_net_capacitance;"
      puts $liberty "    index_1(\"[values $loads]\");"
      puts $liberty "  \}"
    }
    continue
  }
  puts $liberty $line
}
close $liberty
if {[dict size $added]} {
  fail "no pin group for [join [dict keys $added] {, }]"
}
say "wrote $::env(VIEWS_LIB)"
