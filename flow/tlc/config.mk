# Canceller flow setup

PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
FLOW_LIBRARY := $(PROJECT)/flow

# Design
export DESIGN_NAME = tlc
export PLATFORM = asap7
DESIGN_JSON ?= $(PROJECT)/design.json
export VERILOG_FILES = $(addprefix $(dir $(DESIGN_JSON)),$(shell jq -r '.files[]' $(DESIGN_JSON)))
export SDC_FILE = $(PROJECT)/constraints/tlc_func.sdc
export SHIFT_SDC_FILE = $(PROJECT)/constraints/tlc_shift.sdc
export SYNTH_HDL_FRONTEND = slang

# Macros
MACROS = fakeram_256x128 fakeregfile_32x46 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export GDS_ALLOW_EMPTY = fake.*

# Clock cells
# The clock tree's cells are swapped to SLVT after the tree is built
# (clock_post.tcl). Every stage reads the SLVT views, and the Makefile bars
# SLVT cells from synthesis and repair.
export ADDITIONAL_LEFS += $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
CLOCK_SLOW_LIBS = $(subst PLACEHOLDER,SL,$(WC_NLDM_LIB_FILES_T))
CLOCK_FAST_LIBS = $(subst PLACEHOLDER,SL,$(BC_NLDM_LIB_FILES_T))

# Corners
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(CLOCK_SLOW_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(CLOCK_FAST_LIBS)

# Synthesis
export ASAP7_USE_VT = LVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 1000

# Floorplan
# A first outline that floorplan.tcl resizes for the scan flip-flops and taps.
export CORE_UTILIZATION = 54
# Core of release 1.2, kept so that the outline and pins stay the same
# (floorplan.tcl)
export TLC_CORE_SIZE = 265.572 133.92
export CORE_ASPECT_RATIO = 0.5
export FLOW_LIBRARY
export POST_FLOORPLAN_TCL = $(FLOW_LIBRARY)/tlc/floorplan.tcl
export PDN_TCL = $(FLOW_LIBRARY)/tlc/pdn.tcl
export POST_PDN_TCL = $(FLOW_LIBRARY)/lib/check_supplies.tcl

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export POST_GLOBAL_PLACE_TCL = $(FLOW_LIBRARY)/tlc/place.tcl
export PRE_RESIZE_TCL = $(FLOW_LIBRARY)/tlc/resize_pre.tcl
export POST_RESIZE_TCL = $(FLOW_LIBRARY)/tlc/resize_post.tcl
export PORT_BUFFER_CELL = BUFx2_ASAP7_75t_$(PRIMARY_VT_TAG)

# Stages from the clock tree on
include $(FLOW_LIBRARY)/tlc/late.mk
