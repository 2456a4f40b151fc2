# Slew on the nets that case analysis holds

tlc_eco_parasitics $::env(ECO_SPEF)
tlc_eco_constraints func
set block [ord::get_db_block]

# Lift the case analysis of both modes
# The inputs that either mode holds constant are freed, so that the slew
# on their nets is computed as on any other net.
set held {test_mode scan_en rst_n div_sync}
foreach port [$block getBTerms] {
  if {[$port getIoType] eq "INPUT" && [regexp {^(scan_in|ref_|rx_)} [$port getName]]} {
    lappend held [$port getName]
  }
}
unset_case_analysis [get_ports {test_mode scan_en scan_in*}]

# Walk each input's cone up to the registers, clock gates and SRAMs
proc tlc_cone_pins {port} {
  set pins {}
  set seen [dict create]
  set stack [list [[[ord::get_db_block] findBTerm $port] getNet]]
  while {[llength $stack]} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
      set master [$inst getMaster]
      if {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]} continue
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal]} {
          lappend stack [$out getNet]
        }
      }
    }
  }
  return $pins
}

# Report the worst slew of each cone
set corner [lindex $::tlc_eco_corners 0]
set groups [dict create]
foreach name $held {
  set group [regsub {\[[0-9]+\]$} $name {}]
  lassign {0.0 0 0} worst over count
  if {[dict exists $groups $group]} {
    lassign [dict get $groups $group] worst over count
  }
  foreach pin_name [tlc_cone_pins $name] {
    set pin [sta::find_pin $pin_name]
    if {$pin eq "NULL"} {
      utl::error FLW 998 "The timer has no pin $pin_name."
    }
    set slew [sta::pin_property $pin slew_max]
    incr count
    set worst [expr {max($worst, $slew)}]
    if {$slew > 250.0} {
      incr over
    }
  }
  dict set groups $group [list $worst $over $count]
}
dict for {group figures} $groups {
  lassign $figures worst over count
  tlc_eco_record [format "case   %-6s %-11s worst slew %6.1f ps on %6d pins, %d over 250 ps" \
    $corner $group $worst $count $over]
}
