# Supply check

# Stop on any supply pin that is off its net or off the grid
# Cells are not placed yet, so the grid check covers macros, taps and rails.
set block [ord::get_db_block]
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      utl::warn FLW 920 "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net."
      incr loose
    }
  }
}
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
if {$loose} {
  utl::error FLW 921 "$loose supply pins are on no net."
}
