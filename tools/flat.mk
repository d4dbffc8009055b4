# Reset paths in the flat timing

FLAT_RESET_BUILD := $(BUILD_DIR)/flat_reset
FLAT_THREADS ?= 2

# Run the flat timing once: mode, corner, report stem, further variables
# The files and Liberty sets are those of top-flat; the report is STEM.txt and the log STEM.log.
flat_run = FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_SDC=constraints/tf_top.$(1).sdc FLAT_LIBS="$(FLAT_LIBS_$(2))" \
	FLAT_TOP_NETLIST=$(FLAT_TOP)/layout/final.v FLAT_TOP_SPEF=$(FLAT_TOP)/parasitics/$(FLAT_SPEF_$(2)).spef \
	FLAT_ENGINE_NETLIST=$(FLAT_ENGINE)/layout/final.v \
	FLAT_ENGINE_SPEF=$(FLAT_ENGINE)/parasitics/$(FLAT_SPEF_$(2)).spef FLAT_REPORT=$(3).txt $(4) \
	$(LAYPNR) -threads $(FLAT_THREADS) -exit scripts/flat_timing.tcl > $(3).log 2>&1

# Time one mode at each corner; make -j2 runs them side by side
FLAT_RESET_MODE ?= func
FLAT_RESET_CORNERS := slow fast
.PHONY: flat-reset $(addprefix flat-reset-,$(FLAT_RESET_CORNERS)) flat-reset-fault
flat-reset: $(addprefix flat-reset-,$(FLAT_RESET_CORNERS))

$(addprefix flat-reset-,$(FLAT_RESET_CORNERS)): flat-reset-%:
	@mkdir -p $(FLAT_RESET_BUILD)
	@echo "flat-reset: $(FLAT_RESET_MODE), $*, log in $(FLAT_RESET_BUILD)/$(FLAT_RESET_MODE).$*.log"
	@status=0; $(call flat_run,$(FLAT_RESET_MODE),$*,$(FLAT_RESET_BUILD)/$(FLAT_RESET_MODE).$*) || status=1; \
	  grep "^flat_timing:" $(FLAT_RESET_BUILD)/$(FLAT_RESET_MODE).$*.log; \
	  sed -n '/^# Reset pins/,$$p' $(FLAT_RESET_BUILD)/$(FLAT_RESET_MODE).$*.txt; exit $$status

# Show that the reset check fails on a bound that the layout cannot meet
flat-reset-fault:
	@mkdir -p $(FLAT_RESET_BUILD)
	@echo "flat-reset-fault: func, slow, bounds from tests/cases/flat_reset_tight.sdc"
	@if $(call flat_run,func,slow,$(FLAT_RESET_BUILD)/fault,FLAT_RESET_SDC=tests/cases/flat_reset_tight.sdc); then \
	  echo "flat-reset-fault: the check passed the tight bound"; exit 1; fi
	@grep "^flat_timing:" $(FLAT_RESET_BUILD)/fault.log
	@grep -E "^rst_n +hit_ready .* MISS " $(FLAT_RESET_BUILD)/fault.txt || \
	  { echo "flat-reset-fault: no miss reported from rst_n to hit_ready"; exit 1; }
	@echo "flat-reset-fault: the check failed on the tight bound, as it must"

# Show that the flat timing fails where scan_en has no path in shift mode
# tests/cases/flat_scan_en_held.sdc holds scan_en high, as the shift constraints once did.
.PHONY: flat-scan-en-fault
flat-scan-en-fault:
	@mkdir -p $(FLAT_RESET_BUILD)
	@echo "flat-scan-en-fault: shift, fast, constraints from tests/cases/flat_scan_en_held.sdc"
	@if $(call flat_run,shift,fast,$(FLAT_RESET_BUILD)/scan_en_fault,FLAT_SDC=tests/cases/flat_scan_en_held.sdc); then \
	  echo "flat-scan-en-fault: the check passed with scan_en held"; exit 1; fi
	@grep "^flat_timing:" $(FLAT_RESET_BUILD)/scan_en_fault.log
	@grep -E "^from scan_en +setup +none +no path" $(FLAT_RESET_BUILD)/scan_en_fault.txt || \
	  { echo "flat-scan-en-fault: no missing path reported from scan_en"; exit 1; }
	@echo "flat-scan-en-fault: the check failed with scan_en held, as it must"
