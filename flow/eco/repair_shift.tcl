# Scan shift repair of the routed database

# Time the functional repair in shift
tlc_eco_parasitics $::env(ECO_SPEF)
tlc_eco_constraints shift
tlc_eco_figures shift "before shift repair, both corners"
set masters [tlc_eco_masters]

# Watch the changes with the global router, as in the functional repair
log_cmd global_route -start_incremental

# Repair hold
# The setup margin guards shift setup alone. Functional setup is timed
# again once the changes are routed.
log_cmd repair_timing -hold -hold_margin 5 -setup_margin $::env(SETUP_SLACK_MARGIN) \
  -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -verbose
tlc_eco_mend_hold shift HB1xp67_ASAP7_75t_L 60
tlc_eco_figures shift "repaired, unrouted, both corners"

# Tag the changes and save
log_cmd global_route -end_incremental
tlc_eco_tag shift $masters
write_db $::env(ECO_OUT)
