# One net as the sign-off times it, at one corner
#
# Reads the sign-off's own inputs for one corner of the functional mode
# (the Liberty list in its sta.tcl, its layout database and its SPEF) with
# the functional constraints, and prints, for the net TLC_NET: its driver
# and loads with their pin capacitance, its wire capacitance, the driver's
# input and output slew, the worst path through the driver's input with
# slew, capacitance and fanout at each stage, and the corner's slew
# violators. Environment: TLC_SIGNOFF (the sign-off's folder of the
# block, such as build/signoff/tlc), TLC_CORNER (SS, TT or FF), TLC_NET
# and TLC_SDC. Run with openroad -no_init -exit.

set corner $::env(TLC_CORNER)
set folder $::env(TLC_SIGNOFF)
set script $folder/timing/func/$corner/sta.tcl
if {![file exists $script]} {
  error "The sign-off's $script is missing."
}
set handle [open $script r]
set text [read $handle]
close $handle
if {![regexp {set ::so::libs (\[list [^\n]*\])} $text -> libraries]} {
  error "No Liberty list in $script."
}
suppress_message STA 1212
foreach library [subst $libraries] {
  read_liberty $library
}
read_db $folder/layout/final.odb
set spef $folder/parasitics/$corner.spef
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
set ::clock_tree_built 1
set role [dict get {SS slow TT typical FF fast} $corner]
foreach {name value} [list SIGNOFF_CORNER $corner SIGNOFF_ROLE $role SIGNOFF_MODE func] {
  set ::$name $value
  set ::env($name) $value
}
read_sdc $::env(TLC_SDC)

set net [get_nets $::env(TLC_NET)]
set driver [get_pins -of_objects $net -filter "direction==output"]
set cell [get_cells -of_objects $driver]
puts "corner $corner net $::env(TLC_NET) driver [get_full_name $driver] [get_property $cell ref_name]"
report_net -digits 4 $::env(TLC_NET)
foreach pin [get_pins -of_objects $cell] {
  puts [format "pin %s %s slew rise %.1f fall %.1f ps" [get_full_name $pin] [get_property $pin direction] \
    [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]]
}
set input [lindex [get_pins -of_objects $cell -filter "direction==input"] 0]
set feed [get_nets -of_objects $input]
puts "input net [get_full_name $feed]"
report_net -digits 4 [get_full_name $feed]
report_checks -through $input -fields {slew cap input_pin fanout net} -digits 4 -unconstrained -format full
report_check_types -max_slew -violators -digits 4
