# Router check of the repaired database, ahead of the ECO's routing
#
# Lists the markers that the router's own check missed, with the nets that
# they name, one Tcl list a line in ECO_MISSES. The routing session then
# routes those nets again. Four threads keep the check near 27 GB.

source $::env(FLOW_LIBRARY)/lib/route_check.tcl
set_thread_count 4
set misses [tlc_router_misses $::env(OBJECTS_DIR)/5_4_eco_check]
set file [open $::env(ECO_MISSES) w]
foreach marker $misses {
  puts $file [list {*}$marker]
}
close $file
