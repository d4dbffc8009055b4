# Fit engine: synthesis, layout and equivalence

ENGINE := tf_engine
ENGINE_MODULES := tf_engine tf_item_queue tf_fit_sequencer tf_constant_store tf_lane \
	tf_accumulator_bank tf_chi2_unit tf_result_queue tf_sram_256x128 tf_clock_gate
RTL_tf_engine = $(foreach module,$(ENGINE_MODULES),$(wildcard rtl/$(module).v rtl/$(module).sv))
SDC_tf_engine := constraints/tf_engine.sdc
MACRO_LIBS_tf_engine := $(SRAM_LIB)
MACRO_LEFS_tf_engine := $(SRAM_LEF)

ENGINE_BUILD := $(BUILD_DIR)/tf_engine
ENGINE_NETLIST := $(ENGINE_BUILD)/synth/netlist.v
ENGINE_WORK := $(abspath $(ENGINE_BUILD)/flow)
ENGINE_RESULTS := $(ENGINE_WORK)/results/asap7/tf_engine/base
ENGINE_REPORTS := $(ENGINE_WORK)/reports/asap7/tf_engine/base
ENGINE_LOGS := $(ENGINE_WORK)/logs/asap7/tf_engine/base

# Run the layout flow to one of its stages
# The netlist and constraints are handed over as the flow's synthesis results, and -o keeps the flow
# from synthesizing again.
ENGINE_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/tf_engine/config.mk) WORK_HOME=$(ENGINE_WORK) \
	OPENROAD_EXE=$(LAYPNR) SYNTH_NETLIST_FILES=$(abspath $(ENGINE_NETLIST)) \
	NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(FLOW_DONT_USE)" SKIP_REPORT_METRICS=1 \
	-o $(ENGINE_RESULTS)/1_2_yosys.v -o $(ENGINE_RESULTS)/1_2_yosys.sdc

# Hand the netlist to the flow
# A new netlist removes the flow's first database, so every later stage is made again.
$(ENGINE_RESULTS)/1_2_yosys.v: $(ENGINE_NETLIST) $(SDC_tf_engine)
	@mkdir -p $(@D) $(ENGINE_LOGS) $(ENGINE_REPORTS)
	cp $(ENGINE_NETLIST) $@
	cp $(SDC_tf_engine) $(ENGINE_RESULTS)/1_2_yosys.sdc
	rm -f $(ENGINE_RESULTS)/1_synth.odb $(ENGINE_RESULTS)/1_synth.sdc

.PHONY: engine-synth engine-floorplan engine-place engine-grt engine-cts engine-route engine-gds
engine-synth: $(ENGINE_NETLIST)
	tclsh scripts/cell_count $(ENGINE_NETLIST) | tee $(ENGINE_BUILD)/synth/count.txt
	tclsh scripts/slvt_share $(ENGINE_NETLIST)

engine-floorplan: $(ENGINE_RESULTS)/1_2_yosys.v
	$(ENGINE_FLOW) floorplan

engine-place: $(ENGINE_RESULTS)/1_2_yosys.v
	$(ENGINE_FLOW) place

engine-grt: engine-place
	$(ENGINE_FLOW) grt

engine-cts: engine-place
	$(ENGINE_FLOW) cts

engine-route: engine-cts
	$(ENGINE_FLOW) route

engine-gds: engine-route
	$(ENGINE_FLOW) finish

# Write a stage's database as DEF
$(ENGINE_RESULTS)/%.def: $(ENGINE_RESULTS)/%.odb
	LAYOUT_DB=$< LAYOUT_DEF=$@ $(LAYPNR) -exit tools/write_def.tcl > $(ENGINE_LOGS)/$*_def.log 2>&1 || \
	  { tail -5 $(ENGINE_LOGS)/$*_def.log; exit 1; }

# Hold the placed engine to the floorplan, scan and SLVT targets
.PHONY: engine-check
engine-check: $(ENGINE_RESULTS)/3_place.def
	scripts/slvt_share $(ENGINE_RESULTS)/3_place.def
	scripts/check_floorplan tf_engine $(ENGINE_RESULTS)/3_place.def $(ENGINE_NETLIST)

# Report a stage's timing in one mode
ENGINE_REPORT_STAGE ?= 3_place
ENGINE_REPORT_MODE ?= func
.PHONY: engine-timing
engine-timing:
	$(ENGINE_FLOW) run RUN_SCRIPT=$(abspath flow/tf_engine/report_timing.tcl) \
	  REPORT_STAGE=$(ENGINE_REPORT_STAGE) REPORT_MODE=$(ENGINE_REPORT_MODE) RUN_LOG_NAME_STEM=timing_$(ENGINE_REPORT_STAGE)_$(ENGINE_REPORT_MODE)
