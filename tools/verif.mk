# Verification scripts: scan shift through every chain, unknown control outputs after reset

POPPY ?= poppy

# Simulator command for the scripts: {top} is the testbench, {files} its file list
VERIF_SIMULATE = $(POPPY) sim --seed 1 --threads 1 -nospecify $(addprefix -D ,$(BUILD_DEFINES)) --top {top} -f {files}
VERIF_ENV = SIMULATE="$(VERIF_SIMULATE)" CELL_MODELS=$(PLATFORM_DIR)/verilog/stdcell \
	MEMORY_MODELS=$(abspath tb/models/$(SRAM_NAME).v)

# Stage whose stitched netlists are shifted; chains exist from global placement on
SCAN_STAGE ?= 3_place
SCAN_ENGINE_NETLIST := $(VERIF_BUILD)/tf_engine/$(SCAN_STAGE).v
SCAN_TOP_NETLIST := $(VERIF_BUILD)/tf_top/$(SCAN_STAGE).v

# The wide outline's engine is the released ECO engine, whose final layout it shifts
ifeq ($(OUTLINE),wide)
SCAN_ENGINE_NETLIST := $(VERIF_BUILD)/released_engine/6_final.v
endif

# Write a stage's netlist without physical cells
define write_stage_netlist
	@mkdir -p $(@D)
	printf 'read_db %s\nwrite_verilog -remove_cells {TAPCELL* FILLER* DECAP*} %s\n' $< $(abspath $@) > $(@:.v=.tcl)
	$(LAYPNR) -exit $(@:.v=.tcl) > $(@:.v=.log) 2>&1 || { tail -5 $(@:.v=.log); exit 1; }
endef

$(VERIF_BUILD)/tf_engine/%.v: $(ENGINE_RESULTS)/%.odb
	$(write_stage_netlist)

$(VERIF_BUILD)/tf_top/%.v: $(TOP_RESULTS)/%.odb
	$(write_stage_netlist)

$(VERIF_BUILD)/released_engine/%.v: $(ENGINE_VIEWS)/%.odb
	$(write_stage_netlist)

# Shift every chain of the engine, then of the top with the engine's netlist in each placement
.PHONY: engine-scan-flush top-scan-flush scan-flush
engine-scan-flush: $(SCAN_ENGINE_NETLIST)
	$(VERIF_ENV) tclsh scripts/scan_flush $(VERIF_BUILD)/scan/tf_engine $<

top-scan-flush: $(SCAN_TOP_NETLIST) $(SCAN_ENGINE_NETLIST)
	$(VERIF_ENV) tclsh scripts/scan_flush $(VERIF_BUILD)/scan/tf_top $^

scan-flush: engine-scan-flush top-scan-flush

# Look for unknown control outputs after reset in the RTL
.PHONY: top-reset-x
top-reset-x:
	$(VERIF_ENV) tclsh scripts/reset_x $(VERIF_BUILD)/reset_x $(call synth_sources,$(sort $(RTL_tf_top) $(RTL_tf_engine)))

# Show that both scripts fail on faulty inputs
# Each faulty copy must make its script exit non-zero.
SCAN_FAULTS := cut enable gate
.PHONY: verif-faults
verif-faults: $(SCAN_ENGINE_NETLIST)
	@for kind in $(SCAN_FAULTS); do \
	  tclsh tests/cases/scan_flush_fault.tcl $$kind $< $(VERIF_BUILD)/fault/scan_$$kind/tf_engine.v || exit 1; \
	  if $(VERIF_ENV) tclsh scripts/scan_flush $(VERIF_BUILD)/fault/scan_$$kind $(VERIF_BUILD)/fault/scan_$$kind/tf_engine.v; then \
	    echo "verif-faults: scan_flush passed the $$kind fault"; exit 1; fi; \
	done
	tclsh tests/cases/reset_x_fault.tcl $(VERIF_BUILD)/fault/reset_rtl $(sort $(RTL_tf_top) $(RTL_tf_engine))
	@if $(VERIF_ENV) tclsh scripts/reset_x $(VERIF_BUILD)/fault/reset \
	    $(addprefix $(VERIF_BUILD)/fault/reset_rtl/,$(notdir $(sort $(RTL_tf_top) $(RTL_tf_engine)))); then \
	  echo "verif-faults: reset_x passed the RTL without a reset"; exit 1; fi
	@echo "verif-faults: every faulty input failed its check"
