# Timing of one mode and corner after the ECO

tlc_eco_parasitics $::env(ECO_SPEF)
tlc_eco_constraints $::env(ECO_MODE)
tlc_eco_figures $::env(ECO_MODE) "routed, alone"
if {$::env(ECO_MODE) eq "func" && "fast" in $::tlc_eco_corners} {
  tlc_eco_divided_hold alone
}
