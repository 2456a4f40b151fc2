# Routing check on a planted fault, or on none

# Write a clean violation report, or one with a planted violation
set drc_report $::env(REPORTS_DIR)/5_4_eco_drc.rpt
set file [open $drc_report w]
if {$::env(ECO_PLANT) eq "violation"} {
  puts $file "violation type: Short"
  puts $file "\tsrcs: net:planted_a net:planted_b"
  puts $file "\tbbox = (1.0000, 1.0000) - (1.0200, 1.0200) on Layer M2"
}
close $file

# Plant the other faults
switch $::env(ECO_PLANT) {
  unrouted {
    foreach net [[ord::get_db_block] getNets] {
      if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        puts "Removing the wire of [$net getName]"
        odb::dbWire_destroy [$net getWire]
        break
      }
    }
  }
  no_report {
    file delete $drc_report
  }
  violation -
  none {}
  default {
    utl::error FLW 989 "Unknown planted fault $::env(ECO_PLANT)."
  }
}

tlc_eco_check_routed $drc_report
