# SPEF annotation of the netlist view

proc say {text} {
  puts "views_qa: $text"
  flush stdout
}

proc fail {text} {
  puts "views_qa FAIL: $text"
  exit 1
}

# Read the netlist and its parasitics
foreach library [regexp -all -inline {\S+} $::env(VIEWS_QA_LIBRARIES)] {
  read_liberty $library
}
read_verilog $::env(VIEWS_DIR)/tlc.v
link_design tlc
say "netlist linked: [llength [get_cells *]] cells, [llength [get_nets *]] nets"
read_spef $::env(VIEWS_DIR)/tlc_all_corners.spef

# List the drivers without parasitics
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
set section ""
set unannotated {}
foreach line [split $report "\n"] {
  if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
    set section full
    set expected_full $count
  } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
    set section partial
    set expected_partial $count
  } elseif {[regexp {^\s+(\S+)\s*$} $line -> name]} {
    if {$section eq ""} {
      fail "cannot read '$line' in the annotation report"
    }
    lappend unannotated $section $name
  } elseif {[string trim $line] ne ""} {
    fail "cannot read '$line' in the annotation report"
  }
}
if {![info exists expected_full] || ![info exists expected_partial]} {
  fail "the annotation report has no driver counts"
}
if {$expected_partial > 0} {
  fail "$expected_partial drivers are partially annotated"
}

# Pass only drivers of nets that nothing loads
set dangling 0
foreach {section name} $unannotated {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [sta::get_port_pin [get_ports $name]]
  }
  set net [$pin net]
  set loads 0
  if {$net ne "NULL"} {
    foreach other [get_pins -quiet -of_objects $net] {
      if {[get_property $other direction] eq "input"} {
        incr loads
      }
    }
    incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
  }
  if {$loads > 0} {
    fail "net of $name drives $loads loads and has no parasitics"
  }
  incr dangling
}
if {$dangling != $expected_full} {
  fail "read $dangling of $expected_full unannotated drivers"
}
say "SPEF: every loaded net is annotated; $dangling drivers without a load have none"
