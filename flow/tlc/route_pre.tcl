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
# In the run at ec5e1c6, over the 1,231 nets estimated at 150 ps or more
# on the global routes, the worst routed slew of a net at any corner came
# to 0.97 times its worst estimate at the median and 1.19 times at the
# 99th percentile (runs/slew_ec5e1c6.rst). The largest ratios were 1.38,
# on flip-flop outputs with long wires on M4 to M6, and 1.90 on a chained
# net (below). A target of 230 ps, 28% under the 320 ps limit, keeps 1.19
# times it at 274 ps and 1.38 times it under the limit.
set ::env(SLEW_MARGIN) 28
set ::env(CAP_MARGIN) 20

# Fanout ceiling for the repair after global routing
# The detailed router joins the loads of a large net one after another. In
# the run at ec5e1c6, net6898 (a BUFx10 with 58 loads over 15 x 10 um) was
# routed as one chain of 71 um with 207 vias, 2.86 kOhm from its driver to
# its last load, and its slew went from 180 ps at SS on the global routes
# to 341.5 ps at FF routed. A chain's wire slew grows with the square of
# its loads, so nets of more than 32 loads are split by the repair. In that
# run no net of 32 loads or fewer was routed over 241 ps. The ceiling is
# the flow's, for this repair (route_post.tcl lifts it for the next): the
# mode constraints, which the sign-off reads, set no fanout limit.
set_max_fanout 32 [current_design]
