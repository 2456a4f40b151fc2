# Canceller global routing, before the router

# Signals on M2 to M7, the clock trunks on M6 and M7
# The global router gives the clock layers to trunk nets only. A leaf net,
# one that drives register clock pins, takes the signal layers; its sink
# pins are on M1, and with the leaves kept short (clock_post.tcl) its
# routes stay on M2 to M4. In the run at 922c653 the leaves routed on M2
# to M4 alone came to 41 ohm/um on the platform's layer values, against its
# signal estimate of 32 ohm/um (flow/report_clock_leaves.tcl).
# The leaves get no non-default rule: the kit's technology LEF notes that
# double-width M2 breaks the V1 rules, and wider leaves would take tracks
# where the placement is densest.
set_routing_layers -signal M2-M7 -clock M6-M7

# Leave slew and capacitance margin in the repair after global routing
# Placement buffers that drive 40 to 80 pins came out up to 15 ps over the
# 320 ps slew limit once routed, at the fast corner too.
set ::env(SLEW_MARGIN) 20
set ::env(CAP_MARGIN) 20
