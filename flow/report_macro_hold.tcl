# SRAM input hold

source $::env(SCRIPTS_DIR)/util.tcl
suppress_message STA 1212

# Load both corners, as the flow's repairs do
define_corners slow fast
foreach corner {slow fast} {
  foreach file $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $file
  }
}
read_db $::env(TLC_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

# Parasitics from global routing or from the sign-off's extraction
if {$::env(TLC_PARASITICS) eq "global_route"} {
  estimate_parasitics -global_routing
} else {
  read_spef -corner slow $::env(TLC_PARASITICS)/SS.spef
  read_spef -corner fast $::env(TLC_PARASITICS)/FF.spef
}
set ::clock_tree_built 1
source $::env(SDC_FILE)

# Write the worst hold slack of every SRAM input pin at each corner
set file [open $::env(TLC_OUT) w]
puts $file "pin slow_ps fast_ps"
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
    set slacks {}
    foreach corner {slow fast} {
      set paths [sta::find_timing_paths -path_delay min -to $pin -scenes $corner -group_path_count 1]
      if {![llength $paths]} {
        lappend slacks none
      } else {
        lappend slacks [format %.1f [get_property [lindex $paths 0] slack]]
      }
    }
    if {[lindex $slacks 0] eq "none" && [lindex $slacks 1] eq "none"} continue
    puts $file "[get_full_name $pin] [join $slacks { }]"
  }
}
close $file
puts "Wrote [exec wc -l < $::env(TLC_OUT)] lines to $::env(TLC_OUT)"
