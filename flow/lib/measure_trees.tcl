# Clock tree arrivals at one corner
#
# Run in a session of its own by balance_trees.tcl. With several corners
# loaded, OpenSTA gives a divided clock the slow corner's latency up to its
# divider at every corner, so the trees are measured with the slow
# Liberty alone.

foreach file $::env(TLC_MEASURE_LIBS) {
  read_liberty $file
}
read_db $::env(TLC_MEASURE_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layers {M6 M7}
set ::clock_tree_built 1
read_sdc $::env(TLC_SDC_FILE)
estimate_parasitics -placement

# Print each domain's mean register clock arrival
foreach clock {clk_core clk_div2 clk_div4} {
  puts [format "TREE_MEAN %s %.2f" $clock [mean_clock_arrival $clock]]
}

# Print the arrivals of the crossing registers
# The file lists one group name and one clock pin a line.
set groups [dict create]
set listing [open $::env(TLC_MEASURE_PINS)]
foreach line [split [read $listing] \n] {
  if {$line eq ""} continue
  lassign $line group name
  set arrival [get_property [get_pins $name] arrival_max_rise]
  dict lappend groups $group $arrival
  puts [format "PIN %s %.2f" $name $arrival]
}
close $listing
dict for {group arrivals} $groups {
  set sum 0.0
  foreach arrival $arrivals {
    set sum [expr {$sum + $arrival}]
  }
  puts [format "GROUP %s %d %.2f %.2f %.2f" $group [llength $arrivals] \
    [tcl::mathfunc::min {*}$arrivals] [expr {$sum / [llength $arrivals]}] [tcl::mathfunc::max {*}$arrivals]]
}
