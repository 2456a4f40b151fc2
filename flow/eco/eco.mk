# Canceller ECO stage

# Sessions of the ORFS variant "eco", from which the final stage runs
ECO_RESULTS = $(WORK)/results/asap7/tlc/eco
ECO_OBJECTS = $(WORK)/objects/asap7/tlc/eco
ECO_REPORTS = $(WORK)/reports/asap7/tlc/eco
ECO_ORFS = $(ORFS) FLOW_VARIANT=eco
ECO_RUN = $(ECO_ORFS) RUN_SCRIPT=$(CURDIR)/flow/tlc/eco.tcl
ECO_CHECK = $(ORFS) FLOW_VARIANT=eco_refuses RUN_SCRIPT=$(CURDIR)/flow/tlc/eco.tcl

eco_inputs = $(WORK)/5_route.odb $(RESULTS)/5_route.sdc flow/tlc/config.mk flow/tlc/late.mk \
	constraints/tlc_func.sdc constraints/tlc_shift.sdc \
	flow/tlc/eco.tcl $(sort $(wildcard flow/eco/*.tcl)) flow/eco/eco.mk flow/lib/route_check.tcl \
	flow/report_clock_leaves.tcl flow/report_signal_slews.tcl flow/compare_slews.py

.PHONY: eco eco-refuses
eco: $(WORK)/5_eco.odb

$(WORK)/stamps/eco.hash: $(WORK)/5_route.odb

# Repair the clock slew at TT, then each mode, check the repaired database
# for markers that the detailed router missed, then place, route and time
# the changes and the nets of those markers
# Where the routing session fails its check, the final stage takes the
# routed database without the ECO, and the stage report says so.
# A session cannot drop one mode's constraints for the other's, so each
# mode's repair has a session of its own, and the routing session takes up
# the cells that both tagged. The extraction rewrites the wires of the
# database it reads, so it runs in sessions that save nothing. Timing is
# then checked a mode and a corner at a time, as the sign-off does.
$(WORK)/5_eco.odb: $(WORK)/stamps/eco.hash
	rm -rf $(ECO_RESULTS) $(ECO_OBJECTS) $(ECO_REPORTS)
	mkdir -p $(ECO_REPORTS)
	$(ECO_RUN) RUN_LOG_NAME_STEM=5_4_eco_extract_input run ECO_STEP=extract ECO_CORNERS=slow \
		ECO_ODB=$(WORK)/5_route.odb ECO_SPEF=$(ECO_OBJECTS)/5_4_eco_input.spef
	$(ORFS) RUN_SCRIPT=$(CURDIR)/flow/report_clock_leaves.tcl RUN_LOG_NAME_STEM=5_4_eco_clock_leaves run \
		FLOW_VARIANT=eco TLC_ODB=$(WORK)/5_route.odb TLC_PARASITICS=$(ECO_OBJECTS)/5_4_eco_input.spef \
		TLC_COUNT=10 TLC_OUT=$(ECO_REPORTS)/clock_leaves_routed.txt
	for corner in SS TT FF; do \
	  $(ORFS) RUN_SCRIPT=$(CURDIR)/flow/report_signal_slews.tcl RUN_LOG_NAME_STEM=5_4_eco_signal_slews_$$corner run \
	    FLOW_VARIANT=eco TLC_ODB=$(WORK)/5_route.odb TLC_PARASITICS=$(ECO_OBJECTS)/5_4_eco_input.spef \
	    TLC_CORNER=$$corner TLC_OUT=$(ECO_REPORTS)/routed_$$corner.tsv > /dev/null & \
	done; wait
	for corner in SS TT FF; do grep -q "^Wrote" $(WORK)/logs/asap7/tlc/eco/5_4_eco_signal_slews_$$corner.log || exit 1; done
	cp $(WORK)/reports/asap7/tlc/base/grt_*.tsv $(ECO_REPORTS)/
	python3 flow/compare_slews.py $(ECO_REPORTS) > $(ECO_REPORTS)/signal_slews.txt
	$(ECO_RUN) RUN_LOG_NAME_STEM=5_4_eco_clock run ECO_STEP=repair_clock ECO_CORNERS=typ \
		ECO_ODB=$(WORK)/5_route.odb ECO_SPEF=$(ECO_OBJECTS)/5_4_eco_input.spef ECO_OUT=$(ECO_RESULTS)/5_4_eco_clock.odb
	$(ECO_RUN) RUN_LOG_NAME_STEM=5_4_eco_extract_clock run ECO_STEP=extract ECO_CORNERS=slow \
		ECO_ODB=$(ECO_RESULTS)/5_4_eco_clock.odb ECO_SPEF=$(ECO_OBJECTS)/5_4_eco_clock.spef
	$(ECO_RUN) RUN_LOG_NAME_STEM=5_4_eco_func run ECO_STEP=repair_func ECO_CORNERS='slow fast' \
		ECO_ODB=$(ECO_RESULTS)/5_4_eco_clock.odb ECO_SPEF=$(ECO_OBJECTS)/5_4_eco_clock.spef ECO_OUT=$(ECO_RESULTS)/5_4_eco_func.odb
	$(ECO_RUN) RUN_LOG_NAME_STEM=5_4_eco_extract_func run ECO_STEP=extract ECO_CORNERS=slow \
		ECO_ODB=$(ECO_RESULTS)/5_4_eco_func.odb ECO_SPEF=$(ECO_OBJECTS)/5_4_eco_func.spef
	$(ECO_RUN) RUN_LOG_NAME_STEM=5_4_eco_shift run ECO_STEP=repair_shift ECO_CORNERS='slow fast' \
		ECO_ODB=$(ECO_RESULTS)/5_4_eco_func.odb ECO_SPEF=$(ECO_OBJECTS)/5_4_eco_func.spef ECO_OUT=$(ECO_RESULTS)/5_4_eco_shift.odb
	$(ECO_RUN) RUN_LOG_NAME_STEM=5_4_eco_check run ECO_STEP=check ECO_CORNERS=slow \
		ECO_ODB=$(ECO_RESULTS)/5_4_eco_shift.odb ECO_MISSES=$(ECO_OBJECTS)/5_4_eco_misses.txt
	if $(ECO_RUN) RUN_LOG_NAME_STEM=5_4_eco_route run ECO_STEP=route ECO_CORNERS='slow fast' \
		ECO_ODB=$(ECO_RESULTS)/5_4_eco_shift.odb ECO_OUT=$(ECO_RESULTS)/5_route.odb \
		ECO_SPEF=$(ECO_OBJECTS)/5_route.spef ECO_MISSES=$(ECO_OBJECTS)/5_4_eco_misses.txt; then \
	  spef=$(ECO_OBJECTS)/5_route.spef; \
	else \
	  echo "route  the ECO left its changes unrouted, so the final stage takes the routed database" \
	    | tee -a $(ECO_REPORTS)/eco.rpt; \
	  cp $(WORK)/5_route.odb $(ECO_RESULTS)/5_route.odb; \
	  spef=$(ECO_OBJECTS)/5_4_eco_input.spef; \
	fi; \
	for mode in func shift; do \
	  for corner in slow fast; do \
	    $(ECO_RUN) RUN_LOG_NAME_STEM=5_4_eco_$${mode}_$$corner run ECO_STEP=timing ECO_MODE=$$mode \
	      ECO_CORNERS=$$corner ECO_ODB=$(ECO_RESULTS)/5_route.odb ECO_SPEF=$$spef || exit 1; \
	  done; \
	done; \
	$(ECO_RUN) RUN_LOG_NAME_STEM=5_4_eco_case_nets run ECO_STEP=case_nets ECO_CORNERS=slow \
	  ECO_ODB=$(ECO_RESULTS)/5_route.odb ECO_SPEF=$$spef && \
	$(ECO_RUN) RUN_LOG_NAME_STEM=5_4_eco_clock_slew run ECO_STEP=clock_slew ECO_CORNERS=typ \
	  ECO_ODB=$(ECO_RESULTS)/5_route.odb ECO_SPEF=$$spef
	cp $(RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	cat $(ECO_REPORTS)/eco.rpt $(ECO_REPORTS)/clock_leaves_routed.txt
	head -72 $(ECO_REPORTS)/signal_slews.txt
	cp $(ECO_RESULTS)/5_route.odb $@

# Show that the routing check passes the ECO's database and refuses it
# with a planted fault
ECO_PLANTS = unrouted violation no_report edge_short
eco-refuses: $(WORK)/5_eco.odb
	$(ECO_CHECK) RUN_LOG_NAME_STEM=none run ECO_STEP=refuses ECO_PLANT=none ECO_CORNERS=slow \
		ECO_ODB=$(ECO_RESULTS)/5_route.odb
	for plant in $(ECO_PLANTS); do \
	  echo "== planted fault: $$plant"; \
	  if $(ECO_CHECK) RUN_LOG_NAME_STEM=$$plant run ECO_STEP=refuses ECO_PLANT=$$plant ECO_CORNERS=slow \
	    ECO_ODB=$(ECO_RESULTS)/5_route.odb; then echo "the check passed a planted $$plant"; exit 1; fi; \
	done
	@echo "the routing check refused every planted fault"
