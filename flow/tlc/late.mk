# Canceller flow setup from the clock tree on
# Kept apart from config.mk, so that a change here reruns only the stages
# from the clock tree on. Nothing here is read before the clock tree.

# Clock trees
# The builder takes BUFx12 only, which keeps the levels alike across the
# three trees. Leaves of 20 flip-flops within 45 um keep the clock slew
# under 60 ps at TT once routed. The hooks place the divider, take the SRAM
# clock gates off the macro tree, swap the clock cells to SLVT, delay the
# crossing registers and repair timing with the tree built.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export CTS_CLUSTER_SIZE = 20
export CTS_CLUSTER_DIAMETER = 45
export PRE_CTS_TCL = $(FLOW_LIBRARY)/tlc/clock_pre.tcl
export POST_CTS_TCL = $(FLOW_LIBRARY)/tlc/clock_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# SRAM clock gates
# Each SRAM pin's gate stands at the macro edge and is fed from this many
# tree levels above the nearest register leaf (clock_post.tcl).
export SRAM_GATE_MASTER ?= ICGx4_ASAP7_75t_L
export SRAM_GATE_LEVELS ?= 2
# The feed from beside the tree to the gates is cut into pieces of at most
# this many um, each driven by a repeater (clock_post.tcl).
export SRAM_FEED_SPAN ?= 60

# Delay cells in front of the divided multiplexers' test inputs, which
# stand in for the divider's flip-flop under scan_clk (clock_post.tcl)
export TEST_CLOCK_DELAY ?= HB3xp67_ASAP7_75t_SL
export TLC_SDC_FILE = $(SDC_FILE)

# Repair margins, in ps
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 10

# The metrics reports time paths from test_mode, which selects the clocks
# ahead of the port budgets' reference pins, and those reports do not end.
export SKIP_REPORT_METRICS = 1

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_LIBRARY)/tlc/route_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_LIBRARY)/tlc/route_post.tcl

# Antennas
# The kit's LEFs carry no antenna rules and no diode cell, so the repair
# loops have nothing to fix. The router's final check_antennas still runs.
export SKIP_ANTENNA_REPAIR = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
