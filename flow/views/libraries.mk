# Liberty files of each corner

# The platform's config.mk picks the cell Liberty by Vt flavour and corner.
# Run it with -f and with PLATFORM_DIR, ASAP7_USE_VT and MACROS set. It
# prints one line for each corner.
include $(PLATFORM_DIR)/config.mk

MACRO_LIBS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

.PHONY: print
print:
	@echo SS $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
	@echo TT $(TC_NLDM_LIB_FILES) $(MACRO_LIBS)
	@echo FF $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)
