# Canceller global routing, before the router

# Signals on M2 to M7, the clock trees on M6 and M7, as the trees were
# estimated (clock_pre.tcl)
set_routing_layers -signal M2-M7 -clock M6-M7

# Leave slew and capacitance margin in the repair after global routing
# Placement buffers that drive 40 to 80 pins came out up to 15 ps over the
# 320 ps slew limit once routed, at the fast corner too.
set ::env(SLEW_MARGIN) 20
set ::env(CAP_MARGIN) 20
