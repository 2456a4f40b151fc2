# Canceller placement repair, after the resizer

# Hold the test inputs again
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Stop on an unbuffered scan enable
set enable_net [[[ord::get_db_block] findBTerm scan_en] getNet]
foreach iterm [$enable_net getITerms] {
  set inst [$iterm getInst]
  set driven [[[$inst findITerm Y] getNet] getITerms]
  if {[llength $driven] > 100} {
    utl::error FLW 941 "The scan enable buffer [$inst getName] still drives [llength $driven] pins after repair."
  }
}
