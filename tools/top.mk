# Track-fit top: synthesis and layout

TOP := tf_top
TOP_MODULES := tf_top tf_hit_input tf_dispatcher tf_spine_merge tf_duplicate_filter tf_track_output \
	tf_register_port tf_control_registers tf_reset_sync tf_test_mux tf_sync tf_clock_gate tf_engine
RTL_tf_top = $(foreach module,$(TOP_MODULES),$(wildcard rtl/$(module).v rtl/$(module).sv))
SDC_tf_top := constraints/tf_top.func.sdc
BLACKBOXES_tf_top := tf_engine

# Engine views: the engine flow's results, or another folder with the same files
ifeq ($(OUTLINE),wide)
ENGINE_VIEWS := $(RELEASE_BUILD)/eco_flow/results/asap7/tf_engine/eco
TOP_ENGINE_SIGNOFF := $(SIGNOFF_RUNS)/tf_engine_eco
endif
ENGINE_VIEWS ?= $(ENGINE_RESULTS)
TOP_ENGINE_SIGNOFF ?= $(ENGINE_SIGNOFF)
ENGINE_LEF := $(abspath $(ENGINE_VIEWS)/tf_engine.lef)
ENGINE_GDS := $(abspath $(ENGINE_VIEWS)/6_final.gds)
ENGINE_LIB_SLOW := $(abspath $(ENGINE_VIEWS)/tf_engine_slow.lib)
ENGINE_LIB_FAST := $(abspath $(ENGINE_VIEWS)/tf_engine_fast.lib)
MACRO_LIBS_tf_top = $(ENGINE_LIB_SLOW)
MACRO_LEFS_tf_top = $(ENGINE_LEF)

TOP_BUILD := $(BUILD_DIR)/tf_top
TOP_NETLIST := $(TOP_BUILD)/synth/netlist.v

# The wide outline lays out release 1.1's synthesized top with the released ECO engine's views, both
# from the 1.125 GHz build folder, which builds them (make synth-top eco-engine-views)
ifeq ($(OUTLINE),wide)
TOP_NETLIST := $(RELEASE_BUILD)/tf_top/synth/netlist.v
endif
# The memory derivative keeps release 1.1's frozen top, its netlist and its routed database
ifneq ($(MEMORY),)
TOP_NETLIST := $(RELEASE_BUILD)/tf_top/synth/netlist.v
endif
TOP_WORK := $(abspath $(BUILD_DIR)/top_flow)
TOP_RESULTS := $(TOP_WORK)/results/asap7/tf_top/base
TOP_REPORTS := $(TOP_WORK)/reports/asap7/tf_top/base
TOP_LOGS := $(TOP_WORK)/logs/asap7/tf_top/base

# Engine clock figures for the grade's link-port offset
# The grade's top flow derives the offset from the engine's sign-off run: the mean clock arrival of the
# engine's registers behind its clock pin at the slow corner, and their number. A missing figure stops
# the flow at the clock tree.
engine_figure = $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["figures"][sys.argv[2]])' \
	$(TOP_ENGINE_SIGNOFF)/report.json $(1) 2> /dev/null)
TOP_ENGINE_CLOCK = $(if $(GRADE)$(OUTLINE),ENGINE_CLOCK_ARRIVAL="$(call engine_figure,clock_arrival_clk_func_SS_ns)" \
	ENGINE_REGISTERS="$(call engine_figure,registers)")

# Run the layout flow to one of its stages
# The netlist and constraints are handed over as the flow's synthesis results, and -o keeps the flow
# from synthesizing again.
TOP_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(SRC_COPY)/flow/tf_top/config.mk) WORK_HOME=$(TOP_WORK) \
	OPENROAD_EXE=$(LAYPNR) SYNTH_NETLIST_FILES=$(abspath $(TOP_NETLIST)) \
	NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE)" SKIP_REPORT_METRICS=1 \
	ENGINE_LEF=$(ENGINE_LEF) ENGINE_LIB_SLOW=$(ENGINE_LIB_SLOW) ENGINE_LIB_FAST=$(ENGINE_LIB_FAST) \
	ENGINE_GDS=$(ENGINE_GDS) $(TOP_ENGINE_CLOCK) GRT_HOLD_REPAIR_TCL=$(abspath $(SRC_COPY)/tools/grt_hold_repair.tcl) \
	-o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc

# Synthesize with the engine as a macro; without a sign-off mode the test pins stay free
ifeq ($(OUTLINE)$(MEMORY),)
$(TOP_NETLIST): $(ENGINE_LIB_SLOW) $(ENGINE_LEF)
endif

# Hand the netlist to the flow
$(TOP_RESULTS)/1_2_yosys.v: $(TOP_NETLIST) $(call src_copy,$(SDC_tf_top))
	@mkdir -p $(@D) $(TOP_LOGS) $(TOP_REPORTS)
	cp $(TOP_NETLIST) $@
	cp $(SDC_tf_top) $(TOP_RESULTS)/1_2_yosys.sdc
	rm -f $(TOP_RESULTS)/1_synth.odb $(TOP_RESULTS)/1_synth.sdc

# Restart the flow from the first stage whose settings or hooks changed
# Removing that stage's database makes the flow build it and every later stage again. The hooks are
# the content copies, so only a change of content counts.
$(call write_setting,top_flow,$(DONT_USE) $(NUM_CORES))
TOP_STAGES := 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn 3_3_place_gp \
	3_5_place_dp 4_1_cts 5_1_grt 5_2_route 5_3_fillcell
TOP_HOOKS_2_1_floorplan := flow/tf_top/config.mk flow/tf_top/outline.tcl flow/tf_top/floorplan.tcl \
	flow/common/scan_swap.tcl constraints/tf_top.func.sdc
TOP_HOOKS_2_2_floorplan_macro := flow/tf_top/macro_place.tcl
TOP_HOOKS_2_3_floorplan_tapcell := flow/tf_top/tapcell.tcl
TOP_HOOKS_2_4_floorplan_pdn := flow/tf_top/pdn.tcl flow/tf_top/bumps.tcl
TOP_HOOKS_3_3_place_gp := flow/tf_top/repeaters.tcl flow/tf_top/post_global_place.tcl flow/tf_top/band_fence.tcl \
	flow/tf_top/scan_stitch.tcl
TOP_HOOKS_3_5_place_dp := flow/tf_top/post_detail_place.tcl
TOP_HOOKS_4_1_cts := flow/tf_top/pre_cts.tcl flow/tf_top/post_cts.tcl flow/common/scan_order.tcl \
	flow/common/port_delay.tcl
TOP_HOOKS_5_1_grt := flow/tf_top/pre_global_route.tcl flow/tf_top/spine_report.tcl tools/grt_hold_repair.tcl
TOP_HOOKS_5_2_route := $(wildcard flow/tf_top/pre_detail_route.tcl flow/tf_top/post_detail_route.tcl)
TOP_HOOKS_5_3_fillcell := $(wildcard flow/tf_top/pre_fill.tcl flow/tf_top/post_fill.tcl)
top_restart = if [ -f $(TOP_RESULTS)/$(1).odb ] && [ -n "$(strip $(TOP_HOOKS_$(1)))" ] && \
	[ -n "$$(find $(call src_copy,$(TOP_HOOKS_$(1))) $(if $(filter 2_1_floorplan,$(1)),$(SRC_COPY)/settings/top_flow) \
	  -newer $(TOP_RESULTS)/$(1).odb)" ]; then \
	echo "flow: restart from $(1)"; rm -f $(TOP_RESULTS)/$(1).odb; fi

.PHONY: top-restart top-synth top-floorplan top-place top-cts top-grt top-route top-gds top-check top-flat top-bumps
top-restart:
	@$(foreach stage,$(TOP_STAGES),$(call top_restart,$(stage));)

top-synth: $(TOP_NETLIST)
	tclsh scripts/cell_count $(TOP_NETLIST) | tee $(TOP_BUILD)/synth/count.txt

top-floorplan: $(TOP_RESULTS)/1_2_yosys.v top-restart
	$(TOP_FLOW) floorplan

top-place: $(TOP_RESULTS)/1_2_yosys.v top-restart
	$(TOP_FLOW) place

top-cts: top-place
	$(TOP_FLOW) cts

top-grt: top-cts
	$(TOP_FLOW) grt

top-route: top-cts
	$(TOP_FLOW) route

# Stream the GDS only when the routed database or the engine's GDS is newer
# The flow's finish target streams it again on every call, and a GDS carries the time it was written.
# The memory derivative's top-gds is in tools/top_memory.mk.
ifeq ($(MEMORY),)
top-gds: top-route
	@if [ -f $(TOP_RESULTS)/6_final.gds ] && [ $(TOP_RESULTS)/6_final.gds -nt $(TOP_RESULTS)/5_route.odb ] && \
	  [ $(TOP_RESULTS)/6_final.gds -nt $(ENGINE_GDS) ]; then \
	  echo "flow: tf_top final database and GDS are up to date"; else $(TOP_FLOW) finish; fi
endif

# Report a stage's timing in one mode, at the slow and the fast corner, with each engine's clock pin
# against the top's registers
TOP_REPORT_STAGE ?= 5_1_grt
TOP_REPORT_MODE ?= func
.PHONY: top-timing
top-timing:
	@for mode in $(TOP_REPORT_MODE); do \
	  $(TOP_FLOW) run RUN_SCRIPT=$(abspath flow/tf_top/report_timing.tcl) REPORT_STAGE=$(TOP_REPORT_STAGE) \
	    REPORT_MODE=$$mode RUN_LOG_NAME_STEM=timing_$(TOP_REPORT_STAGE)_$$mode > /dev/null 2>&1 || \
	    { tail -5 $(TOP_LOGS)/timing_$(TOP_REPORT_STAGE)_$$mode.log; exit 1; }; \
	  grep "^report_timing:" $(TOP_LOGS)/timing_$(TOP_REPORT_STAGE)_$$mode.log; \
	done

# Write a stage's database as DEF
$(TOP_RESULTS)/%.def: $(TOP_RESULTS)/%.odb
	LAYOUT_DB=$< LAYOUT_DEF=$@ $(LAYPNR) -exit tools/write_def.tcl > $(TOP_LOGS)/$*_def.log 2>&1 || \
	  { tail -5 $(TOP_LOGS)/$*_def.log; exit 1; }

# Floorplan check on the placed database
top-check:
	TOP_DB=$(TOP_RESULTS)/3_place.odb $(LAYPNR) -exit scripts/check_top_floorplan.tcl

# Show that the floorplan check fails on faulty copies of the wide placed top
# Each copy must make the check exit 1 with its own FAIL line: a die outside the slot, a register in
# spine W.
TOP_CHECK_FAULT_DIR ?= $(BUILD_DIR)/top_check_fault
.PHONY: top-check-fault
top-check-fault:
	$(if $(filter wide,$(OUTLINE)),,$(error top-check-fault: the faults are made on the wide outline's placed top: run it with OUTLINE=wide))
	@mkdir -p $(TOP_CHECK_FAULT_DIR)
	@for kind in die channel; do \
	  case $$kind in die) expected="die .* outside the slot";; channel) expected=".* stands in the spine W";; esac; \
	  rm -f $(TOP_CHECK_FAULT_DIR)/$$kind.*; \
	  FAULT_KIND=$$kind FAULT_IN=$(TOP_RESULTS)/3_place.odb FAULT_OUT=$(TOP_CHECK_FAULT_DIR)/$$kind.odb \
	    $(LAYPNR) -exit tests/cases/top_floorplan_fault.tcl > $(TOP_CHECK_FAULT_DIR)/$$kind.fault.log 2>&1 && \
	    [ -f $(TOP_CHECK_FAULT_DIR)/$$kind.odb ] || \
	    { tail -5 $(TOP_CHECK_FAULT_DIR)/$$kind.fault.log; echo "top-check-fault: FAIL, no $$kind fault made"; exit 1; }; \
	  grep "^top_floorplan_fault:" $(TOP_CHECK_FAULT_DIR)/$$kind.fault.log; \
	  TOP_DB=$(TOP_CHECK_FAULT_DIR)/$$kind.odb TF_OUTLINE=wide $(LAYPNR) -exit scripts/check_top_floorplan.tcl \
	    > $(TOP_CHECK_FAULT_DIR)/$$kind.check.log 2>&1; status=$$?; \
	  grep -E "^check_floorplan: top +FAIL  $$expected|^check_floorplan: FAIL," $(TOP_CHECK_FAULT_DIR)/$$kind.check.log; \
	  if [ $$status -ne 1 ]; then echo "top-check-fault: FAIL, the check ended $$status on the $$kind fault, not 1"; exit 1; fi; \
	  grep -qE "^check_floorplan: top +FAIL  $$expected" $(TOP_CHECK_FAULT_DIR)/$$kind.check.log || \
	    { echo "top-check-fault: FAIL, no FAIL line '$$expected' on the $$kind fault"; exit 1; }; \
	done
	@echo "top-check-fault: PASS, the check failed on a die outside the slot and on a register in spine W, as it must"

# Bump feed points for the drop analysis, from the engine's outline
top-bumps: $(ENGINE_LEF)
	tclsh flow/tf_top/power_sources.tcl $(ENGINE_LEF) > signoff/tf_top$(OUTLINE_SUFFIX).power.toml

# Flat timing across both levels, each mode at the slow and the fast corner
# Each level's final netlist and extracted parasitics come from its sign-off run.
FLAT_TOP := $(SIGNOFF_RUNS)/tf_top$(BUILD_SUFFIX)$(OUTLINE_SUFFIX)
FLAT_ENGINE := $(SIGNOFF_RUNS)/tf_engine$(BUILD_SUFFIX)$(if $(OUTLINE),_eco)
FLAT_SPEF_slow ?= SS
FLAT_SPEF_fast ?= FF
FLAT_LIBS_slow = $(SS_LIBS) $(SRAM_LIB)
FLAT_LIBS_fast = $(subst _SS_,_FF_,$(SS_LIBS)) $(SRAM_LIB)
FLAT_REPORTS ?= $(TOP_BUILD)/flat
top-flat:
	@mkdir -p $(FLAT_REPORTS)
	@status=0; for mode in func shift; do for corner in slow fast; do \
	  if [ $$corner = slow ]; then libs="$(FLAT_LIBS_slow)"; spef=$(FLAT_SPEF_slow); \
	  else libs="$(FLAT_LIBS_fast)"; spef=$(FLAT_SPEF_fast); fi; \
	  FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_SDC=constraints/tf_top.$$mode.sdc FLAT_LIBS="$$libs" \
	  FLAT_TOP_NETLIST=$(FLAT_TOP)/layout/final.v FLAT_TOP_SPEF=$(FLAT_TOP)/parasitics/$$spef.spef \
	  FLAT_ENGINE_NETLIST=$(FLAT_ENGINE)/layout/final.v FLAT_ENGINE_SPEF=$(FLAT_ENGINE)/parasitics/$$spef.spef \
	  FLAT_REPORT=$(FLAT_REPORTS)/$$mode.$$corner.txt \
	  $(LAYPNR) -exit scripts/flat_timing.tcl || status=1; done; done; exit $$status
