# Hand-off views

VIEWS_ODB ?= $(WORK)/6_final.odb
VIEWS_GDS ?= $(WORK)/6_final.gds
VIEWS_NETLIST ?= $(WORK)/6_final.v
VIEWS_DIR ?= $(WORK)/views
VIEWS_STAMP ?= $(WORK)/stamps/views.hash
VIEWS_THREADS ?= $(or $(NUM_CORES),4)
VIEWS_PYTHON ?= $(or $(PYTHON_EXE),python3)

VIEWS_WORK = $(VIEWS_DIR)/work
VIEWS_PLATFORM = $(FLOW_HOME)/platforms/asap7
VIEWS_OPENROAD = timeout 1800 openroad -no_init -no_splash -exit -threads $(VIEWS_THREADS)
VIEWS_MODELS = $(foreach mode,func shift,$(foreach corner,ss tt ff,$(VIEWS_DIR)/tlc_$(mode)_$(corner).lib))
VIEWS_ABSTRACT = $(addprefix $(VIEWS_DIR)/,tlc.lef tlc_pin_order.txt tlc_all_corners.spef) \
	$(VIEWS_WORK)/survey.txt $(VIEWS_WORK)/outputs.spef
VIEWS_FILES = $(addprefix $(VIEWS_DIR)/,tlc.gds tlc.lef tlc.v tlc_all_corners.spef tlc_func.sdc tlc_shift.sdc \
	tlc_pin_order.txt) $(VIEWS_MODELS)

.PHONY: views pin-order FORCE
views: $(VIEWS_DIR)/SHA256SUMS

# Inputs of the views
views_inputs = $(VIEWS_ODB) $(VIEWS_GDS) $(VIEWS_NETLIST) constraints/tlc_func.sdc constraints/tlc_shift.sdc \
	$(sort $(wildcard flow/views/*.mk flow/views/*.tcl flow/views/*.py))

# Bring the final netlist and GDS with the final database
$(VIEWS_GDS) $(VIEWS_NETLIST): $(VIEWS_ODB)

# Record the hash of the inputs, touching the stamp only when it changes
$(VIEWS_STAMP): $(VIEWS_ODB) $(VIEWS_GDS) $(VIEWS_NETLIST) FORCE
	@mkdir -p $(@D)
	@sha256sum $(views_inputs) | cut -c1-64 | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "views inputs changed"; fi

# Abstract, pin order and parasitics
$(VIEWS_ABSTRACT) &: $(VIEWS_STAMP)
	@mkdir -p $(VIEWS_WORK)
	VIEWS_ODB=$(VIEWS_ODB) VIEWS_DIR=$(VIEWS_DIR) VIEWS_WORK=$(VIEWS_WORK) \
		VIEWS_RULES=$(VIEWS_PLATFORM)/rcx_patterns.rules \
		$(VIEWS_OPENROAD) -log $(VIEWS_WORK)/abstract.log flow/views/abstract.tcl || \
		{ rm -f $(VIEWS_ABSTRACT); exit 1; }

# Liberty files of each corner for the flavours and macros found
$(VIEWS_WORK)/libraries.txt: $(VIEWS_WORK)/survey.txt
	$(MAKE) -s --no-print-directory -f flow/views/libraries.mk PLATFORM_DIR=$(VIEWS_PLATFORM) \
		ASAP7_USE_VT="$$(awk '$$1 == "flavour" { printf "%sVT ", $$2 }' $<)" \
		MACROS="$$(awk '$$1 == "macro" { print $$3 }' $< | sort -u | tr '\n' ' ')" print > $@.new
	mv $@.new $@

# Constraints of the models
# write_timing_model counts the driving cell of the clock port into every
# arc. It also drops the port loads, but a load that was timed before it
# stays in the reduced parasitics of the output nets. Both are left out.
$(VIEWS_WORK)/tlc_%_model.sdc: $(VIEWS_STAMP)
	@mkdir -p $(@D)
	grep -v -E '^\s*set_(driving_cell|load)\b' constraints/tlc_$*.sdc > $@.new
	! grep -n -E 'set_(driving_cell|load)\b' $@.new
	mv $@.new $@

# Timing models, each mode and corner in an OpenROAD session of its own
$(VIEWS_DIR)/tlc_%.lib: $(VIEWS_STAMP) $(VIEWS_WORK)/libraries.txt $(VIEWS_DIR)/tlc_all_corners.spef \
		$(VIEWS_WORK)/outputs.spef $(VIEWS_WORK)/tlc_func_model.sdc $(VIEWS_WORK)/tlc_shift_model.sdc
	@mode=$(word 1,$(subst _, ,$*)); \
	corner=$$(echo $(word 2,$(subst _, ,$*)) | tr a-z A-Z); \
	libraries=$$(awk -v corner=$$corner '$$1 == corner { $$1 = ""; print }' $(VIEWS_WORK)/libraries.txt); \
	[ -n "$$libraries" ] || { echo "views FAIL: no Liberty files for $$corner"; exit 1; }; \
	VIEWS_MODE=$$mode VIEWS_CORNER=$$corner VIEWS_LIBRARIES="$$libraries" VIEWS_PLATFORM=$(VIEWS_PLATFORM) \
		VIEWS_ODB=$(VIEWS_ODB) VIEWS_SPEF=$(VIEWS_DIR)/tlc_all_corners.spef \
		VIEWS_OUTPUT_SPEF=$(VIEWS_WORK)/outputs.spef VIEWS_SDC=$(VIEWS_WORK)/tlc_$${mode}_model.sdc \
		VIEWS_WORK=$(VIEWS_WORK) VIEWS_LIB=$@.new \
		$(VIEWS_OPENROAD) -log $(VIEWS_WORK)/tlc_$*.log flow/views/timing_model.tcl
	@mv $@.new $@

# GDS with the macros referenced by name
$(VIEWS_DIR)/tlc.gds: $(VIEWS_STAMP) $(VIEWS_WORK)/survey.txt
	$(VIEWS_PYTHON) flow/views/gds_check.py $(VIEWS_GDS) $(VIEWS_WORK)/survey.txt
	cp $(VIEWS_GDS) $@

# Scan-inserted routed netlist
$(VIEWS_DIR)/tlc.v: $(VIEWS_STAMP)
	grep -q '^module tlc ' $(VIEWS_NETLIST) || { echo "views FAIL: $(VIEWS_NETLIST) has no module tlc"; exit 1; }
	cp $(VIEWS_NETLIST) $@

# Constraints of both modes as the top reads them
$(VIEWS_DIR)/tlc_%.sdc: $(VIEWS_STAMP)
	(echo "# Copied from constraints/tlc_$*.sdc by flow/views/views.mk"; cat constraints/tlc_$*.sdc) > $@

# Checksums of the views
$(VIEWS_DIR)/SHA256SUMS: $(VIEWS_FILES)
	cd $(VIEWS_DIR) && sha256sum $(notdir $(VIEWS_FILES)) > SHA256SUMS
	@echo "views: $(words $(VIEWS_FILES)) views in $(VIEWS_DIR)"

# Pin order table of the documents
pin-order: $(VIEWS_DIR)/tlc_pin_order.txt
	tclsh flow/views/pin_order_rst.tcl $< doc/pin_order.rst
