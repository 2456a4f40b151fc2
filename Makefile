# Canceller build

NUM_CORES ?= 8
FLOW_HOME ?= /opt/orfs/flow
WORK ?= $(CURDIR)/build/tlc
DESIGN_JSON ?= $(CURDIR)/design.json

# The platform sets its own list of cells to avoid, so the flip-flop without
# a scan twin is barred here, on the command line of ORFS. SLVT cells are
# barred too, because only the clock tree script takes them.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_SL

# The platform lists fillers of its first Vt only, and the SLVT clock cells
# need SLVT fillers beside them.
FILL = $(foreach vt,L SL,$(addsuffix $(vt),FILLERxp5_ASAP7_75t_ FILLER_ASAP7_75t_ DECAPx1_ASAP7_75t_ \
	DECAPx2_ASAP7_75t_ DECAPx4_ASAP7_75t_ DECAPx6_ASAP7_75t_ DECAPx10_ASAP7_75t_))

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/tlc/config.mk \
	WORK_HOME=$(WORK) NUM_CORES=$(NUM_CORES) DESIGN_JSON=$(DESIGN_JSON) DONT_USE_CELLS='$(DONT_USE)' \
	FILL_CELLS='$(FILL)'
RESULTS = $(WORK)/results/asap7/tlc/base
LOGS = $(WORK)/logs/asap7/tlc/base

.PHONY: synth floorplan place cts grt route final early check-floorplan check-floorplan-refuses image FORCE
synth: $(WORK)/1_synth.v
floorplan: $(WORK)/2_floorplan.odb
place: $(WORK)/3_place.odb
cts: $(WORK)/4_cts.odb
grt: $(WORK)/5_1_grt.odb
route: $(WORK)/5_route.odb
final: $(WORK)/6_final.odb

# Stage inputs
# A stage reruns when the content of one of its inputs changes, not its date.
synth_inputs = $(DESIGN_JSON) $(addprefix $(dir $(DESIGN_JSON)),$(shell jq -r '.files[]' $(DESIGN_JSON))) \
	flow/tlc/config.mk
floorplan_inputs = $(WORK)/1_synth.v constraints/tlc_func.sdc flow/tlc/config.mk \
	flow/tlc/floorplan.tcl flow/lib/scan_swap.tcl flow/tlc/pdn.tcl flow/lib/check_supplies.tcl
place_inputs = $(WORK)/2_floorplan.odb flow/tlc/config.mk flow/tlc/place.tcl flow/lib/scan_stitch.tcl \
	flow/tlc/resize_pre.tcl flow/tlc/resize_post.tcl
shift_inputs = constraints/tlc_shift.sdc flow/tlc/eco.tcl flow/eco/session.tcl flow/eco/flow_shift.tcl \
	flow/eco/timing.tcl
cts_inputs = $(WORK)/3_place.odb flow/tlc/config.mk flow/tlc/late.mk constraints/tlc_func.sdc \
	flow/tlc/clock_pre.tcl flow/tlc/clock_post.tcl flow/lib/balance_trees.tcl flow/lib/measure_trees.tcl \
	flow/lib/scan_restitch.tcl $(shift_inputs)
grt_inputs = $(WORK)/4_cts.odb flow/tlc/config.mk flow/tlc/late.mk flow/tlc/route_pre.tcl \
	flow/tlc/route_post.tcl constraints/tlc_func.sdc flow/report_clock_leaves.tcl flow/report_signal_slews.tcl \
	$(shift_inputs)
route_inputs = $(WORK)/5_1_grt.odb flow/tlc/config.mk flow/tlc/late.mk
final_inputs = $(WORK)/5_eco.odb flow/tlc/config.mk flow/tlc/late.mk

# Bring each stage's database up to date before hashing it for the next
$(WORK)/stamps/floorplan.hash: $(WORK)/1_synth.v
$(WORK)/stamps/place.hash: $(WORK)/2_floorplan.odb
$(WORK)/stamps/cts.hash: $(WORK)/3_place.odb
$(WORK)/stamps/grt.hash: $(WORK)/4_cts.odb
$(WORK)/stamps/route.hash: $(WORK)/5_1_grt.odb
$(WORK)/stamps/final.hash: $(WORK)/5_eco.odb

# Record the hash of a stage's inputs, touching the stamp only when it changes
$(WORK)/stamps/%.hash: FORCE
	@mkdir -p $(@D)
	@(echo '$(DONT_USE)'; sha256sum $($*_inputs) | cut -c1-64) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$* inputs changed"; fi

# Synthesis
$(WORK)/1_synth.v: $(WORK)/stamps/synth.hash
	$(ORFS) do-yosys-canonicalize do-yosys
	cp $(RESULTS)/1_2_yosys.v $@

# Floorplan, macros, taps and power grid
# The constraints are read afresh here, so a change to them needs no new synthesis.
$(WORK)/2_floorplan.odb: $(WORK)/stamps/floorplan.hash
	$(ORFS) do-1_synth
	! grep -H "STA-[0-9]*\] .* not found" $(LOGS)/1_synth.log
	$(ORFS) do-floorplan
	cp $(RESULTS)/2_floorplan.odb $@

# Global placement, scan stitching, repair and detailed placement
$(WORK)/3_place.odb: $(WORK)/stamps/place.hash
	$(ORFS) do-place
	cp $(RESULTS)/3_place.odb $@

# Sessions of one mode on the flow's databases
# A session cannot drop one mode's constraints for the other's, so the
# shift repair after each stage, and the functional timing after it, run
# in sessions of their own (flow/tlc/eco.tcl).
SESSION = $(ORFS) RUN_SCRIPT=$(CURDIR)/flow/tlc/eco.tcl ECO_REPORT=shift_repair.rpt

# Clock trees, balance and repair with the tree built, then shift hold
$(WORK)/4_cts.odb: $(WORK)/stamps/cts.hash
	$(ORFS) do-cts
	rm -f $(WORK)/reports/asap7/tlc/base/shift_repair.rpt
	$(SESSION) RUN_LOG_NAME_STEM=4_2_shift run ECO_STEP=flow_shift ECO_STAGE=cts ECO_CORNERS='slow fast' \
		ECO_ODB=$(RESULTS)/4_cts.odb ECO_SPEF=placement ECO_OUT=$(RESULTS)/4_2_shift.odb
	cp $(RESULTS)/4_2_shift.odb $(RESULTS)/4_cts.odb
	cp $(RESULTS)/4_cts.odb $@

# Global routing with repair, then shift hold, then functional timing
# alone at each corner
$(WORK)/5_1_grt.odb: $(WORK)/stamps/grt.hash
	$(ORFS) do-5_1_grt
	$(SESSION) RUN_LOG_NAME_STEM=5_1_shift run ECO_STEP=flow_shift ECO_STAGE=grt ECO_CORNERS='slow fast' \
		ECO_ODB=$(RESULTS)/5_1_grt.odb ECO_SPEF=global_route ECO_OUT=$(RESULTS)/5_1_shift.odb
	cp $(RESULTS)/5_1_shift.odb $(RESULTS)/5_1_grt.odb
	for corner in slow fast; do \
	  $(SESSION) RUN_LOG_NAME_STEM=5_1_func_$$corner run ECO_STEP=timing ECO_STAGE=grt ECO_MODE=func ECO_CORNERS=$$corner \
	    ECO_ODB=$(RESULTS)/5_1_grt.odb ECO_SPEF=global_route || exit 1; \
	done
	$(SESSION) RUN_LOG_NAME_STEM=5_1_case_nets run ECO_STEP=case_nets ECO_CORNERS=slow \
		ECO_ODB=$(RESULTS)/5_1_grt.odb ECO_SPEF=global_route
	$(ORFS) RUN_SCRIPT=$(CURDIR)/flow/report_clock_leaves.tcl RUN_LOG_NAME_STEM=5_1_clock_leaves run \
		TLC_ODB=$(RESULTS)/5_1_grt.odb TLC_PARASITICS=global_route TLC_COUNT=10 \
		TLC_OUT=$(WORK)/reports/asap7/tlc/base/5_1_clock_leaves.txt
	for corner in SS TT FF; do \
	  $(ORFS) RUN_SCRIPT=$(CURDIR)/flow/report_signal_slews.tcl RUN_LOG_NAME_STEM=5_1_signal_slews_$$corner run \
	    TLC_ODB=$(RESULTS)/5_1_grt.odb TLC_PARASITICS=global_route TLC_CORNER=$$corner \
	    TLC_OUT=$(WORK)/reports/asap7/tlc/base/grt_$$corner.tsv > /dev/null & \
	done; wait
	for corner in SS TT FF; do grep -q "^Wrote" $(LOGS)/5_1_signal_slews_$$corner.log || exit 1; done
	cat $(WORK)/reports/asap7/tlc/base/shift_repair.rpt $(WORK)/reports/asap7/tlc/base/5_1_clock_leaves.txt
	cp $(RESULTS)/5_1_grt.odb $@

# Detailed routing and filler cells
$(WORK)/5_route.odb: $(WORK)/stamps/route.hash
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(RESULTS)/5_route.odb $@

# ECO on the routed database
include flow/eco/eco.mk

# Final database, netlist and GDS
# The final stage runs in the ECO's folder, from its database.
$(WORK)/6_final.odb: $(WORK)/stamps/final.hash
	$(ECO_ORFS) do-finish do-gds
	cp $(ECO_RESULTS)/6_final.gds $(WORK)/6_final.gds
	cp $(ECO_RESULTS)/6_final.v $(WORK)/6_final.v
	cp $(ECO_RESULTS)/6_final.odb $@

# Hand-off views of the final database
include flow/views/views.mk

# Constraints and taps of the placed design
early: $(WORK)/3_place.odb
	signoff run signoff/tlc.toml --early $(WORK)/3_place.odb

# Floorplan and scan check
FLOW_SETTINGS ?= $(WORK)/flow_settings.txt

$(WORK)/flow_settings.txt: flow/tlc/config.mk
	$(ORFS) -s print-MIN_ROUTING_LAYER print-MAX_ROUTING_LAYER print-MACRO_ROWS_HALO_X print-MACRO_ROWS_HALO_Y > $@

check-floorplan: $(WORK)/3_place.odb $(FLOW_SETTINGS)
	PLACED_ODB=$(WORK)/3_place.odb FLOW_SETTINGS=$(FLOW_SETTINGS) \
		openroad -no_init -threads $(NUM_CORES) -exit flow/check_floorplan.tcl

# Show that the check refuses flow settings that route above M7
check-floorplan-refuses: $(WORK)/3_place.odb
	! $(MAKE) --no-print-directory check-floorplan FLOW_SETTINGS=tests/cases/floorplan_settings_top_m9.txt

# Layout picture of the placed design
image: $(WORK)/3_place.odb
	mkdir -p runs
	LAYOUT_ODB=$(WORK)/3_place.odb LAYOUT_IMAGE=runs/placed.png QT_QPA_PLATFORM=offscreen \
		openroad -no_init -no_settings -gui flow/layout_image.tcl

# Model and case files
.PHONY: model-check function restarts reset20 fourstate sram-gates ci signoff own-checks check-final
model-check:
	python3 model/test_model.py
	python3 model/generate.py --check

# Testbench, coverage and mutants on the RTL
function:
	signoff run signoff/tlc.toml --only lock,design,bench,coverage,mutants --out build/signoff/function -j 4

# The restart case as a bench run of its own, and its self-test
restarts:
	tests/restarts/run.sh
	tests/restarts/run.sh --self-test

# Project simulations of the reset and divider behaviour
reset20:
	tests/reset20/run.sh

fourstate:
	tests/fourstate/run.sh

# SRAM clock gates on the workload and hop runs
sram-gates:
	tests/sram_gates/run.sh
	tests/sram_gates/run.sh --self-test

# Floorplan check on the routed design
check-final: $(WORK)/6_final.odb $(FLOW_SETTINGS)
	PLACED_ODB=$(WORK)/6_final.odb FLOW_SETTINGS=$(FLOW_SETTINGS) \
		openroad -no_init -threads $(NUM_CORES) -exit flow/check_floorplan.tcl

# Full sign-off from a clean checkout
# The command's own run comes first. The hand-off views are then written and
# each project script runs, and the target fails at the end if any of them
# failed.
OWN_CHECKS = "tests/scan_shift/run.sh --full" tests/scan_capture/run.sh tests/clock_report/run.sh tests/slvt_share/run.sh \
	tests/views/run.sh tests/fourstate/run.sh tests/reset20/run.sh tests/sram_gates/run.sh tests/restarts/run.sh
# SIGNOFF_ARGS=--record renews runs/signoff.csv from this run.
SIGNOFF_ARGS ?=
signoff: $(WORK)/6_final.odb
	signoff run signoff/tlc.toml --out build/signoff/tlc -j 4 $(SIGNOFF_ARGS); \
	status=$$?; \
	$(MAKE) --no-print-directory views || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

own-checks: $(WORK)/6_final.odb
	@failed=""; \
	for check in $(OWN_CHECKS) "$(MAKE) --no-print-directory check-final" "$(MAKE) --no-print-directory compare-abstract"; do \
	  echo "== $$check"; \
	  $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks passed"

# Continuous integration
ci: model-check function restarts reset20 fourstate sram-gates place early check-floorplan check-floorplan-refuses

# Pins, pin order and outline of the views against release 1.2's abstract
.PHONY: compare-abstract
compare-abstract: views
	python3 tests/views/compare_abstract.py tests/views/release_1_2 $(WORK)/views
