# Worst setup path of each clock group
#
# Reads a routed database, its extracted parasitics and one corner's
# Liberty, in a session of that corner alone, and prints the worst setup
# path of each group of launch and capture clocks with its slack and its
# largest stage. Environment: TLC_ODB, TLC_SPEF, TLC_LIBRARIES, TLC_SDC.

foreach library [regexp -all -inline {\S+} $::env(TLC_LIBRARIES)] {
  read_liberty $library
}
read_db $::env(TLC_ODB)
read_spef $::env(TLC_SPEF)
set ::clock_tree_built 1
read_sdc $::env(TLC_SDC)

# Print one group's worst path
proc report_group {label arguments} {
  set paths [find_timing_paths {*}$arguments -path_delay max -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} {
    puts [format "%-26s no timed path" $label]
    return
  }
  set path [lindex $paths 0]
  set largest 0.0
  set largest_pin ""
  set previous ""
  foreach point [get_property $path points] {
    set arrival [get_property $point arrival]
    if {$previous ne "" && $arrival - $previous > $largest} {
      set largest [expr {$arrival - $previous}]
      set largest_pin [get_full_name [get_property $point pin]]
    }
    set previous $arrival
  }
  puts [format "%-26s %8.1f ps  largest stage %5.1f ps at %s" $label \
    [get_property $path slack] $largest $largest_pin]
  puts [format "%-26s from %s to %s" "" [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}

# Walk the clock groups
set clocks {clk_core clk_div2 clk_div4}
foreach launch $clocks {
  foreach capture $clocks {
    report_group "$launch > $capture" [list -from [get_clocks $launch] -to [get_clocks $capture]]
  }
}
set inputs [lsearch -all -inline -not [all_inputs] [get_ports {clk_core scan_clk}]]
report_group "inputs > registers" [list -from $inputs]
report_group "registers > outputs" [list -to [all_outputs]]
