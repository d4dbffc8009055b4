# Fit engine: synthesis, layout and equivalence

ENGINE := tf_engine
ENGINE_MODULES := tf_engine tf_item_queue tf_fit_sequencer tf_constant_store tf_lane \
	tf_accumulator_bank tf_chi2_unit tf_result_queue $(if $(MEMORY),tf_sram_256x256,tf_sram_256x128) tf_clock_gate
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
	DESIGN_CONFIG=$(abspath $(SRC_COPY)/flow/tf_engine/config.mk) WORK_HOME=$(ENGINE_WORK) \
	OPENROAD_EXE=$(LAYPNR) SYNTH_NETLIST_FILES=$(abspath $(ENGINE_NETLIST)) \
	NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(FLOW_DONT_USE)" SKIP_REPORT_METRICS=1 \
	-o $(ENGINE_RESULTS)/1_2_yosys.v -o $(ENGINE_RESULTS)/1_2_yosys.sdc

# Hand the netlist to the flow
# A new netlist removes the flow's first database, so every later stage is made again.
$(ENGINE_RESULTS)/1_2_yosys.v: $(ENGINE_NETLIST) $(call src_copy,$(SDC_tf_engine))
	@mkdir -p $(@D) $(ENGINE_LOGS) $(ENGINE_REPORTS)
	cp $(ENGINE_NETLIST) $@
	cp $(SDC_tf_engine) $(ENGINE_RESULTS)/1_2_yosys.sdc
	rm -f $(ENGINE_RESULTS)/1_synth.odb $(ENGINE_RESULTS)/1_synth.sdc

# Restart the flow from the first stage whose settings or hooks changed
# Removing that stage's database makes the flow build it and every later stage again. The hooks are
# the content copies, so only a change of content counts.
$(call write_setting,engine_flow,$(FLOW_DONT_USE) $(NUM_CORES))
ENGINE_STAGES := 2_1_floorplan 2_2_floorplan_macro 2_4_floorplan_pdn 3_3_place_gp 3_5_place_dp 4_1_cts 5_1_grt \
	5_3_fillcell
ENGINE_HOOKS_2_1_floorplan := flow/tf_engine/config.mk flow/common/scan_swap.tcl flow/tf_engine/pins.tcl \
	flow/tf_engine/pin_order.txt constraints/tf_engine.sdc
ENGINE_HOOKS_2_2_floorplan_macro := flow/tf_engine/macro_place.tcl
ENGINE_HOOKS_2_4_floorplan_pdn := flow/tf_engine/pdn.tcl flow/tf_engine/check_grid.tcl
ENGINE_HOOKS_3_3_place_gp := flow/tf_engine/post_global_place.tcl flow/tf_engine/scan_stitch.tcl \
	flow/tf_engine/spares.tcl
ENGINE_HOOKS_3_5_place_dp := flow/tf_engine/post_detail_place.tcl
ENGINE_HOOKS_4_1_cts := flow/tf_engine/pre_cts.tcl flow/tf_engine/post_cts.tcl flow/common/scan_order.tcl \
	flow/common/port_delay.tcl
ENGINE_HOOKS_5_1_grt := flow/tf_engine/post_global_route.tcl
ENGINE_HOOKS_5_3_fillcell := flow/tf_engine/pre_fill.tcl flow/tf_engine/post_fill.tcl
engine_restart = if [ -f $(ENGINE_RESULTS)/$(1).odb ] && \
	[ -n "$$(find $(call src_copy,$(ENGINE_HOOKS_$(1))) $(if $(filter 2_1_floorplan,$(1)),$(SRC_COPY)/settings/engine_flow) \
	  -newer $(ENGINE_RESULTS)/$(1).odb)" ]; then \
	echo "flow: restart from $(1)"; rm -f $(ENGINE_RESULTS)/$(1).odb; fi

.PHONY: engine-restart engine-synth engine-floorplan engine-place engine-grt engine-cts engine-route engine-gds
engine-restart:
	@$(foreach stage,$(ENGINE_STAGES),$(call engine_restart,$(stage));)

engine-synth: $(ENGINE_NETLIST)
	tclsh scripts/cell_count $(ENGINE_NETLIST) | tee $(ENGINE_BUILD)/synth/count.txt
	tclsh scripts/slvt_share $(ENGINE_NETLIST)

engine-floorplan: $(ENGINE_RESULTS)/1_2_yosys.v engine-restart
	$(ENGINE_FLOW) floorplan

engine-place: $(ENGINE_RESULTS)/1_2_yosys.v engine-restart
	$(ENGINE_FLOW) place

engine-cts: engine-place
	$(ENGINE_FLOW) cts

engine-grt: engine-cts
	$(ENGINE_FLOW) grt

engine-route: engine-cts
	$(ENGINE_FLOW) route

# Stream the GDS only when the routed database is newer
# The flow's finish target streams it again on every call, and a GDS carries the time it was written.
engine-gds: engine-route
	@if [ -f $(ENGINE_RESULTS)/6_final.gds ] && [ $(ENGINE_RESULTS)/6_final.gds -nt $(ENGINE_RESULTS)/5_route.odb ]; then \
	  echo "flow: tf_engine final database and GDS are up to date"; else $(ENGINE_FLOW) finish; fi

# Route the engine when its final database is missing
$(ENGINE_RESULTS)/6_final.odb $(ENGINE_RESULTS)/6_final.def:
	$(MAKE) --no-print-directory engine-gds

# Write the hand-off views of the routed engine
# The abstract, the netlist and each mode's constraints come from one session, the Liberty model of
# each corner from a session of its own. Every view takes its wires from the engine's sign-off
# extraction, so the engine's sign-off must have run on this layout first.
ENGINE_VIEWS_DIR := $(ENGINE_RESULTS)
ENGINE_SIGNOFF := $(SIGNOFF_RUNS)/tf_engine$(BUILD_SUFFIX)

# Hold margins of the Liberty model in ps, by corner
# The model against flat timing (make handoff-boundary) sets them. Without them the model read hold
# up to 11.8, 9.2 and 6.1 ps better than flat timing at the slow, typical and fast corner on the
# layouts of release 1.0, and up to 16.4, 10.5 and 6.5 ps on those of release 1.1, whose data inputs
# have a delay cell as port buffer (cmb_data of the farthest engine, the most at the slow corner).
ENGINE_MODEL_HOLD_MARGINS ?= slow 17 typical 11 fast 7

# Setup margins of the Liberty model in ps, by corner
# In the release run of release 1.2 the grade's model read setup up to 1.5 and 1.8 ps better than flat
# timing at the typical and fast corner, on cmb_data of the farthest engine, and 0.2 ps at the slow
# corner. The ECO engine's model in the wide top, laid out again with the hold repair at global route,
# read u_engine_2/scan_in[2] 1.1 and 1.0 ps better at the typical and fast corner and 0.7 ps at the
# slow, where the model holds the engine's clock pin wire as a lumped load and takes the clock late.
# The margins at the typical and fast corners cover that with a picosecond or more for another top
# layout; the slow corner, whose view the top's flow closes setup on, keeps none. Every build's
# model, the ECO engine's too, carries them.
ENGINE_MODEL_SETUP_MARGINS ?= slow 0 typical 3 fast 3
$(call write_setting,engine_model,$(ENGINE_MODEL_HOLD_MARGINS)$(if $(ENGINE_MODEL_SETUP_MARGINS), setup $(ENGINE_MODEL_SETUP_MARGINS)))
ENGINE_VIEW_STEPS := func shift slow typical fast
ENGINE_VIEW_FILES := $(addprefix $(ENGINE_VIEWS_DIR)/,tf_engine.lef tf_engine.v tf_engine.func.sdc tf_engine.shift.sdc \
	$(foreach corner,slow typical fast,tf_engine_$(corner).lib tf_engine_$(corner).spef))
signoff_extraction = $(addprefix $(1)/parasitics/,SS.spef TT.spef FF.spef)

# Stop when the sign-off extraction is missing or comes from another layout
# Arguments: sign-off folder, the layout's DEF. The sign-off report lists every file that the run
# read with its path in the build folder and its digest, so the DEF must stand in it with both. The
# ECO's report lists the frozen layout as well; its extraction is then stopped by the view script,
# which finds nets of the frozen layout without wires.
engine_views_check = for spef in $(call signoff_extraction,$(1)); do \
	  test -s $$spef || { echo "engine-views: FAIL, $$spef is missing; run the engine's sign-off on this layout first"; exit 1; }; \
	done; \
	grep -qF "/$(patsubst $(abspath $(BUILD_DIR))/%,%,$(abspath $(2)))\": \"$$(sha256sum $(2) | cut -d' ' -f1)\"" $(1)/report.json || \
	  { echo "engine-views: FAIL, the sign-off in $(1) did not read $(2); run the engine's sign-off on this layout first"; exit 1; }

$(call signoff_extraction,$(ENGINE_SIGNOFF)):
	@echo "engine-views: FAIL, $@ is missing; run the engine's sign-off (make signoff-engine) before its views"; exit 1

$(ENGINE_VIEW_FILES) &: $(ENGINE_RESULTS)/6_final.odb $(ENGINE_RESULTS)/6_final.def $(call signoff_extraction,$(ENGINE_SIGNOFF)) \
		$(call src_copy,flow/tf_engine/write_views.tcl flow/tf_engine/model_margins.tcl $(SDC_tf_engine)) $(SRC_COPY)/settings/engine_model
	@$(call engine_views_check,$(ENGINE_SIGNOFF),$(ENGINE_RESULTS)/6_final.def)
	@for step in $(ENGINE_VIEW_STEPS); do \
	  $(ENGINE_FLOW) run RUN_SCRIPT=$(abspath flow/tf_engine/write_views.tcl) VIEW_STEP=$$step \
	    VIEWS_DIR=$(abspath $(ENGINE_VIEWS_DIR)) SIGNOFF_PARASITICS=$(abspath $(ENGINE_SIGNOFF))/parasitics \
	    MODEL_HOLD_MARGINS="$(ENGINE_MODEL_HOLD_MARGINS)" MODEL_SETUP_MARGINS="$(ENGINE_MODEL_SETUP_MARGINS)" \
	    RUN_LOG_NAME_STEM=views_$$step > /dev/null 2>&1 || \
	    { grep "^write_views:" $(ENGINE_LOGS)/views_$$step.log; tail -5 $(ENGINE_LOGS)/views_$$step.log; exit 1; }; \
	  grep "^write_views:" $(ENGINE_LOGS)/views_$$step.log; \
	done

# Write the spine-facing pin order from the routed pins
# The committed file is checked against the planned order as it is written. A speed grade writes a
# copy of its own, which must equal the committed file, because every grade keeps the pins in order;
# so does the memory derivative.
ENGINE_PIN_ORDER := doc/tf_engine_pin_order.txt
ifneq ($(GRADE)$(MEMORY),)
ENGINE_PIN_ORDER := $(ENGINE_BUILD)/tf_engine_pin_order.txt
endif
$(ENGINE_PIN_ORDER): $(ENGINE_RESULTS)/6_final.def $(call src_copy,flow/tf_engine/pin_order.txt)
	tclsh scripts/placed_pin_order.tcl $< flow/tf_engine/pin_order.txt $@
	@if [ -n "$(GRADE)$(MEMORY)" ] && ! cmp -s $@ doc/tf_engine_pin_order.txt; then \
	  echo "engine-views: FAIL, the $(GRADE)$(MEMORY) engine's pins differ from doc/tf_engine_pin_order.txt"; exit 1; fi

.PHONY: engine-views
engine-views: $(ENGINE_VIEW_FILES) $(ENGINE_PIN_ORDER)

# Write a stage's database as DEF
$(ENGINE_RESULTS)/%.def: $(ENGINE_RESULTS)/%.odb
	LAYOUT_DB=$< LAYOUT_DEF=$@ $(LAYPNR) -exit tools/write_def.tcl > $(ENGINE_LOGS)/$*_def.log 2>&1 || \
	  { tail -5 $(ENGINE_LOGS)/$*_def.log; exit 1; }

# Hold the placed engine to the floorplan, scan and SLVT targets
.PHONY: engine-check
engine-check: $(ENGINE_RESULTS)/3_place.def
	scripts/slvt_share $(ENGINE_RESULTS)/3_place.def
	scripts/check_floorplan tf_engine $(ENGINE_RESULTS)/3_place.def $(ENGINE_NETLIST)

# Show that the floorplan check fails on an SRAM facing west
# The westernmost SRAM of the placed engine is turned to face west in its own place, and the check
# must exit 1 with a FAIL line for the SRAM block.
ENGINE_CHECK_FAULT_DIR ?= $(ENGINE_BUILD)/check_fault
.PHONY: engine-check-fault
engine-check-fault: $(ENGINE_RESULTS)/3_place.def
	@mkdir -p $(ENGINE_CHECK_FAULT_DIR)
	@rm -f $(ENGINE_CHECK_FAULT_DIR)/sram_west.*
	@FAULT_IN=$< FAULT_OUT=$(ENGINE_CHECK_FAULT_DIR)/sram_west.def \
	  $(OPENROAD) -no_init -exit tests/cases/engine_sram_west.tcl > $(ENGINE_CHECK_FAULT_DIR)/sram_west.fault.log 2>&1 && \
	  [ -f $(ENGINE_CHECK_FAULT_DIR)/sram_west.def ] || \
	  { tail -5 $(ENGINE_CHECK_FAULT_DIR)/sram_west.fault.log; echo "engine-check-fault: FAIL, no faulty floorplan made"; exit 1; }
	@grep "^engine_sram_west:" $(ENGINE_CHECK_FAULT_DIR)/sram_west.fault.log
	@scripts/check_floorplan tf_engine $(ENGINE_CHECK_FAULT_DIR)/sram_west.def > $(ENGINE_CHECK_FAULT_DIR)/sram_west.check.log 2>&1; \
	  status=$$?; grep "^check_floorplan: macros" $(ENGINE_CHECK_FAULT_DIR)/sram_west.check.log; \
	  if [ $$status -ne 1 ]; then echo "engine-check-fault: FAIL, the check ended $$status on an SRAM facing west, not 1"; exit 1; fi; \
	  grep -qE "^check_floorplan: macros +FAIL .* is R0.* signal pins off its east edge" $(ENGINE_CHECK_FAULT_DIR)/sram_west.check.log || \
	    { echo "engine-check-fault: FAIL, no FAIL line for the SRAM facing west"; exit 1; }
	@echo "engine-check-fault: PASS, the check failed on an SRAM facing west, as it must"

# Report a stage's timing in one mode
ENGINE_REPORT_STAGE ?= 3_place
ENGINE_REPORT_MODE ?= func
.PHONY: engine-timing
engine-timing:
	$(ENGINE_FLOW) run RUN_SCRIPT=$(abspath flow/tf_engine/report_timing.tcl) \
	  REPORT_STAGE=$(ENGINE_REPORT_STAGE) REPORT_MODE=$(ENGINE_REPORT_MODE) RUN_LOG_NAME_STEM=timing_$(ENGINE_REPORT_STAGE)_$(ENGINE_REPORT_MODE)

# Report a stage's clock tree at each corner
# Latency and clock pin slew of the functional clock, the SRAMs against the flops' mean, and the port
# registers' distance from it.
ENGINE_CLOCK_STAGE ?= 4_cts
.PHONY: engine-clocks
engine-clocks:
	@for corner in typical slow fast; do \
	  $(ENGINE_FLOW) run RUN_SCRIPT=$(abspath flow/tf_engine/report_clocks.tcl) REPORT_STAGE=$(ENGINE_CLOCK_STAGE) \
	    CLOCK_CORNER=$$corner RUN_LOG_NAME_STEM=clocks_$(ENGINE_CLOCK_STAGE)_$$corner > /dev/null 2>&1 || \
	    { tail -5 $(ENGINE_LOGS)/clocks_$(ENGINE_CLOCK_STAGE)_$$corner.log; exit 1; }; \
	  grep "^report_clocks:" $(ENGINE_LOGS)/clocks_$(ENGINE_CLOCK_STAGE)_$$corner.log; \
	done

# Report release 1.1's ECO engine's clock tree beside the memory derivative's
# The derivative replaces that engine under release 1.1's top, whose tree was balanced against its
# insertion to the port registers, so both engines' figures are printed at each corner. The released
# engine is read from the 1.125 GHz build folder without the memory option.
ifneq ($(MEMORY),)
RELEASED_ENGINE_RESULTS := $(abspath $(RELEASE_BUILD)/eco_flow/results/asap7/tf_engine/eco)
RELEASED_CLOCKS_WORK := $(abspath $(ENGINE_BUILD)/released_clocks)
.PHONY: engine-clocks-released
engine-clocks-released: $(ENGINE_RESULTS)/6_final.odb
	@test -f $(RELEASED_ENGINE_RESULTS)/6_final.odb || \
	  { echo "engine-clocks-released: FAIL, $(RELEASED_ENGINE_RESULTS)/6_final.odb is missing; build release 1.1's ECO engine first"; exit 1; }
	@for corner in slow fast; do \
	  env -u TF_MEMORY $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	    DESIGN_CONFIG=$(abspath $(SRC_COPY)/flow/tf_engine/config.mk) WORK_HOME=$(RELEASED_CLOCKS_WORK) \
	    RESULTS_DIR=$(RELEASED_ENGINE_RESULTS) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(NUM_CORES) \
	    DONT_USE_CELLS="$(FLOW_DONT_USE)" SKIP_REPORT_METRICS=1 \
	    run RUN_SCRIPT=$(abspath flow/tf_engine/report_clocks.tcl) REPORT_STAGE=6_final CLOCK_CORNER=$$corner \
	    RUN_LOG_NAME_STEM=clocks_released_$$corner > /dev/null 2>&1 || \
	    { tail -5 $(RELEASED_CLOCKS_WORK)/logs/asap7/tf_engine/base/clocks_released_$$corner.log; exit 1; }; \
	  $(ENGINE_FLOW) run RUN_SCRIPT=$(abspath flow/tf_engine/report_clocks.tcl) REPORT_STAGE=6_final \
	    CLOCK_CORNER=$$corner RUN_LOG_NAME_STEM=clocks_6_final_$$corner > /dev/null 2>&1 || \
	    { tail -5 $(ENGINE_LOGS)/clocks_6_final_$$corner.log; exit 1; }; \
	  released=$$(grep "^report_clocks: port registers: mean" $(RELEASED_CLOCKS_WORK)/logs/asap7/tf_engine/base/clocks_released_$$corner.log) && \
	  derivative=$$(grep "^report_clocks: port registers: mean" $(ENGINE_LOGS)/clocks_6_final_$$corner.log) || \
	    { echo "engine-clocks-released: FAIL, no mean insertion at the $$corner corner"; exit 1; }; \
	  echo "$$released" | sed 's/^report_clocks:/report_clocks: release 1.1 ECO engine,/'; \
	  echo "$$derivative" | sed 's/^report_clocks:/report_clocks: $(MEMORY) engine,/'; \
	done
endif

# Estimate the routed engine's static drop
# Every net toggles ENGINE_IR_ACTIVITY times a cycle and each SRAM counts at 2.5 mW (the memory
# derivative's at 5.0 mW), until the sign-off run's workload activity is at hand.
ENGINE_IR_ACTIVITY ?= 0.2
.PHONY: engine-ir
engine-ir: $(ENGINE_RESULTS)/6_final.odb
	@$(ENGINE_FLOW) run RUN_SCRIPT=$(abspath flow/tf_engine/report_ir.tcl) IR_ACTIVITY=$(ENGINE_IR_ACTIVITY) \
	  RUN_LOG_NAME_STEM=ir > /dev/null 2>&1 || { tail -5 $(ENGINE_LOGS)/ir.log; exit 1; }
	@grep -E "^(Net|Total power|Worstcase IR drop|Percentage drop)" $(ENGINE_LOGS)/ir.log

# Prove the last layout netlist equal to the RTL
# The check runs in the build folder's real path, with its inputs one folder below. Scan is held off
# by scan_en, and the scan outputs are compared on neither side.
ENGINE_EQ_STAGE ?= 3_place
ENGINE_EQ = $(shell readlink -f $(BUILD_DIR))/tf_engine/eqcheck
ENGINE_EQ_WALL ?= 1800
.PHONY: engine-equivalence
engine-equivalence: $(ENGINE_RESULTS)/$(ENGINE_EQ_STAGE).odb
	rm -rf $(ENGINE_EQ)
	mkdir -p $(ENGINE_EQ)/ref $(ENGINE_EQ)/net
	$(GATESYN) ref --top tf_engine --lib "$(SS_LIBS) $(SRAM_LIB)" --remove-port scan_out \
	  --findings $(ENGINE_EQ)/ref/findings.txt -o $(ENGINE_EQ)/ref/ref.v $(RTL_tf_engine) 2> $(ENGINE_EQ)/ref.log
	cp -r $(ENGINE_BUILD)/synth/stages $(ENGINE_EQ)/stages
	LAYOUT_DB=$< EQ_NETLIST=$(ENGINE_EQ)/net/netlist.v $(LAYPNR) -exit tools/eqcheck_netlist.tcl > $(ENGINE_EQ)/netlist.log 2>&1
	{ echo "input_paths:"; \
	  echo "  - ['ref/ref.v', 'ref/ref.v.boxes']"; \
	  echo "  - ['net/netlist.v', 'ref/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'tf_engine'"; \
	  echo "verilog_design2_top: 'tf_engine'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(SS_LIBS) $(SRAM_LIB)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['stages']"; \
	  echo "budget_wall_s: $(ENGINE_EQ_WALL)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; } > $(ENGINE_EQ)/job.yaml
	cd $(ENGINE_EQ) && $(EQCHECK) --config job.yaml

# Hold a stage to its constraints, macros and supplies, in each mode
# A warning of the constraints' read that a name was not found, or that a command does nothing,
# fails too.
ENGINE_CHECK_STAGE ?= 3_place
.PHONY: engine-layout-checks
engine-layout-checks:
	@for mode in func shift; do \
	  log=$(ENGINE_LOGS)/ci_checks_$(ENGINE_CHECK_STAGE)_$$mode.log; \
	  $(ENGINE_FLOW) run RUN_SCRIPT=$(abspath flow/tf_engine/ci_checks.tcl) CHECK_STAGE=$(ENGINE_CHECK_STAGE) \
	    CHECK_MODE=$$mode RUN_LOG_NAME_STEM=ci_checks_$(ENGINE_CHECK_STAGE)_$$mode > /dev/null 2>&1; status=$$?; \
	  grep "^ci_checks:" $$log; \
	  if grep -E "WARNING STA-[0-9]+\].*(not found|does nothing|matches nothing)" $$log; then \
	    echo "ci_checks: constraints FAIL  mode $$mode: a name matches nothing"; exit 1; fi; \
	  if [ $$status -ne 0 ]; then tail -3 $$log; exit 1; fi; \
	done

# Continuous integration: synthesis, the flow through global placement, its checks and equivalence
.PHONY: engine-ci
engine-ci:
	$(MAKE) --no-print-directory engine-synth
	$(MAKE) --no-print-directory engine-place
	$(MAKE) --no-print-directory engine-layout-checks
	$(MAKE) --no-print-directory engine-equivalence
	$(MAKE) --no-print-directory engine-check
