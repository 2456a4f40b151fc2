# Timing of one mode and corner

set stage "routed, alone"
if {[info exists ::env(ECO_STAGE)]} {
  set stage "$::env(ECO_STAGE), alone"
}
tlc_eco_parasitics $::env(ECO_SPEF)
tlc_eco_constraints $::env(ECO_MODE)
tlc_eco_figures $::env(ECO_MODE) $stage
if {$::env(ECO_MODE) eq "func" && "fast" in $::tlc_eco_corners} {
  tlc_eco_divided_hold alone
}
