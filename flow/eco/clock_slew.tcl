# Clock slew at the registers and SRAMs

tlc_eco_parasitics $::env(ECO_SPEF)
tlc_eco_constraints func
set worst 0.0
set worst_net none
set over 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set slew [tlc_sink_slew $net]
  if {$slew > 60.0} {
    incr over
  }
  if {$slew > $worst} {
    set worst $slew
    set worst_net [$net getName]
  }
}
tlc_eco_record [format "clock  %-6s worst slew at clock sinks %.1f ps (%s), %d nets over 60 ps" \
  [lindex $::tlc_eco_corners 0] $worst $worst_net $over]
