# Seedsnipe-TF build

include tools/common.mk
include $(filter-out tools/common.mk,$(sort $(wildcard tools/*.mk)))

# Stage targets for each level
# synth-engine, place-top and so on run the rule LEVEL-STAGE of the level's make include.
STAGES := synth floorplan place grt cts route gds
$(foreach stage,$(STAGES),$(eval $(stage)-%: %-$(stage) ;))

# Continuous-integration run of a level
ci-%: %-ci ;

.PHONY: help
help:
	@echo "targets: STAGE-LEVEL with STAGE one of $(STAGES), LEVEL engine or top; ci-LEVEL"

# Test command: everything that runs on every landing
# Function checks at both levels (coverage since the RTL freeze), the engine's flow through
# placement with its checks and equivalence, the constraints of both levels before routing, the
# reset and scan simulations, and the top's merge order bench with its faulty merge.
CI_OUT := $(BUILD_DIR)/ci
CI_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
CI_CORES ?= 8
.PHONY: ci ci-function ci-early ci-verif

# Folders
# The engine's flow and the top's synthesis run in folders of their own, so that a local run leaves
# the signed-off layouts alone. Steps that run side by side never share a build folder, because
# every make call refreshes its folder's content copy.
CI_WORK := $(BUILD_DIR)/ci_work
CI_TOP := $(CI_OUT)/top
CI_LOGS := $(CI_OUT)/logs
CI_ENGINE_DEF = $(subst $(abspath $(BUILD_DIR)),$(abspath $(CI_WORK)),$(ENGINE_RESULTS))/3_place.def
CI_TOP_NETLIST := $(CI_TOP)/tf_top/synth/netlist.v

# Cores
# The top's function check is the longest step (its mutants), so it gets a job for every core and
# the engine's check half as many. Every flow and synthesis step takes one core, so that its results
# do not depend on the machine. While all of them overlap the machine holds about twice as many
# jobs as cores, as one function check with eight jobs on four cores did.
CI_FUNCTION_JOBS_tf_top ?= $(shell nproc)
CI_FUNCTION_JOBS_tf_engine ?= $(shell cores=$$(nproc); echo $$(( cores / 2 > 1 ? cores / 2 : 1 )))
CI_FLOW_CORES ?= 1
CI_ENGINE_MAKE = $(MAKE) --no-print-directory BUILD_DIR=$(CI_WORK) NUM_CORES=$(CI_FLOW_CORES)
CI_TOP_MAKE = $(MAKE) --no-print-directory BUILD_DIR=$(CI_TOP) NUM_CORES=$(CI_FLOW_CORES)

# The 1.25 GHz grade in continuous integration
# Its benches at both levels with the late change and the grade's define, its design checks, and its
# early constraint checks on each level's synthesized netlist, the top's with the engine as a box. The
# grade builds in its own folder, whose patched copy the sign-off configurations read.
GRADE_MAKE = $(MAKE) --no-print-directory GRADE=1250mhz NUM_CORES=$(CI_FLOW_CORES)
GRADE_BUILD := build/1250mhz
GRADE_CHECKS ?= lock,design,bench
grade_function = signoff run signoff/$(1)_1250mhz.toml --only $(GRADE_CHECKS) -j $(CI_FUNCTION_JOBS_$(1)) \
	--out $(CI_OUT)/function_$(1)_1250mhz
GRADE_ENGINE_NETLIST := $(GRADE_BUILD)/tf_engine/synth/netlist.v
GRADE_TOP_NETLIST := $(CI_OUT)/grade_top/tf_top/synth/netlist.v
GRADE_TOP_SYNTH = $(GRADE_MAKE) BUILD_DIR=$(CI_OUT)/grade_top ENGINE_LIB_SLOW= ENGINE_LEF= MACRO_LIBS_tf_top= \
	MACRO_LEFS_tf_top= $(GRADE_TOP_NETLIST)
GRADE_EARLY_ENGINE = signoff run signoff/tf_engine_1250mhz.toml --early $(GRADE_ENGINE_NETLIST) \
	--out $(CI_OUT)/early_tf_engine_1250mhz
GRADE_EARLY_TOP = signoff run signoff/tf_top_1250mhz.toml --early $(GRADE_TOP_NETLIST) --out $(CI_OUT)/early_tf_top_1250mhz

# The memory derivative in continuous integration
# Its benches at both levels with the late change and the derivative's define, mutants of the code
# that the define changes, and its early constraint checks on the derivative engine's synthesized
# netlist and on the top's CI netlist, which is release 1.1's top as the derivative keeps it.
MEMORY_MAKE = $(MAKE) --no-print-directory MEMORY=sram256 NUM_CORES=$(CI_FLOW_CORES)
MEMORY_CHECKS ?= lock,design,bench
memory_function = signoff run signoff/$(1)_sram256.toml --only $(MEMORY_CHECKS) -j $(CI_FUNCTION_JOBS_$(1)) \
	--out $(CI_OUT)/function_$(1)_sram256
MEMORY_ENGINE_NETLIST := build/sram256/tf_engine/synth/netlist.v
MEMORY_EARLY_ENGINE = signoff run signoff/tf_engine_sram256.toml --early $(MEMORY_ENGINE_NETLIST) \
	--out $(CI_OUT)/early_tf_engine_sram256
MEMORY_EARLY_TOP = $(MEMORY_MAKE) CI_OUT=$(CI_OUT) ci-early-top-sram256
.PHONY: ci-early-top-sram256
ci-early-top-sram256:
	signoff run signoff/tf_top_sram256.toml --early $(CI_TOP_NETLIST) --out $(CI_OUT)/early_tf_top_sram256

# Make the content copy, and a grade's patched copy
.PHONY: src-copy
src-copy:
	@echo "src-copy: $(SRC_COPY) is current"

# Steps
# The engine is judged early on its placed DEF, the top on a netlist synthesized with the engine
# as a box.
ci_function = signoff run signoff/$(1).toml --only $(CI_FUNCTION_CHECKS) -j $(CI_FUNCTION_JOBS_$(1)) \
	--out $(CI_OUT)/function_$(1)
CI_EARLY_ENGINE = signoff run signoff/tf_engine.toml --early $(CI_ENGINE_DEF) --out $(CI_OUT)/early_tf_engine
CI_TOP_SYNTH = $(CI_TOP_MAKE) ENGINE_LIB_SLOW= ENGINE_LEF= MACRO_LIBS_tf_top= MACRO_LEFS_tf_top= $(CI_TOP_NETLIST)
CI_EARLY_TOP = signoff run signoff/tf_top.toml --early $(CI_TOP_NETLIST) --out $(CI_OUT)/early_tf_top

# The wide outline lays out release 1.1's synthesized top, so its early checks read the same netlist;
# its design files are the late change's patched copy, which eco-src writes first. Both run in one
# make call, so that the step's log and time hold both.
CI_EARLY_TOP_WIDE = $(MAKE) --no-print-directory ci-early-top-wide
.PHONY: ci-early-top-wide
ci-early-top-wide: eco-src
	signoff run signoff/tf_top_wide.toml --early $(CI_TOP_NETLIST) --out $(CI_OUT)/early_tf_top_wide

# Run one step with its output in a log of its own
# Each step prints when it starts and its wall time when it ends. A failing step is listed in
# failed.txt, and its log is printed once every stream has ended.
CI_STEP = step() { \
	  name=$$1; shift; log=$(CI_LOGS)/$$name.log; begin=$$(date +%s); \
	  echo "ci-step: $$name started $$(date -u +%H:%M:%S)"; \
	  if "$$@" > $$log 2>&1; then echo "ci-step: $$name done in $$(( $$(date +%s) - begin )) s"; \
	  else echo "ci-step: $$name FAILED after $$(( $$(date +%s) - begin )) s"; \
	    echo $$name >> $(CI_LOGS)/failed.txt; return 1; fi; }

# Start four streams, then wait for each
# The engine's stream runs the steps of engine-ci one by one, and judges the placed DEF's
# constraints alongside its checks.
ci:
	@rm -rf $(CI_LOGS); mkdir -p $(CI_LOGS); $(CI_STEP); start=$$(date +%s); \
	echo "ci: function checks on $(CI_FUNCTION_JOBS_tf_top) and $(CI_FUNCTION_JOBS_tf_engine) jobs, flow steps on $(CI_FLOW_CORES) core, logs in $(CI_LOGS)"; \
	step function_tf_top $(call ci_function,tf_top) & pids=$$!; \
	step function_tf_engine $(call ci_function,tf_engine) & pids="$$pids $$!"; \
	step model_margins_fault $(MAKE) --no-print-directory model-margins-fault & pids="$$pids $$!"; \
	{ step merge_order $(MAKE) --no-print-directory merge-order && \
	  step merge_order_fault $(MAKE) --no-print-directory merge-order-fault && \
	  step grade_merge_order $(GRADE_MAKE) merge-order; } & pids="$$pids $$!"; \
	{ step engine_synth $(CI_ENGINE_MAKE) engine-synth && \
	  step engine_place $(CI_ENGINE_MAKE) engine-place $(CI_ENGINE_DEF) && \
	  { step early_tf_engine $(CI_EARLY_ENGINE) & early=$$!; \
	    step engine_layout_checks $(CI_ENGINE_MAKE) engine-layout-checks && \
	    step engine_equivalence $(CI_ENGINE_MAKE) engine-equivalence && \
	    step engine_check $(CI_ENGINE_MAKE) engine-check && \
	    step engine_scan_flush $(CI_ENGINE_MAKE) engine-scan-flush; checks=$$?; \
	    wait $$early && [ $$checks -eq 0 ]; }; } & pids="$$pids $$!"; \
	{ step top_synth $(CI_TOP_SYNTH) && step early_tf_top $(CI_EARLY_TOP) && step early_tf_top_wide $(CI_EARLY_TOP_WIDE) && \
	  step early_tf_top_sram256 $(MEMORY_EARLY_TOP) && step top_reset_x $(CI_TOP_MAKE) top-reset-x; } & pids="$$pids $$!"; \
	{ step grade_copy $(GRADE_MAKE) src-copy && \
	  step grade_function_tf_engine $(call grade_function,tf_engine) && \
	  step grade_function_tf_top $(call grade_function,tf_top); } & pids="$$pids $$!"; \
	{ step grade_engine_synth $(GRADE_MAKE) $(GRADE_ENGINE_NETLIST) && \
	  step grade_early_tf_engine $(GRADE_EARLY_ENGINE) && \
	  step grade_top_synth $(GRADE_TOP_SYNTH) && step grade_early_tf_top $(GRADE_EARLY_TOP); } & pids="$$pids $$!"; \
	{ step sram256_copy $(MEMORY_MAKE) src-copy && \
	  step sram256_function_tf_engine $(call memory_function,tf_engine) && \
	  step sram256_function_tf_top $(call memory_function,tf_top) && \
	  step sram256_mutants $(MEMORY_MAKE) $(MEMORY_CI_MUTANTS); } & pids="$$pids $$!"; \
	{ step sram256_engine_synth $(MEMORY_MAKE) $(MEMORY_ENGINE_NETLIST) && \
	  step sram256_early_tf_engine $(MEMORY_EARLY_ENGINE); } & pids="$$pids $$!"; \
	failed=0; for pid in $$pids; do wait $$pid || failed=1; done; \
	echo "ci: total $$(( $$(date +%s) - start )) s"; \
	for name in $$(cat $(CI_LOGS)/failed.txt 2> /dev/null); do \
	  echo "ci: log of $$name"; cat $(CI_LOGS)/$$name.log; done; \
	if [ $$failed -ne 0 ] || [ -s $(CI_LOGS)/failed.txt ]; then \
	  echo "ci: FAIL, failed steps: $$(echo $$(cat $(CI_LOGS)/failed.txt 2> /dev/null))"; exit 1; fi; \
	echo "ci: every check passed"

# Groups of steps, one after the other, for a local run
ci-function:
	$(call ci_function,tf_engine)
	$(call ci_function,tf_top)

ci-early:
	$(CI_ENGINE_MAKE) $(CI_ENGINE_DEF)
	$(CI_EARLY_ENGINE)
	$(CI_TOP_SYNTH)
	$(CI_EARLY_TOP)
	$(CI_EARLY_TOP_WIDE)
	$(MEMORY_EARLY_TOP)

ci-verif:
	$(CI_TOP_MAKE) top-reset-x
	$(CI_ENGINE_MAKE) engine-scan-flush

# Engine layout inside the top: the build's own engine, or in the wide outline the released ECO engine
DESIGN_ENGINE_DEF = $(if $(OUTLINE),$(ENGINE_VIEWS),$(ENGINE_RESULTS))/6_final.def

# SLVT share over the whole design: the top's own cells and eight engines
.PHONY: slvt-design
slvt-design:
	scripts/slvt_share $(TOP_RESULTS)/6_final.def "$(DESIGN_ENGINE_DEF)*8"

# Hold buffers of both final layouts, classed by the pins that they drive
# The layouts are read as they stand, never rebuilt first.
# The 1.25 GHz grade holds each level to its limit of hold cells.
HOLD_CELLS_TSV ?= $(BUILD_DIR)/hold_cells.tsv
# The wide outline holds its top to the same 920, with release 1.1's engine as released. The memory
# derivative holds its engine to 550 and its top to release 1.1's 735, since the top is release 1.1's.
HOLD_CELLS_LIMITS := $(if $(GRADE),--max tf_engine=550 --max tf_top=920)$(if $(OUTLINE),--max tf_top=920)$(if \
	$(MEMORY),--max tf_engine=550 --max tf_top=735)
.PHONY: hold-cells hold-cells-fault
hold-cells:
	PLATFORM_DIR=$(PLATFORM_DIR) scripts/hold_cells --lef $(ENGINE_LEF) --tsv $(HOLD_CELLS_TSV) $(HOLD_CELLS_LIMITS) \
	  $(DESIGN_ENGINE_DEF) $(TOP_RESULTS)/6_final.def

# Show that the count fails on a cut-off layout and on a hold net that it cannot class
hold_cells_fault = out=$$(PLATFORM_DIR=$(PLATFORM_DIR) scripts/hold_cells tests/cases/hold_cells_$(1).def 2>&1); \
	status=$$?; echo "$$out" | tail -1; \
	if [ $$status -ne 1 ] || ! echo "$$out" | grep -q "^hold_cells: FAIL, .*$(2)"; then \
	  echo "hold-cells-fault: FAIL, tests/cases/hold_cells_$(1).def did not fail with '$(2)'"; exit 1; fi
hold-cells-fault:
	@$(call hold_cells_fault,truncated,ends inside its NETS section)
	@$(call hold_cells_fault,undecided,so its class is undecided)
	@out=$$(PLATFORM_DIR=$(PLATFORM_DIR) scripts/hold_cells --max tf_engine=1 $(ENGINE_RESULTS)/6_final.def 2>&1); \
	status=$$?; echo "$$out" | tail -1; \
	if [ $$status -ne 1 ] || ! echo "$$out" | grep -q "^hold_cells: FAIL, tf_engine has .* above its limit of 1"; then \
	  echo "hold-cells-fault: FAIL, a limit of one hold cell did not fail the engine's layout"; exit 1; fi
	@echo "hold-cells-fault: PASS, both faulty layouts and a limit below the count failed the count"

# The engine model's margins on a small model, and their refusal of three faulty ones
# tests/cases/model_margins_fault.tcl runs the edit that the engine's view script makes on its Liberty
# model (flow/tf_engine/model_margins.tcl): the good model must come out with every kind of table
# shifted by its margin, and a model whose scan_en has no setup check, one with no hold check and an
# insertion of 0 must each stop the edit.
.PHONY: model-margins-fault
model-margins-fault:
	@tclsh tests/cases/model_margins_fault.tcl $(BUILD_DIR)/model_margins_fault

# Frozen databases of both levels
# The engine's and the top's routed databases and GDS, and the engine's views, rebuilt from the
# frozen RTL, constraints and flow scripts. The views take the engine's sign-off extraction, so the
# engine's sign-off runs before them.
.PHONY: frozen
FROZEN_STEPS := engine-gds signoff-engine engine-views top-gds
frozen:
	@for step in $(FROZEN_STEPS); do $(MAKE) --no-print-directory $$step || exit 1; done

# Every level from a clean checkout to GDS, then the sign-off command and the project's own scripts
# Each sign-off run may end OPEN while misses stand in signoff/pending; FAIL stops here. Each step
# prints its wall time.
SIGNOFF_STEPS := $(FROZEN_STEPS) signoff-top top-flat scan-flush-final \
	top-reset-x slvt-design engine-check top-check hold-cells handoff-boundary \
	eco-engine signoff-engine-eco eco-engine-views eco-top signoff-top-eco top-flat-eco eco-scan-flush \
	eco-reset-x eco-slvt-design handoff-boundary-eco
.PHONY: signoff signoff-engine signoff-top signoff-engine-eco signoff-top-eco scan-flush-final
# With SIGNOFF_KEEP_GOING set, a failed step is listed and the later steps still run.
SIGNOFF_KEEP_GOING ?=
signoff:
	@start=$$(date +%s); failed=""; for step in $(SIGNOFF_STEPS); do \
	  begin=$$(date +%s); echo "signoff-step: $$step started $$(date -u +%H:%M:%S)"; \
	  if ! $(MAKE) --no-print-directory $$step; then \
	    echo "signoff-step: $$step FAILED after $$(( $$(date +%s) - begin )) s"; \
	    if [ -z "$(SIGNOFF_KEEP_GOING)" ]; then exit 1; fi; failed="$$failed $$step"; continue; fi; \
	  echo "signoff-step: $$step done in $$(( $$(date +%s) - begin )) s"; \
	done; echo "signoff-step: all steps done in $$(( $$(date +%s) - start )) s"; \
	if [ -n "$$failed" ]; then echo "signoff-step: FAILED steps:$$failed"; exit 1; fi

# The 1.25 GHz grade from a clean checkout
# Both levels to GDS, their sign-off, flat timing, the project's own scripts and the engine model's
# comparison, in the grade's own build folder. The 1.125 GHz build is not touched.
GRADE_SIGNOFF_STEPS := engine-gds signoff-engine engine-views top-gds signoff-top top-flat scan-flush-final \
	top-reset-x slvt-design engine-check top-check hold-cells handoff-boundary scan-chains scan-chains-check \
	handoff
.PHONY: signoff-1250mhz
signoff-1250mhz:
	@$(MAKE) --no-print-directory GRADE=1250mhz SIGNOFF_STEPS="$(GRADE_SIGNOFF_STEPS)" signoff

# Identities of releases 1.1 to 1.3
# These targets rebuild a release's layouts and compare their DEFs with its digests. The engines'
# DEFs still match, but the tops were laid out again with the reply-matching repair, so each target,
# and the release targets that run them (release-1-2, release-1-3, release-1-4), holds up to commit
# 3340bbf.

# Release 1.1 as released
# The frozen databases and the late change rebuilt in this checkout must give release 1.1's DEFs byte
# for byte (runs/release_1_1.sha256), which shows that the grade moved nothing of it.
.PHONY: release-1-1-identity
release-1-1-identity:
	@test -z "$(GRADE)" || { echo "release-1-1-identity: run it without GRADE"; exit 1; }
	@$(MAKE) --no-print-directory frozen
	@$(MAKE) --no-print-directory eco-engine
	@cd $(BUILD_DIR) && sha256sum -c $(abspath runs/release_1_1.sha256) && \
	  echo "release-1-1-identity: PASS, the frozen engine, frozen top and ECO engine DEFs are release 1.1's" || \
	  { echo "release-1-1-identity: FAIL, a DEF differs from release 1.1's"; exit 1; }

# Show that the comparison fails on a digest that the layouts do not have
# tests/cases/release_1_1_wrong.sha256 changes one digit of the frozen engine's digest.
.PHONY: release-1-1-identity-fault
release-1-1-identity-fault:
	@if (cd $(BUILD_DIR) && sha256sum --quiet -c $(abspath tests/cases/release_1_1_wrong.sha256)); then \
	  echo "release-1-1-identity-fault: FAIL, the comparison passed a wrong digest"; exit 1; fi
	@echo "release-1-1-identity-fault: PASS, the comparison failed on a wrong digest, as it must"

# Release 1.2 as released
# The grade's engine to GDS, its sign-off, its views and the grade's top to GDS, rebuilt in this
# checkout, must give release 1.2's DEFs byte for byte (runs/release_1_2.sha256). The engine's views
# take its sign-off extraction, so the engine's sign-off runs before them, as in signoff-1250mhz.
.PHONY: release-1-2-identity release-1-2-identity-check release-1-2-identity-fault
release-1-2-identity:
	@$(MAKE) --no-print-directory GRADE=1250mhz frozen || \
	  { echo "release-1-2-identity: FAIL, the grade's rebuild stopped"; exit 1; }
	@$(MAKE) --no-print-directory GRADE=1250mhz release-1-2-identity-check

# Compare the grade's DEFs with release 1.2's digests
# Run alone without GRADE, it reads the grade's usual build folder.
RELEASE_1_2_BUILD = $(if $(GRADE),$(BUILD_DIR),$(GRADE_BUILD))
release-1-2-identity-check:
	@cd $(RELEASE_1_2_BUILD) && sha256sum -c $(abspath runs/release_1_2.sha256) && \
	  echo "release-1-2-identity: PASS, the grade engine and grade top DEFs in $(RELEASE_1_2_BUILD) are release 1.2's" || \
	  { echo "release-1-2-identity: FAIL, a DEF in $(RELEASE_1_2_BUILD) differs from release 1.2's or is missing"; exit 1; }

# Show that the comparison fails on a digest that the layouts do not have
# tests/cases/release_1_2_wrong.sha256 changes one digit of the grade engine's digest, so exactly
# that line must fail and the top's must pass.
release-1-2-identity-fault:
	@out=$$(cd $(RELEASE_1_2_BUILD) && sha256sum -c $(abspath tests/cases/release_1_2_wrong.sha256) 2>&1); status=$$?; \
	echo "$$out"; \
	if [ $$status -eq 0 ]; then \
	  echo "release-1-2-identity-fault: FAIL, the comparison passed a wrong digest"; exit 1; fi; \
	if ! echo "$$out" | grep -qx "tf_engine/flow/results/asap7/tf_engine/base/6_final.def: FAILED" || \
	    ! echo "$$out" | grep -qx "top_flow/results/asap7/tf_top/base/6_final.def: OK"; then \
	  echo "release-1-2-identity-fault: FAIL, the comparison failed for another reason"; exit 1; fi
	@echo "release-1-2-identity-fault: PASS, the comparison failed on the grade engine's wrong digest, as it must"

# The wide outline from a clean checkout
# Release 1.1's engine is built, signed off and changed by its ECO, and the released ECO engine signed
# off with its views written; release 1.1's top is synthesized. The wide top is then laid out, signed
# off, timed flat with the engines, checked by the project's scripts, compared with the engine model
# and handed off in build/wide. The wide top's sign-off runs as a release (SIGNOFF_WIDE_ARGS).
WIDE_RELEASED_STEPS := engine-gds signoff-engine engine-views top-synth eco-engine signoff-engine-eco \
	eco-engine-views
WIDE_SIGNOFF_STEPS := top-gds signoff-top top-flat scan-flush-final eco-reset-x slvt-design top-check \
	top-check-fault hold-cells handoff-boundary scan-chains scan-chains-check handoff handoff-faults-wide
SIGNOFF_WIDE_ARGS ?= --release
SIGNOFF_ARGS_tf_top_wide = $(SIGNOFF_WIDE_ARGS)
.PHONY: released-engine signoff-wide
released-engine:
	@test -z "$(OUTLINE)$(GRADE)" || { echo "released-engine: run it without OUTLINE and GRADE"; exit 1; }
	@$(MAKE) --no-print-directory SIGNOFF_STEPS="$(WIDE_RELEASED_STEPS)" signoff
signoff-wide:
	@$(MAKE) --no-print-directory OUTLINE=wide SIGNOFF_STEPS="$(WIDE_SIGNOFF_STEPS)" signoff

# The released ECO engine's views against release 1.1's
# runs/release_1_1_eco_views.sha256 holds the content digests (time stamps zeroed) of the ECO engine's
# DEF, GDS, LEF, netlist, mode constraints, Liberty and parasitics at three corners, as release 1.1's
# commit builds them. The fault case shows the comparison failing on a wrong digest (one digit of the
# slow Liberty's) and on a GDS whose content differs by one byte outside its time stamps. The engine's
# model and shift constraints now carry scan_en's checks, so the comparison holds up to commit 3340bbf,
# with the release targets that run it.
RELEASED_VIEW_DIGESTS ?= runs/release_1_1_eco_views.sha256
RELEASED_VIEWS_FAULT := $(BUILD_DIR)/released_views_fault
.PHONY: released-engine-views-check released-engine-views-fault
released-engine-views-check:
	@python3 scripts/view_digests.py --check $(RELEASED_VIEW_DIGESTS) $(ECO_VIEWS_DIR)
released-engine-views-fault:
	@out=$$(python3 scripts/view_digests.py --check tests/cases/release_1_1_eco_views_wrong.sha256 $(ECO_VIEWS_DIR)); \
	status=$$?; echo "$$out" | grep -v ": OK$$"; \
	if [ $$status -eq 0 ] || ! echo "$$out" | grep -qx "tf_engine_slow.lib: FAILED" || \
	    [ "$$(echo "$$out" | grep -c ': FAILED$$')" != 1 ]; then \
	  echo "released-engine-views-fault: FAIL, a wrong Liberty digest was not the one failure"; exit 1; fi
	@rm -rf $(RELEASED_VIEWS_FAULT); mkdir -p $(RELEASED_VIEWS_FAULT); \
	python3 -c 'import sys; d = bytearray(open(sys.argv[1], "rb").read()); d[-200] ^= 1; open(sys.argv[2], "wb").write(d)' \
	  $(ECO_VIEWS_DIR)/6_final.gds $(RELEASED_VIEWS_FAULT)/6_final.gds; \
	grep " 6_final.gds$$" $(RELEASED_VIEW_DIGESTS) > $(RELEASED_VIEWS_FAULT)/gds.sha256; \
	if python3 scripts/view_digests.py --check $(RELEASED_VIEWS_FAULT)/gds.sha256 $(RELEASED_VIEWS_FAULT); then \
	  echo "released-engine-views-fault: FAIL, a GDS changed in one byte matched"; exit 1; fi
	@echo "released-engine-views-fault: PASS, a wrong digest and a changed GDS each failed the comparison"

# Release 1.3: the wide outline from a clean checkout, with the identities of releases 1.1 and 1.2
# The grade's rebuild for release 1.2's identity runs beside everything else in its own build folder.
# Once the released engine stands, release 1.1's frozen top (for release 1.1's identity) and the wide
# top are built side by side. Every step runs even where an earlier one failed, and the run fails at
# its end if any did; each stream's log is printed as it ends.
RELEASE_1_3_LOGS := $(BUILD_DIR)/release_1_3
release_1_3_stream = { $(MAKE) --no-print-directory $(2) > $(RELEASE_1_3_LOGS)/$(1).log 2>&1; \
	echo $$? > $(RELEASE_1_3_LOGS)/$(1).status; echo "release-1-3: $(1) ended, status $$(cat $(RELEASE_1_3_LOGS)/$(1).status)"; }
.PHONY: release-1-3
release-1-3:
	@test -z "$(OUTLINE)$(GRADE)" || { echo "release-1-3: run it without OUTLINE and GRADE"; exit 1; }
	@rm -rf $(RELEASE_1_3_LOGS); mkdir -p $(RELEASE_1_3_LOGS); start=$$(date +%s); \
	$(call release_1_3_stream,release_1_2_identity,release-1-2-identity) & grade=$$!; \
	$(call release_1_3_stream,released_engine,SIGNOFF_KEEP_GOING=1 released-engine); \
	$(call release_1_3_stream,release_1_1_identity,release-1-1-identity) & identity=$$!; \
	$(call release_1_3_stream,wide,SIGNOFF_KEEP_GOING=1 signoff-wide); \
	wait $$identity $$grade; status=0; \
	for stream in released_engine wide release_1_1_identity release_1_2_identity; do \
	  echo "release-1-3: ---- $$stream"; grep -a "^signoff-step\|^SIGNOFF\|^release-1-[12]-identity\|: OK$$\|: FAILED\|PASS\|FAIL" \
	    $(RELEASE_1_3_LOGS)/$$stream.log | grep -v "^PASS  \|^FAIL  "; \
	  test "$$(cat $(RELEASE_1_3_LOGS)/$$stream.status)" = 0 || status=1; \
	done; \
	echo "release-1-3: done in $$(( $$(date +%s) - start )) s, status $$status"; exit $$status

# Release 1.2: the grade from a clean checkout, then release 1.1's identity in the same checkout
.PHONY: release-1-2
# Every step runs even where an earlier one failed, and the run fails at its end if any did.
release-1-2:
	@start=$$(date +%s); status=0; \
	$(MAKE) --no-print-directory SIGNOFF_KEEP_GOING=1 signoff-1250mhz || status=1; \
	$(MAKE) --no-print-directory release-1-1-identity || status=1; \
	echo "release-1-2: done in $$(( $$(date +%s) - start )) s, status $$status"; exit $$status

# Release 1.3 as released
# The wide top rebuilt in this checkout must give release 1.3's DEF byte for byte
# (runs/release_1_3.sha256, relative to the 1.125 GHz build folder). The wide top's flow needs release
# 1.1's synthesized top and the released ECO engine's views in that folder.
.PHONY: release-1-3-identity release-1-3-identity-check release-1-3-identity-fault
release-1-3-identity:
	@test -z "$(OUTLINE)$(GRADE)$(MEMORY)" || { echo "release-1-3-identity: run it without OUTLINE, GRADE and MEMORY"; exit 1; }
	@$(MAKE) --no-print-directory OUTLINE=wide top-gds || \
	  { echo "release-1-3-identity: FAIL, the wide top's rebuild stopped"; exit 1; }
	@$(MAKE) --no-print-directory release-1-3-identity-check
release-1-3-identity-check:
	@cd $(RELEASE_BUILD) && sha256sum -c $(abspath runs/release_1_3.sha256) && \
	  echo "release-1-3-identity: PASS, the wide top DEF in $(RELEASE_BUILD)/wide is release 1.3's" || \
	  { echo "release-1-3-identity: FAIL, the wide top DEF in $(RELEASE_BUILD)/wide differs from release 1.3's or is missing"; exit 1; }

# Show that the comparison fails on a digest that the layout does not have
# tests/cases/release_1_3_wrong.sha256 changes one digit of the wide top's digest.
release-1-3-identity-fault:
	@out=$$(cd $(RELEASE_BUILD) && sha256sum -c $(abspath tests/cases/release_1_3_wrong.sha256) 2>&1); status=$$?; \
	echo "$$out"; \
	if [ $$status -eq 0 ]; then \
	  echo "release-1-3-identity-fault: FAIL, the comparison passed a wrong digest"; exit 1; fi; \
	if ! echo "$$out" | grep -qx "wide/top_flow/results/asap7/tf_top/base/6_final.def: FAILED"; then \
	  echo "release-1-3-identity-fault: FAIL, the comparison failed for another reason"; exit 1; fi
	@echo "release-1-3-identity-fault: PASS, the comparison failed on the wide top's wrong digest, as it must"

# The memory derivative from a clean checkout
# The derivative engine is laid out from RTL, signed off, and its views written, its abstract checked
# against release 1.1's ECO engine's. Its top is release 1.1's frozen top with the GDS merged again,
# signed off, timed flat with the derivative engine, checked by the project's scripts, compared with
# the engine model and handed off, all in build/sram256. The top's steps need release 1.1's frozen top
# in the 1.125 GHz build folder (make frozen). Both sign-off runs are releases (SIGNOFF_MEMORY_ARGS).
MEMORY_ENGINE_STEPS := engine-gds signoff-engine engine-views memory-abstract-check memory-abstract-fault \
	engine-check engine-check-fault model-check one-address-faults fit-schedule sram256-mutants
MEMORY_TOP_STEPS := top-gds signoff-top engine-clocks-released top-flat scan-flush-final top-reset-x slvt-design \
	hold-cells handoff-boundary scan-chains scan-chains-check handoff
SIGNOFF_MEMORY_ARGS ?= --release
SIGNOFF_ARGS_tf_engine_sram256 = $(SIGNOFF_MEMORY_ARGS)
SIGNOFF_ARGS_tf_top_sram256 = $(SIGNOFF_MEMORY_ARGS)
.PHONY: signoff-sram256 signoff-sram256-engine signoff-sram256-top
signoff-sram256-engine:
	@$(MAKE) --no-print-directory MEMORY=sram256 SIGNOFF_STEPS="$(MEMORY_ENGINE_STEPS)" signoff
signoff-sram256-top:
	@$(MAKE) --no-print-directory MEMORY=sram256 SIGNOFF_STEPS="$(MEMORY_TOP_STEPS)" signoff
signoff-sram256: signoff-sram256-engine
	@$(MAKE) --no-print-directory signoff-sram256-top

# Release 1.4: the memory derivative from a clean checkout, with the identities of releases 1.1 to 1.3
# Three streams start together in build folders of their own: the grade's rebuild for release 1.2's
# identity, the derivative engine, and release 1.1's build (its frozen levels, the late change on the
# engine and the released ECO engine's views). Once release 1.1's build stands, the wide top (release
# 1.3's identity) is rebuilt beside the derivative's top, which also waits for its engine. Every step
# runs even where an earlier one failed, and the run fails at its end if any did; each stream's log is
# printed as it ends.
RELEASE_1_4_LOGS := $(BUILD_DIR)/release_1_4
RELEASE_1_4_RELEASED_STEPS := $(FROZEN_STEPS) eco-engine signoff-engine-eco eco-engine-views \
	released-engine-views-check released-engine-views-fault
release_1_4_stream = { $(MAKE) --no-print-directory $(2) > $(RELEASE_1_4_LOGS)/$(1).log 2>&1; \
	echo $$? > $(RELEASE_1_4_LOGS)/$(1).status; echo "release-1-4: $(1) ended, status $$(cat $(RELEASE_1_4_LOGS)/$(1).status)"; }
.PHONY: release-1-4 release-1-1-identity-check
release-1-1-identity-check:
	@cd $(RELEASE_BUILD) && sha256sum -c $(abspath runs/release_1_1.sha256) && \
	  echo "release-1-1-identity: PASS, the frozen engine, frozen top and ECO engine DEFs are release 1.1's" || \
	  { echo "release-1-1-identity: FAIL, a DEF differs from release 1.1's"; exit 1; }
release-1-4:
	@test -z "$(OUTLINE)$(GRADE)$(MEMORY)" || { echo "release-1-4: run it without OUTLINE, GRADE and MEMORY"; exit 1; }
	@rm -rf $(RELEASE_1_4_LOGS); mkdir -p $(RELEASE_1_4_LOGS); start=$$(date +%s); \
	$(call release_1_4_stream,release_1_2_identity,release-1-2-identity) & grade=$$!; \
	$(call release_1_4_stream,sram256_engine,SIGNOFF_KEEP_GOING=1 signoff-sram256-engine) & engine=$$!; \
	$(call release_1_4_stream,released,SIGNOFF_KEEP_GOING=1 SIGNOFF_STEPS="$(RELEASE_1_4_RELEASED_STEPS) \
	  release-1-1-identity-check release-1-1-identity-fault" signoff); \
	$(call release_1_4_stream,release_1_3_identity,SIGNOFF_KEEP_GOING=1 SIGNOFF_STEPS="release-1-3-identity \
	  release-1-3-identity-fault" signoff) & wide=$$!; \
	wait $$engine; \
	$(call release_1_4_stream,sram256_top,SIGNOFF_KEEP_GOING=1 signoff-sram256-top); \
	wait $$wide $$grade; status=0; \
	for stream in released sram256_engine sram256_top release_1_3_identity release_1_2_identity; do \
	  echo "release-1-4: ---- $$stream"; grep -a "^signoff-step\|^SIGNOFF\|^release-1-[123]-identity\|: OK$$\|: FAILED\|PASS\|FAIL" \
	    $(RELEASE_1_4_LOGS)/$$stream.log | grep -v "^PASS  \|^FAIL  "; \
	  test "$$(cat $(RELEASE_1_4_LOGS)/$$stream.status)" = 0 || status=1; \
	done; \
	echo "release-1-4: done in $$(( $$(date +%s) - start )) s, status $$status"; exit $$status

# Every configuration from a clean checkout, with one sign-off run at a time
# The layouts build side by side in their own folders: release 1.1's engine, its late change and top
# in build, the 1.25 GHz grade in build/1250mhz, the wide outline in build/wide and the memory
# derivative in build/sram256. The sign-off runs queue in one stream, the engines first, since each
# top's layout needs its engine's views and those take the engine's sign-off extraction, and the
# frozen top of release 1.1's build last, since the released builds share its layout. Each
# configuration's flat timing and project checks follow its top's sign-off. Every step runs even
# where an earlier one failed, unless it needs that one's result, and the run fails at its end if any
# step did. Each step's log and time are in build/signoff_all. After a change that moves a top's
# figures, give SIGNOFF_ARGS=--record and empty the release arguments (SIGNOFF_ECO_ARGS=
# SIGNOFF_MEMORY_ARGS= SIGNOFF_WIDE_ARGS=), since a release run compares with the record.
SIGNOFF_ALL_LOGS := $(BUILD_DIR)/signoff_all
SIGNOFF_ALL_STEPS_base := top-flat scan-flush-final top-reset-x slvt-design engine-check top-check hold-cells \
	handoff-boundary
SIGNOFF_ALL_STEPS_eco := top-flat-eco eco-scan-flush eco-reset-x eco-slvt-design handoff-boundary-eco
SIGNOFF_ALL_STEPS_grade := top-flat scan-flush-final top-reset-x slvt-design engine-check top-check hold-cells \
	handoff-boundary scan-chains scan-chains-check handoff
SIGNOFF_ALL_STEPS_wide := top-flat scan-flush-final eco-reset-x slvt-design top-check top-check-fault hold-cells \
	handoff-boundary scan-chains scan-chains-check handoff handoff-faults-wide
SIGNOFF_ALL_STEPS_sram256_engine := memory-abstract-check memory-abstract-fault engine-check engine-check-fault \
	model-check one-address-faults fit-schedule sram256-mutants
SIGNOFF_ALL_STEPS_sram256 := engine-clocks-released top-flat scan-flush-final top-reset-x slvt-design hold-cells \
	handoff-boundary scan-chains scan-chains-check handoff
.PHONY: signoff-all
signoff-all:
	@test -z "$(OUTLINE)$(GRADE)$(MEMORY)" || { echo "signoff-all: run it without OUTLINE, GRADE and MEMORY"; exit 1; }
	@rm -rf $(SIGNOFF_ALL_LOGS); mkdir -p $(SIGNOFF_ALL_LOGS); start=$$(date +%s); logs=$(SIGNOFF_ALL_LOGS); \
	step() { name=$$1; shift; begin=$$(date +%s); echo "signoff-all: $$name started $$(date -u +%H:%M:%S)"; \
	  if $(MAKE) --no-print-directory "$$@" > $$logs/$$name.log 2>&1; then touch $$logs/$$name.ok; \
	    echo "signoff-all: $$name done in $$(( $$(date +%s) - begin )) s"; \
	  else touch $$logs/$$name.failed; echo "signoff-all: $$name FAILED after $$(( $$(date +%s) - begin )) s"; return 1; fi; }; \
	after() { for name in "$$@"; do while [ ! -e $$logs/$$name.ok ] && [ ! -e $$logs/$$name.failed ]; do sleep 5; done; \
	  [ -e $$logs/$$name.ok ] || return 1; done; }; \
	steps() { prefix=$$1; options=$$2; shift 2; for target in "$$@"; do step $${prefix}_$$target $$options $$target; done; }; \
	skip() { for name in "$$@"; do [ -e $$logs/$$name.ok ] || [ -e $$logs/$$name.failed ] || \
	  { touch $$logs/$$name.failed; echo "signoff-all: $$name skipped" > $$logs/$$name.log; }; done; }; \
	{ step base_engine_gds engine-gds && step base_eco_engine eco-engine || skip base_eco_engine; } & \
	step grade_engine_gds GRADE=1250mhz engine-gds & \
	step sram256_engine_gds MEMORY=sram256 engine-gds & \
	{ after signoff_tf_engine && step base_engine_views engine-views && step base_top_gds top-gds || \
	  skip base_engine_views base_top_gds; } & \
	{ after signoff_tf_engine_eco && step base_eco_views eco-engine-views && after base_top_gds && \
	  step base_eco_top eco-top || skip base_eco_views base_eco_top; } & \
	{ after signoff_tf_engine_1250mhz && step grade_engine_views GRADE=1250mhz engine-views && \
	  step grade_top_gds GRADE=1250mhz top-gds || skip grade_engine_views grade_top_gds; } & \
	{ after base_eco_views base_top_gds && step wide_top_gds OUTLINE=wide top-gds || skip wide_top_gds; } & \
	{ after signoff_tf_engine_sram256 && step sram256_engine_views MEMORY=sram256 engine-views && \
	  after base_top_gds && step sram256_top_gds MEMORY=sram256 top-gds || skip sram256_engine_views sram256_top_gds; } & \
	{ { after base_engine_gds && step signoff_tf_engine signoff-engine || skip signoff_tf_engine; }; \
	  { after grade_engine_gds && step signoff_tf_engine_1250mhz GRADE=1250mhz signoff-engine || \
	    skip signoff_tf_engine_1250mhz; }; \
	  { after base_eco_engine && step signoff_tf_engine_eco signoff-engine-eco || skip signoff_tf_engine_eco; }; \
	  { after sram256_engine_gds && step signoff_tf_engine_sram256 MEMORY=sram256 signoff-engine || \
	    skip signoff_tf_engine_sram256; }; \
	  { after base_eco_top && step signoff_tf_top_eco signoff-top-eco || skip signoff_tf_top_eco; }; \
	  { after grade_top_gds && step signoff_tf_top_1250mhz GRADE=1250mhz signoff-top || skip signoff_tf_top_1250mhz; }; \
	  { after sram256_top_gds && step signoff_tf_top_sram256 MEMORY=sram256 signoff-top || skip signoff_tf_top_sram256; }; \
	  { after wide_top_gds && step signoff_tf_top_wide OUTLINE=wide signoff-top || skip signoff_tf_top_wide; }; \
	  { after base_top_gds && step signoff_tf_top signoff-top || skip signoff_tf_top; }; } & \
	{ after sram256_engine_views && steps sram256_engine MEMORY=sram256 $(SIGNOFF_ALL_STEPS_sram256_engine); } & \
	{ after signoff_tf_top_eco && steps eco "" $(SIGNOFF_ALL_STEPS_eco); skip eco_handoff-boundary-eco; } & \
	{ after signoff_tf_top eco_handoff-boundary-eco && steps base "" $(SIGNOFF_ALL_STEPS_base); } & \
	{ after signoff_tf_top_1250mhz && steps grade GRADE=1250mhz $(SIGNOFF_ALL_STEPS_grade); } & \
	{ after signoff_tf_top_wide && steps wide OUTLINE=wide $(SIGNOFF_ALL_STEPS_wide); } & \
	{ after signoff_tf_top_sram256 && steps sram256 MEMORY=sram256 $(SIGNOFF_ALL_STEPS_sram256); } & \
	wait; failed=$$(cd $$logs && ls *.failed 2> /dev/null | sed 's/\.failed$$//'); \
	for name in $$failed; do echo "signoff-all: ---- $$name"; tail -20 $$logs/$$name.log; done; \
	echo "signoff-all: done in $$(( $$(date +%s) - start )) s"; \
	if [ -n "$$failed" ]; then echo "signoff-all: FAILED steps: $$(echo $$failed)"; exit 1; fi; \
	echo "signoff-all: every step passed"

# Run one configuration, unless its last run passed on inputs of the same content
# The report lists every input that the run read; the configurations, benches and the engine's own
# report for the top's levels check are compared through a stamp beside it.
SIGNOFF_STAMPS := $(BUILD_DIR)/signoff_stamps
SIGNOFF_EXTRA = signoff/$(1).toml $(wildcard tb/*.sv tb/models/*.v) $(SIGNOFF_EXTRA_$(1))
SIGNOFF_EXTRA_tf_engine = signoff/tf_engine.limits.toml
SIGNOFF_EXTRA_tf_top = signoff/tf_top.limits.toml signoff/tf_top.power.toml $(SIGNOFF_RUNS)/tf_engine/report.json
SIGNOFF_EXTRA_tf_engine_eco = $(SIGNOFF_EXTRA_tf_engine) $(wildcard eco/*.patch)
SIGNOFF_EXTRA_tf_top_eco = signoff/tf_top.limits.toml signoff/tf_top.power.toml \
	$(SIGNOFF_RUNS)/tf_engine_eco/report.json $(wildcard eco/*.patch)
SIGNOFF_EXTRA_tf_engine_1250mhz = signoff/tf_engine_1250mhz.limits.toml $(wildcard eco/*.patch)
SIGNOFF_EXTRA_tf_top_wide = signoff/tf_top_wide.limits.toml signoff/tf_top_wide.power.toml \
	$(SIGNOFF_RUNS)/tf_engine_eco/report.json $(wildcard eco/*.patch)
SIGNOFF_EXTRA_tf_top_1250mhz = signoff/tf_top_1250mhz.limits.toml signoff/tf_top.power.toml \
	$(SIGNOFF_RUNS)/tf_engine_1250mhz/report.json $(wildcard eco/*.patch)
SIGNOFF_EXTRA_tf_engine_sram256 = signoff/tf_engine_sram256.limits.toml $(wildcard eco/*.patch)
SIGNOFF_EXTRA_tf_top_sram256 = signoff/tf_top_sram256.limits.toml signoff/tf_top.power.toml \
	$(SIGNOFF_RUNS)/tf_engine_sram256/report.json $(wildcard eco/*.patch)

# The ECO build's configurations run as a release, which compares their figures with the record
SIGNOFF_ECO_ARGS ?= --release
SIGNOFF_ARGS_tf_engine_eco = $(SIGNOFF_ECO_ARGS)
SIGNOFF_ARGS_tf_top_eco = $(SIGNOFF_ECO_ARGS)
signoff_level = mkdir -p $(SIGNOFF_STAMPS); \
	if scripts/signoff_current check $(SIGNOFF_RUNS)/$(1)/report.json $(SIGNOFF_STAMPS)/$(1) $(call SIGNOFF_EXTRA,$(1)); then \
	  echo "signoff: $(1) not run again"; \
	else \
	  rm -f $(SIGNOFF_STAMPS)/$(1); \
	  signoff run signoff/$(1).toml -j $(CI_CORES) $(SIGNOFF_ARGS) $(SIGNOFF_ARGS_$(1)) && \
	  scripts/signoff_current write - $(SIGNOFF_STAMPS)/$(1) $(call SIGNOFF_EXTRA,$(1)); \
	fi

signoff-engine:
	@$(call signoff_level,tf_engine$(BUILD_SUFFIX))

signoff-top:
	@$(call signoff_level,tf_top$(BUILD_SUFFIX)$(OUTLINE_SUFFIX))

signoff-engine-eco:
	@$(call signoff_level,tf_engine_eco)

signoff-top-eco:
	@$(call signoff_level,tf_top_eco)

scan-flush-final:
	$(MAKE) --no-print-directory SCAN_STAGE=6_final scan-flush

# Write the top's committed pin order from the released top's routed pins
# doc/tf_top_pin_order.txt is generated so; the 1.25 GHz grade's hand-off must place its pins the same.
.PHONY: top-pin-order
top-pin-order:
	@test -z "$(GRADE)$(OUTLINE)" || { echo "top-pin-order: the committed pin order comes from the 1.125 GHz build"; exit 1; }
	tclsh scripts/top_pin_order.tcl $(TOP_RESULTS)/6_final.def doc/tf_top_pin_order.txt

# Layout pictures of both levels for the README and the run records
# A speed grade's pictures carry its name (runs/tf_top_1250mhz_layout.png).
# The wide outline draws its top alone (runs/tf_top_wide_layout.png), since its engine is release 1.1's.
# The memory derivative draws its engine alone (runs/tf_engine_sram256_layout.png), since its top is
# release 1.1's.
.PHONY: pictures
pictures:
	$(if $(OUTLINE),,PICTURE_DEF=$(ENGINE_RESULTS)/6_final.def PICTURE_PNG=$(abspath runs/tf_engine$(BUILD_SUFFIX)_layout.png) \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit scripts/layout_picture.tcl)
	$(if $(MEMORY),,PICTURE_RESOLUTION=0.5 PICTURE_LEFS=$(ENGINE_LEF) PICTURE_DEF=$(TOP_RESULTS)/6_final.def \
	  PICTURE_PNG=$(abspath runs/tf_top$(GRADE_SUFFIX)$(OUTLINE_SUFFIX)_layout.png) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -exit scripts/layout_picture.tcl)

include eco/eco.mk
include scripts/scan_chains.mk
