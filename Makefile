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
# placement with its checks and equivalence, the constraints of both levels before routing, and the
# reset and scan simulations.
CI_OUT := $(BUILD_DIR)/ci
CI_LEVELS := tf_engine tf_top
CI_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
CI_CORES ?= 8
.PHONY: ci ci-function ci-early ci-verif
# The flow runs in a folder of its own, so that a local run leaves the signed-off layouts alone.
CI_WORK := $(BUILD_DIR)/ci_work
ci:
	$(MAKE) --no-print-directory ci-function
	$(MAKE) --no-print-directory BUILD_DIR=$(CI_WORK) engine-ci
	$(MAKE) --no-print-directory BUILD_DIR=$(CI_WORK) ci-early
	$(MAKE) --no-print-directory BUILD_DIR=$(CI_WORK) ci-verif
	@echo "ci: every check passed"

ci-function:
	@for level in $(CI_LEVELS); do \
	  echo "ci: $$level $(CI_FUNCTION_CHECKS)"; \
	  signoff run signoff/$$level.toml --only $(CI_FUNCTION_CHECKS) -j $(CI_CORES) \
	    --out $(CI_OUT)/function_$$level || exit 1; \
	done

# The engine is judged on its placed DEF, the top on a netlist synthesized with the engine as a box
CI_TOP_EARLY := $(CI_OUT)/early
ci-early: $(ENGINE_RESULTS)/3_place.def
	signoff run signoff/tf_engine.toml --early $(ENGINE_RESULTS)/3_place.def --out $(CI_OUT)/early_tf_engine
	$(MAKE) --no-print-directory BUILD_DIR=$(CI_TOP_EARLY) ENGINE_LIB_SLOW= ENGINE_LEF= \
	  MACRO_LIBS_tf_top= MACRO_LEFS_tf_top= $(CI_TOP_EARLY)/tf_top/synth/netlist.v
	signoff run signoff/tf_top.toml --early $(CI_TOP_EARLY)/tf_top/synth/netlist.v --out $(CI_OUT)/early_tf_top

ci-verif:
	$(MAKE) --no-print-directory top-reset-x
	$(MAKE) --no-print-directory engine-scan-flush

# SLVT share over the whole design: the top's own cells and eight engines
.PHONY: slvt-design
slvt-design:
	scripts/slvt_share $(TOP_RESULTS)/6_final.def "$(ENGINE_RESULTS)/6_final.def*8"

# Every level from a clean checkout to GDS, then the sign-off command and the project's own scripts
# Each sign-off run may end OPEN while misses stand in signoff/pending; FAIL stops here. Each step
# prints its wall time.
SIGNOFF_STEPS := engine-gds engine-views top-gds signoff-engine signoff-top top-flat scan-flush-final \
	top-reset-x slvt-design engine-check top-check
.PHONY: signoff signoff-engine signoff-top scan-flush-final
signoff:
	@start=$$(date +%s); for step in $(SIGNOFF_STEPS); do \
	  begin=$$(date +%s); echo "signoff-step: $$step started $$(date -u +%H:%M:%S)"; \
	  $(MAKE) --no-print-directory $$step || { echo "signoff-step: $$step FAILED after $$(( $$(date +%s) - begin )) s"; exit 1; }; \
	  echo "signoff-step: $$step done in $$(( $$(date +%s) - begin )) s"; \
	done; echo "signoff-step: all steps done in $$(( $$(date +%s) - start )) s"

# Run one configuration, unless its last run passed on inputs of the same content
# The report lists every input that the run read; the configurations, benches and the engine's own
# report for the top's levels check are compared through a stamp beside it.
SIGNOFF_STAMPS := $(BUILD_DIR)/signoff_stamps
SIGNOFF_EXTRA = signoff/$(1).toml $(wildcard tb/*.sv tb/models/*.v) $(SIGNOFF_EXTRA_$(1))
SIGNOFF_EXTRA_tf_engine = signoff/tf_engine.limits.toml
SIGNOFF_EXTRA_tf_top = signoff/tf_top.limits.toml signoff/tf_top.power.toml $(BUILD_DIR)/signoff/tf_engine/report.json
signoff_level = mkdir -p $(SIGNOFF_STAMPS); \
	if scripts/signoff_current check $(BUILD_DIR)/signoff/$(1)/report.json $(SIGNOFF_STAMPS)/$(1) $(call SIGNOFF_EXTRA,$(1)); then \
	  echo "signoff: $(1) not run again"; \
	else \
	  rm -f $(SIGNOFF_STAMPS)/$(1); \
	  signoff run signoff/$(1).toml -j $(CI_CORES) $(SIGNOFF_ARGS) && \
	  scripts/signoff_current write - $(SIGNOFF_STAMPS)/$(1) $(call SIGNOFF_EXTRA,$(1)); \
	fi

signoff-engine:
	@$(call signoff_level,tf_engine)

signoff-top:
	@$(call signoff_level,tf_top)

scan-flush-final:
	$(MAKE) --no-print-directory SCAN_STAGE=6_final scan-flush

# Layout pictures of both levels for the README and the run records
.PHONY: pictures
pictures:
	PICTURE_DEF=$(ENGINE_RESULTS)/6_final.def PICTURE_PNG=$(abspath runs/tf_engine_layout.png) \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit scripts/layout_picture.tcl
	PICTURE_RESOLUTION=0.5 PICTURE_LEFS=$(ENGINE_LEF) PICTURE_DEF=$(TOP_RESULTS)/6_final.def \
	  PICTURE_PNG=$(abspath runs/tf_top_layout.png) QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit scripts/layout_picture.tcl

include eco/eco.mk
