# Canceller placement hooks

source $::env(FLOW_LIBRARY)/lib/scan_stitch.tcl

# Buffer the scan enable
# The resizer leaves alone a net that case analysis holds, so the hold on
# scan_en is lifted while it repairs.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]

# Stop on an unconstrained endpoint or an unclocked register
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock
set report [sta::redirect_string_end]
puts $report
if {[regexp {There (are|is) ([0-9]+)} $report -> verb count]} {
  utl::error FLW 940 "The constraints leave $count endpoints or registers untimed."
}
