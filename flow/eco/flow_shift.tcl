# Scan shift hold repair ahead of detailed routing

set block [ord::get_db_block]
set stage $::env(ECO_STAGE)
set margin $::env(HOLD_SLACK_MARGIN)
set global_routes [expr {$::env(ECO_SPEF) eq "global_route"}]

# Time the input in shift
tlc_eco_parasitics $::env(ECO_SPEF)
tlc_eco_constraints shift
tlc_eco_figures shift "$stage, input"
# With the global routes open for increments, insert_buffer legalizes each
# new cell at once, and in a session where the detailed placer has not run
# yet that stopped OpenROAD with a floating point exception in
# dpl::Opendp::pointOffMacro, at the first chain-head delay cell after
# global routing (tree of commit ad33529). A detailed placement of the
# legal database first sets the placer up; on that database it moved no
# cell (total displacement 0.0 um).
if {$global_routes} {
  log_cmd global_route -start_incremental
  log_cmd detailed_placement
}

# Worst hold slack at a pin over the loaded corners, in ps
proc tlc_hold_at {pin} {
  set worst 1e30
  foreach path_end [sta::find_timing_paths -path_delay min -to $pin -group_path_count 1 -endpoint_path_count 1] {
    set worst [expr {min($worst, [get_property $path_end slack])}]
  }
  return $worst
}

# Delay each chain's first hop at its head
# scan_in arrives at the mean clock arrival, about one tree ahead of the
# first flip-flop's clock. The delay cells go in front of the first
# flip-flop, so that the hop's delay sits at the chain head and not along
# the chain. The walk to the first flip-flop passes the cells of an earlier
# stage. They stand beside that flip-flop, not beside the port buffer: in
# the one call at 6ee210a chain 3's first flip-flop stood 134 um from its
# port, and the HB1xp67 beside the port drove that wire with 409.3 ps of
# slew at the flip-flop's SI pin at SS (limit 320 ps; 469.0 ps on the
# global routes), which no later repair mended. The port buffer now takes
# the long wire; the repairs with the case analysis lifted buffer the
# scan_in nets (237.2 ps at worst on the global routes at 922c653).
set dbu [$block getDbUnitsPerMicron]
set head_cells 0
for {set index 0} {$index < 8} {incr index} {
  set port_buffer [$block findInst scan_in_${index}_buffer]
  if {$port_buffer eq "NULL"} {
    utl::error FLW 976 "The port buffer of scan_in\[$index\] is missing."
  }
  set driver $port_buffer
  while {1} {
    set loads [lmap iterm [[[$driver findITerm Y] getNet] getITerms] {
      if {[$iterm isOutputSignal]} continue
      set iterm
    }]
    if {[llength $loads] != 1} {
      utl::error FLW 977 "scan_in\[$index\] drives [llength $loads] pins after [$driver getName], not one."
    }
    set driver [[lindex $loads 0] getInst]
    if {![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} break
  }
  set pin [get_pins [$driver getName]/[[[lindex $loads 0] getMTerm] getName]]
  lassign [$driver getLocation] x y
  set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  set before [tlc_hold_at $pin]
  set count 0
  while {[tlc_hold_at $pin] < $margin && $count < 24} {
    incr count
    insert_buffer -buffer_cell HB1xp67_ASAP7_75t_L -load_pins $pin -location $location \
      -buffer_name scan_head_${index}_$count -net_name scan_head_${index}_$count
  }
  incr head_cells $count
  tlc_eco_record [format "shift  %-6s chain %d head: %d delay cells, hold %.1f ps before, %.1f ps after" \
    $stage $index $count $before [tlc_hold_at $pin]]
}

# Repair the rest of the shift hold
# The setup margin guards shift setup alone. Functional setup is timed
# again after this session.
set masters [tlc_eco_masters]
log_cmd repair_timing -hold -hold_margin $margin -setup_margin $::env(SETUP_SLACK_MARGIN) \
  -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -verbose
tlc_eco_mend_hold shift_$stage HB1xp67_ASAP7_75t_L 60

# Legalize and route the new cells
log_cmd detailed_placement
if {$global_routes} {
  log_cmd global_route -end_incremental -verbose
}
set added [expr {[llength [$block getInsts]] - [dict size $masters]}]
tlc_eco_record [format "shift  %-6s cells added: %d at the chain heads, %d by the hold repair" $stage $head_cells $added]

# Time the result and save
tlc_eco_parasitics $::env(ECO_SPEF)
tlc_eco_figures shift "$stage, repaired"
write_db $::env(ECO_OUT)
