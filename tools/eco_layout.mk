# Late change on the frozen engine: layout, views, timing and equivalence

ECO_BUILD := $(BUILD_DIR)/eco_flow
ECO_WORK := $(abspath $(ECO_BUILD))
ECO_RESULTS := $(ECO_WORK)/results/asap7/tf_engine/eco
ECO_LOGS := $(ECO_WORK)/logs/asap7/tf_engine/eco
ECO_REPORTS := $(ECO_WORK)/reports/asap7/tf_engine/eco
ECO_STAMPS := $(ECO_BUILD)/stamps
ECO_CORES ?= 8

# Run the layout flow's scripts on a variant of its own
# The frozen engine's settings are used unchanged; only the work folder and the variant differ.
ECO_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/tf_engine/config.mk) WORK_HOME=$(ECO_WORK) FLOW_VARIANT=eco \
	OPENROAD_EXE=$(LAYPNR) SYNTH_NETLIST_FILES=$(abspath $(ENGINE_NETLIST)) \
	NUM_CORES=$(ECO_CORES) DONT_USE_CELLS="$(FLOW_DONT_USE)" SKIP_REPORT_METRICS=1

# Record a checksum of some files, rewriting the record only when their content changed
# Rules that depend on the record then run again only on a change of content, not of date.
eco_checksum = mkdir -p $(@D); sha256sum $(1) | cut -d' ' -f1 > $@.new; \
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco: $(notdir $@) changed"; fi

.PHONY: eco-always
eco-always:

# Patched RTL
# The copy that eco-src patches; synthesis runs again only when the engine's files in it change.
ECO_RTL_DIR := $(BUILD_DIR)/eco/src/rtl
ECO_RTL = $(patsubst rtl/%,$(ECO_RTL_DIR)/%,$(RTL_tf_engine))
$(ECO_STAMPS)/rtl.sum: eco-always
	@$(MAKE) --no-print-directory eco-src
	@$(call eco_checksum,$(ECO_RTL))

# Synthesize the patched RTL
# The same script, libraries and constraints as the frozen engine's synthesis.
ECO_SYNTH := $(ECO_BUILD)/synth
ECO_NETLIST := $(ECO_SYNTH)/netlist.v
$(ECO_NETLIST): $(ECO_STAMPS)/rtl.sum $$(SDC_tf_engine) tools/synth.tcl tools/common.mk
	@mkdir -p $(@D)
	@echo "synthesis: patched tf_engine from $(ECO_RTL_DIR), log in $(@D)/synth.log"
	SYNTH_TOP=tf_engine SYNTH_OUT=$(@D) SYNTH_RTL="$(ECO_RTL)" SYNTH_SDC=$(SDC_tf_engine) \
	SYNTH_LIBS="$(SS_LIBS) $(SRAM_LIB)" SYNTH_LEFS="$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF)" \
	SYNTH_DONT_USE="$(DONT_USE)" SYNTH_BLACKBOXES= SYNTH_THREADS=$(ECO_CORES) \
	$(GATESYN) --run-record $(@D)/run.json tools/synth.tcl 2> $(@D)/synth.log || \
	  { tail -20 $(@D)/synth.log; exit 1; }

.PHONY: eco-engine-synth
eco-engine-synth: $(ECO_NETLIST)

# Checksums of the ECO's inputs
ECO_FROZEN_DB = $(ENGINE_RESULTS)/6_final.odb
ECO_FROZEN_SDC = $(ENGINE_RESULTS)/6_final.sdc
ECO_SCRIPT := flow/tf_engine_eco/eco.tcl
$(ECO_STAMPS)/frozen.sum: $$(ECO_FROZEN_DB) eco-always
	@$(call eco_checksum,$(ECO_FROZEN_DB) $(ECO_FROZEN_SDC))
$(ECO_STAMPS)/script.sum: $(ECO_SCRIPT) eco-always
	@$(call eco_checksum,$(ECO_SCRIPT))
$(ECO_STAMPS)/netlist.sum: $(ECO_NETLIST) eco-always
	@$(call eco_checksum,$(ECO_NETLIST))

# Apply the change to a copy of the frozen routed database
# The copy is the ECO's starting point; the frozen build folder is only read.
$(ECO_RESULTS)/5_route.odb: $(ECO_STAMPS)/frozen.sum $(ECO_STAMPS)/script.sum $(ECO_STAMPS)/netlist.sum
	@mkdir -p $(ECO_RESULTS) $(ECO_LOGS) $(ECO_REPORTS)
	rm -f $(ECO_RESULTS)/5_route.odb $(ECO_RESULTS)/6_*
	cp $(ECO_FROZEN_DB) $(ECO_RESULTS)/frozen.odb
	cp $(ECO_FROZEN_SDC) $(ECO_RESULTS)/frozen.sdc
	@start=$$(date +%s); \
	$(ECO_FLOW) run RUN_SCRIPT=$(abspath $(ECO_SCRIPT)) RUN_LOG_NAME_STEM=5_eco > /dev/null 2>&1 || \
	  { grep "^eco:\|ERROR" $(ECO_LOGS)/5_eco.log | tail -20; exit 1; }; \
	grep "^eco:" $(ECO_LOGS)/5_eco.log; \
	echo "eco: change applied in $$(( $$(date +%s) - start )) s"
	cp $(ECO_RESULTS)/frozen.sdc $(ECO_RESULTS)/5_route.sdc

# Fill, write the final database and stream the GDS
# Filler cells stay where the frozen engine has them, and metal fill is off as in the frozen flow.
ECO_FINAL := $(addprefix $(ECO_RESULTS)/6_final.,odb def v spef sdc gds)
$(ECO_FINAL) &: $(ECO_RESULTS)/5_route.odb
	@start=$$(date +%s); \
	$(ECO_FLOW) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds > $(ECO_LOGS)/6_finish.log 2>&1 || \
	  { tail -20 $(ECO_LOGS)/6_finish.log; exit 1; }; \
	echo "eco: final database and GDS written in $$(( $$(date +%s) - start )) s"
	@ls $(ECO_FINAL) > /dev/null

.PHONY: eco-engine
eco-engine: $(ECO_FINAL)
	@echo "eco: results in $(ECO_RESULTS)"

# Write the ECO engine's hand-off views
# As for the frozen engine: abstract, netlist and each mode's constraints from one session, each
# corner's Liberty model from a session of its own, all from the ECO engine's sign-off extraction.
ECO_VIEWS_DIR := $(ECO_RESULTS)
ECO_SIGNOFF := $(BUILD_DIR)/signoff/tf_engine_eco
ECO_VIEW_FILES := $(addprefix $(ECO_VIEWS_DIR)/,tf_engine.lef tf_engine.v tf_engine.func.sdc tf_engine.shift.sdc \
	$(foreach corner,slow typical fast,tf_engine_$(corner).lib tf_engine_$(corner).spef))
$(addprefix $(ECO_SIGNOFF)/parasitics/,SS.spef TT.spef FF.spef):
	@echo "eco-engine-views: FAIL, $@ is missing; run the ECO engine's sign-off (make signoff-engine-eco) before its views"; exit 1

$(ECO_VIEW_FILES) &: $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.def \
		$(addprefix $(ECO_SIGNOFF)/parasitics/,SS.spef TT.spef FF.spef) flow/tf_engine/write_views.tcl flow/tf_engine/model_margins.tcl $$(SDC_tf_engine) \
		$(SRC_COPY)/settings/engine_model
	@$(call engine_views_check,$(ECO_SIGNOFF),$(ECO_RESULTS)/6_final.def)
	@for step in $(ENGINE_VIEW_STEPS); do \
	  $(ECO_FLOW) run RUN_SCRIPT=$(abspath flow/tf_engine/write_views.tcl) VIEW_STEP=$$step \
	    VIEWS_DIR=$(abspath $(ECO_VIEWS_DIR)) SIGNOFF_PARASITICS=$(abspath $(ECO_SIGNOFF))/parasitics \
	    MODEL_HOLD_MARGINS="$(ENGINE_MODEL_HOLD_MARGINS)" \
	    MODEL_SETUP_MARGINS="$(ENGINE_MODEL_SETUP_MARGINS)" RUN_LOG_NAME_STEM=views_$$step > /dev/null 2>&1 || \
	    { grep "^write_views:" $(ECO_LOGS)/views_$$step.log; tail -5 $(ECO_LOGS)/views_$$step.log; exit 1; }; \
	  grep "^write_views:" $(ECO_LOGS)/views_$$step.log; \
	done

.PHONY: eco-engine-views
eco-engine-views: $(ECO_VIEW_FILES)

# Time the frozen and the ECO engine at the slow and fast corners in both modes
# Each database, corner and mode is timed in a session of its own with the frozen constraints and
# extracted parasitics. The comparison fails on any negative slack of the changed engine.
ECO_TIMING_RUNS = frozen:$(ECO_FROZEN_DB) eco:$(ECO_RESULTS)/6_final.odb
ECO_TIMING_CASES := slow_func slow_shift fast_func fast_shift
.PHONY: eco-engine-timing
eco-engine-timing: $(ECO_RESULTS)/6_final.odb
	@for run in $(ECO_TIMING_RUNS); do for case in $(ECO_TIMING_CASES); do \
	  label=$${run%%:*}; stem=timing_$${label}_$$case; \
	  $(ECO_FLOW) run RUN_SCRIPT=$(abspath flow/tf_engine_eco/report_timing.tcl) TIMING_DB=$${run#*:} \
	    TIMING_CORNER=$${case%_*} TIMING_MODE=$${case#*_} TIMING_LABEL=$$label \
	    TIMING_REPORT=$(ECO_REPORTS)/$$stem.txt TIMING_ENDPOINTS=$(ECO_REPORTS)/endpoints_$${label}_$$case.txt \
	    RUN_LOG_NAME_STEM=$$stem > /dev/null 2>&1 || { tail -5 $(ECO_LOGS)/$$stem.log; exit 1; }; \
	  grep "^eco_timing:" $(ECO_LOGS)/$$stem.log | grep -v "written to"; \
	done; done
	tclsh flow/tf_engine_eco/compare_timing.tcl $(foreach case,$(ECO_TIMING_CASES),\
	  $(ECO_REPORTS)/endpoints_frozen_$(case).txt $(ECO_REPORTS)/endpoints_eco_$(case).txt)

# Show the comparison failing on the first version of the change, which missed setup at SS
# That version muxed the cut behind the context head's selects; tests/cases holds its script, and it
# is applied to its own copy of the frozen database.
ECO_REJECTED := $(ECO_WORK)/results/asap7/tf_engine/eco_rejected
ECO_REJECTED_FLOW = $(subst FLOW_VARIANT=eco,FLOW_VARIANT=eco_rejected,$(ECO_FLOW))
.PHONY: eco-engine-timing-rejected
eco-engine-timing-rejected: $$(ECO_FROZEN_DB)
	@mkdir -p $(ECO_REJECTED) $(ECO_WORK)/logs/asap7/tf_engine/eco_rejected $(ECO_WORK)/reports/asap7/tf_engine/eco_rejected
	cp tests/cases/eco_rejected_after_selects.tcl $(ECO_REJECTED)/eco.tcl
	cp $(ECO_FROZEN_DB) $(ECO_REJECTED)/frozen.odb
	cp $(ECO_FROZEN_SDC) $(ECO_REJECTED)/frozen.sdc
	@$(ECO_REJECTED_FLOW) run RUN_SCRIPT=$(ECO_REJECTED)/eco.tcl RUN_LOG_NAME_STEM=5_eco > /dev/null 2>&1 || \
	  { echo "eco: the first version of the change did not run"; exit 1; }
	@for run in frozen:$(ECO_FROZEN_DB) rejected:$(ECO_REJECTED)/5_route.odb; do \
	  label=$${run%%:*}; \
	  $(ECO_REJECTED_FLOW) run RUN_SCRIPT=$(abspath flow/tf_engine_eco/report_timing.tcl) TIMING_DB=$${run#*:} \
	    TIMING_CORNER=slow TIMING_MODE=func TIMING_LABEL=$$label TIMING_REPORT=$(ECO_REJECTED)/timing_$$label.txt \
	    TIMING_ENDPOINTS=$(ECO_REJECTED)/endpoints_$${label}_slow_func.txt RUN_LOG_NAME_STEM=timing_$$label > /dev/null 2>&1 || \
	    { echo "eco_timing: the $$label database could not be timed"; exit 1; }; \
	done
	@if tclsh flow/tf_engine_eco/compare_timing.tcl $(ECO_REJECTED)/endpoints_frozen_slow_func.txt \
	    $(ECO_REJECTED)/endpoints_rejected_slow_func.txt; then \
	  echo "eco_timing: the comparison passed the first version of the change"; exit 1; \
	else echo "eco_timing: the comparison fails on the first version of the change, as it must"; fi

# Prove the ECO engine equal to the patched RTL's netlist, then to the patched RTL itself
# Both sides lose their scan outputs, which the RTL ties low and the layout drives from the chains,
# and scan is held off by scan_en. The second proof uses the patched synthesis's stages as hints, as
# the frozen engine's check does. The checks run in the build folder's real path, with their inputs
# one folder below.
ECO_EQ_NAME ?= eqcheck
ECO_EQ = $(shell readlink -f $(BUILD_DIR))/eco_flow/$(ECO_EQ_NAME)
ECO_EQ_WALL ?= 1800
ECO_EQ_CANDIDATE ?= $(ECO_RESULTS)/6_final.odb
eco_eq_job = { echo "input_paths:"; \
	  echo "  - $(1)"; \
	  echo "  - $(2)"; \
	  echo "verilog_design1_top: 'tf_engine'"; \
	  echo "verilog_design2_top: 'tf_engine'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(SS_LIBS) $(SRAM_LIB)))]"; \
	  echo "mode: replace"; \
	  echo "clock: ['clk']"; \
	  echo "constants: {scan_en: 0}"; \
	  $(4) \
	  echo "budget_wall_s: $(ECO_EQ_WALL)"; \
	  echo "threads: $(ECO_CORES)"; \
	  echo "report_json: 'report_$(3).json'"; \
	  echo "log_file: 'eqcheck_$(3).log'"; } > $(ECO_EQ)/job_$(3).yaml
.PHONY: eco-engine-equivalence
eco-engine-equivalence: $(ECO_NETLIST) $(ECO_EQ_CANDIDATE)
	rm -rf $(ECO_EQ)
	mkdir -p $(ECO_EQ)/golden $(ECO_EQ)/net $(ECO_EQ)/ref
	LAYOUT_DB=$(abspath $(ECO_EQ_CANDIDATE)) EQ_NETLIST=$(ECO_EQ)/net/netlist.v $(LAYPNR) -exit tools/eqcheck_netlist.tcl \
	  > $(ECO_EQ)/netlist.log 2>&1 || { tail -5 $(ECO_EQ)/netlist.log; exit 1; }
	$(ECO_FLOW) run RUN_SCRIPT=$(abspath flow/tf_engine_eco/golden_netlist.tcl) GOLDEN_IN=$(abspath $(ECO_NETLIST)) \
	  GOLDEN_OUT=$(ECO_EQ)/golden/netlist.v RUN_LOG_NAME_STEM=eqcheck_golden > $(ECO_EQ)/golden.log 2>&1 || \
	  { tail -5 $(ECO_EQ)/golden.log; exit 1; }
	$(call eco_eq_job,['golden/netlist.v'],['net/netlist.v'],netlist,)
	cd $(ECO_EQ) && $(EQCHECK) --config job_netlist.yaml
	$(GATESYN) ref --top tf_engine --lib "$(SS_LIBS) $(SRAM_LIB)" --remove-port scan_out \
	  --findings $(ECO_EQ)/ref/findings.txt -o $(ECO_EQ)/ref/ref.v $(ECO_RTL) 2> $(ECO_EQ)/ref.log
	cp -r $(ECO_SYNTH)/stages $(ECO_EQ)/stages
	$(call eco_eq_job,['ref/ref.v'$(comma) 'ref/ref.v.boxes'],['net/netlist.v'$(comma) 'ref/ref.v.boxes'],rtl,\
	  echo "golden_x: free"; echo "coarse_cells: true"; echo "hints: ['stages']";)
	cd $(ECO_EQ) && $(EQCHECK) --config job_rtl.yaml

# Show that the check fails on the frozen engine, which lacks the change
# Only a proven difference counts; no answer or a refused input fails this target too.
.PHONY: eco-engine-equivalence-frozen
eco-engine-equivalence-frozen:
	@$(MAKE) --no-print-directory ECO_EQ_CANDIDATE=$(ECO_FROZEN_DB) ECO_EQ_NAME=eqcheck_frozen eco-engine-equivalence \
	  > $(ECO_BUILD)/eqcheck_frozen.log 2>&1; status=$$?; \
	grep "Found difference\|Verdict" $(ECO_BUILD)/eqcheck_frozen/eqcheck_netlist.log; \
	if [ $$status -ne 0 ] && grep -q "Verdict: NOT-EQUIVALENT (exit 1)" $(ECO_BUILD)/eqcheck_frozen/eqcheck_netlist.log; then \
	  echo "eco: the frozen engine differs from the patched RTL's netlist, as it must"; \
	else echo "eco: the check did not prove the frozen engine different"; exit 1; fi
