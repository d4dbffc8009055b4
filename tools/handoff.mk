# Hand-off: the top's views and the folder for chip integration

HANDOFF_DIR := $(BUILD_DIR)/handoff
HANDOFF_WORK := $(BUILD_DIR)/handoff_work

# Top views
# The top's database and the engine views of its build are parameters, so that the same rule writes
# the ECO top's views from the same database with the ECO engine's Liberty. top.mk is read after this
# file, so these defaults stay lazy.
TOP_VIEWS_DB ?= $(TOP_RESULTS)/6_final.odb
TOP_VIEWS_DIR ?= $(TOP_RESULTS)
TOP_VIEW_STEPS := func shift slow typical fast
TOP_VIEW_NAMES := tf_top.lef tf_top.v tf_top.func.sdc tf_top.shift.sdc \
	$(foreach corner,slow typical fast,tf_top_$(corner).lib tf_top_$(corner).spef)
top_view_files = $(addprefix $(1)/,$(TOP_VIEW_NAMES))
top_views_work = $(abspath $(HANDOFF_WORK)/top_views/$(notdir $(1)))

# Run a script in the layout flow's setting, with logs under the hand-off's work folder
TOP_VIEWS_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(SRC_COPY)/flow/tf_top/config.mk) WORK_HOME=$(call top_views_work,$(1)) \
	OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(NUM_CORES) SKIP_REPORT_METRICS=1 \
	ENGINE_LEF=$(ENGINE_LEF) ENGINE_LIB_SLOW=$(ENGINE_LIB_SLOW) ENGINE_LIB_FAST=$(ENGINE_LIB_FAST) \
	ENGINE_GDS=$(ENGINE_GDS)

# Write the views of the routed top into its results folder
# Each corner's Liberty model and parasitics come from a session of their own, and each mode's
# constraints from a slow-corner session. The rule is a pattern because top.mk is read later; a
# folder other than TOP_VIEWS_DIR gets a prerequisite that cannot exist, so the rule never claims
# another file of the same name (such as the content copy of the constraints).
$(foreach name,$(TOP_VIEW_NAMES),%/$(name)): \
		$$(if $$(filter $$(abspath $$*),$$(abspath $$(TOP_VIEWS_DIR))),,$$*/not-the-top-views-folder) \
		$$(TOP_VIEWS_DB) \
		$$(addprefix $$(ENGINE_VIEWS)/,tf_engine_slow.lib tf_engine_typical.lib tf_engine_fast.lib) \
		$$(call src_copy,flow/tf_top/write_views.tcl constraints/tf_top.func.sdc constraints/tf_top.shift.sdc)
	@echo "top-views: $(TOP_VIEWS_DB) with the engine views in $(ENGINE_VIEWS), into $*"
	@logs=$(call top_views_work,$*)/logs/asap7/tf_top/base; \
	for step in $(TOP_VIEW_STEPS); do \
	  $(call TOP_VIEWS_FLOW,$*) run RUN_SCRIPT=$(abspath flow/tf_top/write_views.tcl) VIEW_STEP=$$step \
	    VIEWS_DIR=$(abspath $*) TOP_VIEWS_DB=$(abspath $(TOP_VIEWS_DB)) ENGINE_VIEWS=$(abspath $(ENGINE_VIEWS)) \
	    TOP_SDC_DIR=$(abspath constraints) VIEWS_WORK=$(call top_views_work,$*) \
	    RUN_LOG_NAME_STEM=views_$$step > /dev/null 2>&1 || \
	    { tail -5 $$logs/views_$$step.log; exit 1; }; \
	  grep "^write_views:" $$logs/views_$$step.log; \
	done

.PHONY: top-views
top-views: $$(call top_view_files,$$(TOP_VIEWS_DIR))

# Results of both builds
# The ECO build's folders are defaults until its flow is in place. The ECO top is the frozen top's
# layout with the ECO engine inside, so its database may be named apart from its views' folder.
FROZEN_ENGINE_RESULTS ?= $(ENGINE_RESULTS)
FROZEN_TOP_RESULTS ?= $(TOP_RESULTS)
ECO_ENGINE_RESULTS ?= $(BUILD_DIR)/eco_flow/results/asap7/tf_engine/eco
ECO_TOP_RESULTS ?= $(BUILD_DIR)/top_flow/results/asap7/tf_top/eco
ECO_TOP_DB ?= $(ECO_TOP_RESULTS)/6_final.odb
ECO_TOP_DEF ?= $(ECO_TOP_RESULTS)/6_final.def
ECO_TOP_GDS ?= $(ECO_TOP_RESULTS)/6_final.gds

# Files of one level and build as NAME=SOURCE
# Arguments: level, build, views folder, database, DEF, GDS.
handoff_files = $(1)_$(2).gds=$(6) $(1)_$(2).lef=$(3)/$(1).lef $(1)_$(2).v=$(3)/$(1).v \
	$(foreach corner,slow typical fast,$(1)_$(2)_$(corner).lib=$(3)/$(1)_$(corner).lib \
	  $(1)_$(2)_$(corner).spef=$(3)/$(1)_$(corner).spef) \
	$(foreach mode,func shift,$(1)_$(2).$(mode).sdc=$(3)/$(1).$(mode).sdc) \
	$(1)_$(2).odb=$(4) $(1)_$(2).def=$(5)
handoff_build = $(call handoff_files,$(1),$(2),$(abspath $(3)),$(abspath $(3))/6_final.odb,$(abspath $(3))/6_final.def,$(abspath $(3))/6_final.gds)
HANDOFF_CHECKS := $(HANDOFF_WORK)/checks
HANDOFF_FILES = \
	$(call handoff_build,tf_engine,frozen,$(FROZEN_ENGINE_RESULTS)) \
	$(call handoff_build,tf_top,frozen,$(FROZEN_TOP_RESULTS)) \
	$(call handoff_build,tf_engine,eco,$(ECO_ENGINE_RESULTS)) \
	$(call handoff_files,tf_top,eco,$(abspath $(ECO_TOP_RESULTS)),$(abspath $(ECO_TOP_DB)),$(abspath $(ECO_TOP_DEF)),$(abspath $(ECO_TOP_GDS))) \
	tf_engine.pin_order.txt=$(ENGINE_PIN_ORDER) tf_top.pin_order.txt=$(HANDOFF_CHECKS)/tf_top.frozen.pin_order.txt \
	tf_engine.port_budgets.txt=$(HANDOFF_CHECKS)/tf_engine.frozen.port_budgets.txt \
	tf_top.port_budgets.txt=$(HANDOFF_CHECKS)/tf_top.frozen.port_budgets.txt \
	tf_engine.scan_chains.txt=$(HANDOFF_CHECKS)/tf_engine.eco.scan_chains.txt \
	tf_top.scan_chains.txt=$(HANDOFF_CHECKS)/tf_top.eco.scan_chains.txt

# Committed inputs that decide the content of each hand-off file
# The manifest gives every file the last commit that changed one of its inputs, with +dirty where the
# checkout differs in them. A make include counts as a whole. This file is no input: its rules only
# pass paths and step names to the view scripts, which are listed.
HANDOFF_INPUTS_ENGINE = $(RTL_tf_engine) $(SDC_tf_engine) flow/tf_engine flow/common tools/synth.tcl \
	tools/common.mk tools/engine.mk tools/write_def.tcl
HANDOFF_INPUTS_ENGINE_ECO = $(HANDOFF_INPUTS_ENGINE) eco flow/tf_engine_eco tools/eco_layout.mk
HANDOFF_INPUTS_TOP = $(HANDOFF_INPUTS_ENGINE) $(RTL_tf_top) constraints/tf_top.func.sdc \
	constraints/tf_top.shift.sdc flow/tf_top tools/top.mk
HANDOFF_INPUTS_TOP_ECO = $(HANDOFF_INPUTS_TOP) $(HANDOFF_INPUTS_ENGINE_ECO) tools/top_eco.mk
HANDOFF_INPUT_LISTS = \
	--inputs 'tf_engine_frozen*=$(HANDOFF_INPUTS_ENGINE)' \
	--inputs 'tf_engine_eco*=$(HANDOFF_INPUTS_ENGINE_ECO)' \
	--inputs 'tf_top_frozen*=$(HANDOFF_INPUTS_TOP)' \
	--inputs 'tf_top_eco*=$(HANDOFF_INPUTS_TOP_ECO)' \
	--inputs 'tf_engine.pin_order.txt=$(HANDOFF_INPUTS_ENGINE) $(ENGINE_PIN_ORDER) scripts/placed_pin_order.tcl' \
	--inputs 'tf_top.pin_order.txt=$(HANDOFF_INPUTS_TOP) scripts/top_pin_order.tcl' \
	--inputs 'tf_engine.port_budgets.txt=$(HANDOFF_INPUTS_ENGINE) scripts/port_budgets signoff/tf_engine.toml \
	  signoff/tf_engine.limits.toml' \
	--inputs 'tf_top.port_budgets.txt=$(HANDOFF_INPUTS_TOP) scripts/port_budgets signoff/tf_top.toml \
	  signoff/tf_top.limits.toml' \
	--inputs 'tf_engine.scan_chains.txt=$(HANDOFF_INPUTS_ENGINE_ECO) scripts/scan_chains' \
	--inputs 'tf_top.scan_chains.txt=$(HANDOFF_INPUTS_TOP_ECO) scripts/scan_chains'
HANDOFF_REPOSITORY ?= .

# Print each hand-off file's commit without building or copying anything
.PHONY: handoff-commits
handoff-commits:
	@scripts/handoff_folder --commits-only --repository $(HANDOFF_REPOSITORY) $(HANDOFF_INPUT_LISTS) \
	  $(HANDOFF_DIR) $(HANDOFF_FILES)

# Port budgets of a level from its sign-off configuration and a build's views
# Arguments: level, build, views folder.
handoff_budgets = scripts/port_budgets $(1) signoff/$(1)$(BUILD_SUFFIX)$(OUTLINE_SUFFIX).toml $(3)/$(1).lef \
	$(HANDOFF_CHECKS)/$(1).$(2).port_budgets.txt --sdc func=$(3)/$(1).func.sdc --sdc shift=$(3)/$(1).shift.sdc

# Fail when the ECO build's file differs from the frozen build's
handoff_same = cmp -s $(HANDOFF_CHECKS)/$(1).frozen.$(2) $(HANDOFF_CHECKS)/$(1).eco.$(2) || \
	{ echo "handoff: FAIL, the ECO build's $(1) $(2) differs from the frozen build's"; \
	  diff $(HANDOFF_CHECKS)/$(1).frozen.$(2) $(HANDOFF_CHECKS)/$(1).eco.$(2) | head -5; exit 1; }

# Describe a level's scan chains from its final layouts and check them against its netlist views
# Arguments: level, build, final DEFs and netlist views, each the top's first.
handoff_scan_chains = $(SCAN_CHAINS) write $(HANDOFF_CHECKS)/$(1).$(2).scan_chains.txt $(3) && \
	$(SCAN_CHAINS) check $(HANDOFF_CHECKS)/$(1).$(2).scan_chains.txt $(4)

# Fail when the ECO build's scan chains differ from the frozen build's
# Only the lines that name the layouts and their digests may differ. Arguments: folder, level.
handoff_same_chains = for build in frozen eco; do \
	  grep -v '^\# layout' $(1)/$(2).$$build.scan_chains.txt > $(1)/$(2).$$build.scan_chains.compared || exit 1; \
	done; \
	cmp -s $(1)/$(2).frozen.scan_chains.compared $(1)/$(2).eco.scan_chains.compared || \
	{ echo "handoff: FAIL, the ECO build's $(2) scan chains differ from the frozen build's"; \
	  diff $(1)/$(2).frozen.scan_chains.compared $(1)/$(2).eco.scan_chains.compared | head -5; exit 1; }

# Fail when a pin order differs from its reference
# Arguments: pin order, reference, level.
handoff_same_pins = cmp -s $(1) $(2) || \
	{ echo "handoff: FAIL, the $(3) pins in $(1) differ from $(2)"; diff $(2) $(1) | head -5; exit 1; }

# Keep the layouts as they are
# The views' rules reach back to the layouts, and the ECO engine's through its stamps to synthesis of
# the patched RTL. The hand-off only reads the layouts, so it passes each of them as old to the
# views' make calls: a changed input rewrites views, never a layout.
handoff_keep = $(foreach layout,$(abspath $(1)),-o $(layout))

# Committed pin order of the wide top
# The wide top's pins stand at places of their own, so its hand-off compares them with this file,
# which top-pin-order-wide writes from the routed layout.
TOP_WIDE_PIN_ORDER ?= doc/tf_top_wide_pin_order.txt

# Digests of release 1.1's DEFs, relative to its build folder
RELEASED_DIGESTS ?= runs/release_1_1.sha256

ifeq ($(OUTLINE),wide)

# Hand-off of the wide outline
# The wide outline has one build: release 1.1's synthesized top laid out in the wide outline around
# the released ECO engine. The top's files are named after the top and the outline (tf_top_wide.gds,
# tf_top_wide.pin_order.txt). The engine's files are the released ECO engine's views as they stand,
# under the names of release 1.1's ECO hand-off (tf_engine_eco.gds), so the manifest lists their digests.
HANDOFF_LEVEL_FILES := pin_order port_budgets scan_chains
HANDOFF_FILES = \
	$(call handoff_build,tf_top,$(OUTLINE),$(TOP_RESULTS)) \
	$(call handoff_build,tf_engine,eco,$(ENGINE_VIEWS)) \
	tf_engine_eco.pin_order.txt=$(HANDOFF_CHECKS)/tf_engine.eco.pin_order.txt \
	$(foreach kind,$(HANDOFF_LEVEL_FILES),tf_top_$(OUTLINE).$(kind).txt=$(HANDOFF_CHECKS)/tf_top.$(OUTLINE).$(kind).txt)

# Committed inputs of the wide outline's files
# The wide top takes the inputs of release 1.1's ECO top, whose synthesized netlist and engine views it
# lays out. A view's pattern takes every name of its level that does not end in .txt.
HANDOFF_INPUTS_TOP_WIDE = $(HANDOFF_INPUTS_TOP_ECO)
HANDOFF_INPUT_LISTS = \
	--inputs 'tf_top_$(OUTLINE)[._]*[!t]=$(HANDOFF_INPUTS_TOP_WIDE)' \
	--inputs 'tf_engine_eco[._]*[!t]=$(HANDOFF_INPUTS_ENGINE_ECO)' \
	--inputs 'tf_engine_eco.pin_order.txt=$(HANDOFF_INPUTS_ENGINE_ECO) doc/tf_engine_pin_order.txt \
	  scripts/placed_pin_order.tcl' \
	--inputs 'tf_top_$(OUTLINE).pin_order.txt=$(HANDOFF_INPUTS_TOP_WIDE) $(TOP_WIDE_PIN_ORDER) \
	  scripts/top_pin_order.tcl' \
	--inputs 'tf_top_$(OUTLINE).port_budgets.txt=$(HANDOFF_INPUTS_TOP_WIDE) scripts/port_budgets \
	  signoff/tf_top$(OUTLINE_SUFFIX).toml signoff/tf_top$(OUTLINE_SUFFIX).limits.toml' \
	--inputs 'tf_top_$(OUTLINE).scan_chains.txt=$(HANDOFF_INPUTS_TOP_WIDE) scripts/scan_chains'

# Write the wide outline's hand-off folder
# The engine's DEF must be release 1.1's ECO engine's, and the top's views are written with that
# engine's views. The routed top's pins must equal the wide top's committed pin order.
HANDOFF_LAYOUTS = $(addprefix $(TOP_RESULTS)/,6_final.odb 6_final.def) $(addprefix $(ENGINE_VIEWS)/,6_final.odb 6_final.def)
HANDOFF_ENGINE_VIEWS = $(addprefix $(ENGINE_VIEWS)/,6_final.gds tf_engine.lef tf_engine.v tf_engine.func.sdc \
	tf_engine.shift.sdc $(foreach corner,slow typical fast,tf_engine_$(corner).lib tf_engine_$(corner).spef))
.PHONY: handoff
handoff:
	@echo "$$(awk '$$2 == "eco_flow/results/asap7/tf_engine/eco/6_final.def" {print $$1}' $(RELEASED_DIGESTS))  $(ENGINE_VIEWS)/6_final.def" | \
	  sha256sum --quiet -c - || \
	  { echo "handoff: FAIL, $(ENGINE_VIEWS)/6_final.def is not the ECO engine of $(RELEASED_DIGESTS)"; exit 1; }
	@missing=0; for file in $(abspath $(HANDOFF_LAYOUTS) $(TOP_RESULTS)/6_final.gds $(HANDOFF_ENGINE_VIEWS)); do \
	  test -s $$file || { echo "handoff: missing $$file"; missing=1; }; \
	done; \
	test -s $(TOP_WIDE_PIN_ORDER) || { missing=1; \
	  echo "handoff: missing $(TOP_WIDE_PIN_ORDER); write it with make OUTLINE=wide top-pin-order-wide and commit it"; }; \
	test $$missing = 0 || { echo "handoff: FAIL, inputs of the wide outline are missing"; exit 1; }
	$(MAKE) --no-print-directory $(call handoff_keep,$(HANDOFF_LAYOUTS)) top-views \
	  TOP_VIEWS_DB=$(abspath $(TOP_RESULTS))/6_final.odb TOP_VIEWS_DIR=$(abspath $(TOP_RESULTS)) \
	  ENGINE_VIEWS=$(abspath $(ENGINE_VIEWS))
	rm -rf $(HANDOFF_DIR) $(HANDOFF_CHECKS)
	mkdir -p $(HANDOFF_CHECKS)
	tclsh scripts/placed_pin_order.tcl $(abspath $(ENGINE_VIEWS))/6_final.def flow/tf_engine/pin_order.txt \
	  $(HANDOFF_CHECKS)/tf_engine.eco.pin_order.txt
	@$(call handoff_same_pins,$(HANDOFF_CHECKS)/tf_engine.eco.pin_order.txt,doc/tf_engine_pin_order.txt,tf_engine)
	tclsh scripts/top_pin_order.tcl $(abspath $(TOP_RESULTS))/6_final.def $(HANDOFF_CHECKS)/tf_top.$(OUTLINE).pin_order.txt
	@$(call handoff_same_pins,$(HANDOFF_CHECKS)/tf_top.$(OUTLINE).pin_order.txt,$(TOP_WIDE_PIN_ORDER),tf_top)
	$(call handoff_budgets,tf_top,$(OUTLINE),$(abspath $(TOP_RESULTS)))
	$(call handoff_scan_chains,tf_top,$(OUTLINE),$(abspath $(TOP_RESULTS))/6_final.def $(abspath $(ENGINE_VIEWS))/6_final.def,\
	  $(abspath $(TOP_RESULTS))/tf_top.v $(abspath $(ENGINE_VIEWS))/tf_engine.v)
	scripts/handoff_folder --repository $(HANDOFF_REPOSITORY) $(HANDOFF_INPUT_LISTS) $(HANDOFF_DIR) $(HANDOFF_FILES)

else ifeq ($(GRADE)$(MEMORY),)

# Write the hand-off folder
# Both builds' top views are written first. Pins, budgets and scan chains are derived from each build
# and must agree, because the ECO keeps the outline, every pin and the limits.
HANDOFF_LAYOUTS = $(addprefix $(abspath $(FROZEN_ENGINE_RESULTS))/,6_final.odb 6_final.def) \
	$(addprefix $(abspath $(FROZEN_TOP_RESULTS))/,6_final.odb 6_final.def) \
	$(addprefix $(abspath $(ECO_ENGINE_RESULTS))/,5_route.odb 6_final.odb 6_final.def) $(ECO_TOP_DB) $(ECO_TOP_DEF)
.PHONY: handoff
handoff:
	@missing=0; for file in $(abspath $(ECO_TOP_DB) $(ECO_TOP_DEF)) \
	    $(addprefix $(abspath $(ECO_ENGINE_RESULTS))/,6_final.def tf_engine_slow.lib tf_engine_typical.lib tf_engine_fast.lib); do \
	  test -s $$file || { echo "handoff: missing $$file"; missing=1; }; \
	done; test $$missing = 0 || { echo "handoff: FAIL, inputs of the ECO build are missing"; exit 1; }
	$(MAKE) --no-print-directory $(call handoff_keep,$(HANDOFF_LAYOUTS)) top-views \
	  TOP_VIEWS_DB=$(abspath $(FROZEN_TOP_RESULTS))/6_final.odb \
	  TOP_VIEWS_DIR=$(abspath $(FROZEN_TOP_RESULTS)) ENGINE_VIEWS=$(abspath $(FROZEN_ENGINE_RESULTS))
	$(MAKE) --no-print-directory $(call handoff_keep,$(HANDOFF_LAYOUTS)) top-views TOP_VIEWS_DB=$(abspath $(ECO_TOP_DB)) \
	  TOP_VIEWS_DIR=$(abspath $(ECO_TOP_RESULTS)) ENGINE_VIEWS=$(abspath $(ECO_ENGINE_RESULTS))
	rm -rf $(HANDOFF_DIR) $(HANDOFF_CHECKS)
	mkdir -p $(HANDOFF_CHECKS)
	tclsh scripts/placed_pin_order.tcl $(abspath $(FROZEN_ENGINE_RESULTS))/6_final.def flow/tf_engine/pin_order.txt \
	  $(HANDOFF_CHECKS)/tf_engine.frozen.pin_order.txt
	tclsh scripts/placed_pin_order.tcl $(abspath $(ECO_ENGINE_RESULTS))/6_final.def flow/tf_engine/pin_order.txt \
	  $(HANDOFF_CHECKS)/tf_engine.eco.pin_order.txt
	test "$$(grep -m1 ' SIZE ' $(abspath $(FROZEN_ENGINE_RESULTS))/tf_engine.lef)" = \
	  "$$(grep -m1 ' SIZE ' $(abspath $(ECO_ENGINE_RESULTS))/tf_engine.lef)" || \
	  { echo "handoff: FAIL, the ECO engine's outline differs from the frozen engine's"; exit 1; }
	cmp -s $(HANDOFF_CHECKS)/tf_engine.frozen.pin_order.txt $(ENGINE_PIN_ORDER) || \
	  { echo "handoff: FAIL, the routed engine's pins differ from $(ENGINE_PIN_ORDER)"; exit 1; }
	@$(call handoff_same,tf_engine,pin_order.txt)
	tclsh scripts/top_pin_order.tcl $(abspath $(FROZEN_TOP_RESULTS))/6_final.def $(HANDOFF_CHECKS)/tf_top.frozen.pin_order.txt
	tclsh scripts/top_pin_order.tcl $(abspath $(ECO_TOP_DEF)) $(HANDOFF_CHECKS)/tf_top.eco.pin_order.txt
	@$(call handoff_same,tf_top,pin_order.txt)
	$(call handoff_budgets,tf_engine,frozen,$(abspath $(FROZEN_ENGINE_RESULTS)))
	$(call handoff_budgets,tf_engine,eco,$(abspath $(ECO_ENGINE_RESULTS)))
	@$(call handoff_same,tf_engine,port_budgets.txt)
	$(call handoff_budgets,tf_top,frozen,$(abspath $(FROZEN_TOP_RESULTS)))
	$(call handoff_budgets,tf_top,eco,$(abspath $(ECO_TOP_RESULTS)))
	@$(call handoff_same,tf_top,port_budgets.txt)
	$(call handoff_scan_chains,tf_engine,frozen,$(abspath $(FROZEN_ENGINE_RESULTS))/6_final.def,\
	  $(abspath $(FROZEN_ENGINE_RESULTS))/tf_engine.v)
	$(call handoff_scan_chains,tf_engine,eco,$(abspath $(ECO_ENGINE_RESULTS))/6_final.def,\
	  $(abspath $(ECO_ENGINE_RESULTS))/tf_engine.v)
	@$(call handoff_same_chains,$(HANDOFF_CHECKS),tf_engine)
	$(call handoff_scan_chains,tf_top,frozen,$(abspath $(FROZEN_TOP_RESULTS))/6_final.def $(abspath $(FROZEN_ENGINE_RESULTS))/6_final.def,\
	  $(abspath $(FROZEN_TOP_RESULTS))/tf_top.v $(abspath $(FROZEN_ENGINE_RESULTS))/tf_engine.v)
	$(call handoff_scan_chains,tf_top,eco,$(abspath $(ECO_TOP_DEF)) $(abspath $(ECO_ENGINE_RESULTS))/6_final.def,\
	  $(abspath $(ECO_TOP_RESULTS))/tf_top.v $(abspath $(ECO_ENGINE_RESULTS))/tf_engine.v)
	@$(call handoff_same_chains,$(HANDOFF_CHECKS),tf_top)
	scripts/handoff_folder --repository $(HANDOFF_REPOSITORY) $(HANDOFF_INPUT_LISTS) $(HANDOFF_DIR) $(HANDOFF_FILES)

else

# Hand-off of the speed grade or the memory derivative
# The grade has one build, laid out from the RTL with the late change, and each of its files is
# named after the level and the grade (tf_engine_1250mhz.gds, tf_top_1250mhz.pin_order.txt). It
# keeps the outline and every pin of release 1.1, so both pin orders must equal release 1.1's
# committed ones. The memory derivative's files are named so too (tf_engine_sram256.gds); its top is
# release 1.1's frozen top with the GDS merged again, whose views are written with the derivative
# engine's.
HANDOFF_BUILD := $(GRADE)$(MEMORY)
HANDOFF_LEVEL_FILES := pin_order port_budgets scan_chains
HANDOFF_FILES = \
	$(call handoff_build,tf_engine,$(HANDOFF_BUILD),$(ENGINE_RESULTS)) \
	$(call handoff_build,tf_top,$(HANDOFF_BUILD),$(TOP_RESULTS)) \
	$(foreach level,tf_engine tf_top,$(foreach kind,$(HANDOFF_LEVEL_FILES),\
	  $(level)_$(HANDOFF_BUILD).$(kind).txt=$(HANDOFF_CHECKS)/$(level).$(HANDOFF_BUILD).$(kind).txt))

# Committed inputs of the grade's files
# The grade synthesizes the RTL with every patch of eco/ applied and its define set in
# tools/common.mk. A view's pattern takes every name of its level that does not end in .txt.
HANDOFF_INPUTS_ENGINE_GRADE = $(HANDOFF_INPUTS_ENGINE) $(wildcard eco/*.patch)
HANDOFF_INPUTS_TOP_GRADE = $(HANDOFF_INPUTS_TOP) $(wildcard eco/*.patch)$(if $(MEMORY), tools/top_memory.mk)
HANDOFF_INPUT_LISTS = \
	--inputs 'tf_engine_$(HANDOFF_BUILD)[._]*[!t]=$(HANDOFF_INPUTS_ENGINE_GRADE)' \
	--inputs 'tf_top_$(HANDOFF_BUILD)[._]*[!t]=$(HANDOFF_INPUTS_TOP_GRADE)' \
	--inputs 'tf_engine_$(HANDOFF_BUILD).pin_order.txt=$(HANDOFF_INPUTS_ENGINE_GRADE) doc/tf_engine_pin_order.txt \
	  scripts/placed_pin_order.tcl' \
	--inputs 'tf_top_$(HANDOFF_BUILD).pin_order.txt=$(HANDOFF_INPUTS_TOP_GRADE) doc/tf_top_pin_order.txt \
	  scripts/top_pin_order.tcl' \
	--inputs 'tf_engine_$(HANDOFF_BUILD).port_budgets.txt=$(HANDOFF_INPUTS_ENGINE_GRADE) scripts/port_budgets \
	  signoff/tf_engine$(BUILD_SUFFIX).toml signoff/tf_engine$(BUILD_SUFFIX).limits.toml' \
	--inputs 'tf_top_$(HANDOFF_BUILD).port_budgets.txt=$(HANDOFF_INPUTS_TOP_GRADE) scripts/port_budgets \
	  signoff/tf_top$(BUILD_SUFFIX).toml signoff/tf_top$(BUILD_SUFFIX).limits.toml' \
	--inputs 'tf_engine_$(HANDOFF_BUILD).scan_chains.txt=$(HANDOFF_INPUTS_ENGINE_GRADE) scripts/scan_chains' \
	--inputs 'tf_top_$(HANDOFF_BUILD).scan_chains.txt=$(HANDOFF_INPUTS_TOP_GRADE) scripts/scan_chains'

# Write the grade's hand-off folder
# The top's views are written with the grade's engine views and constraints, since the grade's make
# call exports its period to every script.
HANDOFF_LAYOUTS = $(addprefix $(ENGINE_RESULTS)/,6_final.odb 6_final.def) $(addprefix $(TOP_RESULTS)/,6_final.odb 6_final.def)
.PHONY: handoff
handoff:
	@missing=0; for file in $(abspath $(HANDOFF_LAYOUTS) $(ENGINE_RESULTS)/6_final.gds $(TOP_RESULTS)/6_final.gds); do \
	  test -s $$file || { echo "handoff: missing $$file"; missing=1; }; \
	done; test $$missing = 0 || { echo "handoff: FAIL, layouts of the $(HANDOFF_BUILD) build are missing"; exit 1; }
	$(MAKE) --no-print-directory $(call handoff_keep,$(HANDOFF_LAYOUTS)) top-views \
	  TOP_VIEWS_DB=$(abspath $(TOP_RESULTS))/6_final.odb TOP_VIEWS_DIR=$(abspath $(TOP_RESULTS)) \
	  ENGINE_VIEWS=$(abspath $(ENGINE_RESULTS))
	rm -rf $(HANDOFF_DIR) $(HANDOFF_CHECKS)
	mkdir -p $(HANDOFF_CHECKS)
	tclsh scripts/placed_pin_order.tcl $(abspath $(ENGINE_RESULTS))/6_final.def flow/tf_engine/pin_order.txt \
	  $(HANDOFF_CHECKS)/tf_engine.$(HANDOFF_BUILD).pin_order.txt
	@$(call handoff_same_pins,$(HANDOFF_CHECKS)/tf_engine.$(HANDOFF_BUILD).pin_order.txt,doc/tf_engine_pin_order.txt,tf_engine)
	tclsh scripts/top_pin_order.tcl $(abspath $(TOP_RESULTS))/6_final.def $(HANDOFF_CHECKS)/tf_top.$(HANDOFF_BUILD).pin_order.txt
	@$(call handoff_same_pins,$(HANDOFF_CHECKS)/tf_top.$(HANDOFF_BUILD).pin_order.txt,doc/tf_top_pin_order.txt,tf_top)
	$(call handoff_budgets,tf_engine,$(HANDOFF_BUILD),$(abspath $(ENGINE_RESULTS)))
	$(call handoff_budgets,tf_top,$(HANDOFF_BUILD),$(abspath $(TOP_RESULTS)))
	$(call handoff_scan_chains,tf_engine,$(HANDOFF_BUILD),$(abspath $(ENGINE_RESULTS))/6_final.def,$(abspath $(ENGINE_RESULTS))/tf_engine.v)
	$(call handoff_scan_chains,tf_top,$(HANDOFF_BUILD),$(abspath $(TOP_RESULTS))/6_final.def $(abspath $(ENGINE_RESULTS))/6_final.def,\
	  $(abspath $(TOP_RESULTS))/tf_top.v $(abspath $(ENGINE_RESULTS))/tf_engine.v)
	scripts/handoff_folder --repository $(HANDOFF_REPOSITORY) $(HANDOFF_INPUT_LISTS) $(HANDOFF_DIR) $(HANDOFF_FILES)

endif

# The 1.25 GHz grade's hand-off folder, in its own build folder
.PHONY: handoff-1250mhz
handoff-1250mhz:
	@$(MAKE) --no-print-directory GRADE=1250mhz handoff

# Write the wide top's committed pin order from its routed pins
# TOP_WIDE_PIN_ORDER may name another file, so that a new layout's pins can be compared with the
# committed ones before the file is replaced.
.PHONY: top-pin-order-wide
top-pin-order-wide:
	@test "$(OUTLINE)" = wide || { echo "top-pin-order-wide: FAIL, run it with OUTLINE=wide"; exit 1; }
	tclsh scripts/top_pin_order.tcl $(TOP_RESULTS)/6_final.def $(TOP_WIDE_PIN_ORDER)

# Show that the wide outline's own hand-off checks fail on faulty inputs
# An engine DEF digest other than release 1.1's and a missing committed pin order must each stop the
# hand-off before it writes anything. Each run has a work folder of its own, so that a check that
# failed to stop it would leave the hand-off's own folders alone.
HANDOFF_FAULTS_WIDE := $(HANDOFF_WORK)/faults_wide
handoff_fault_wide = $(MAKE) --no-print-directory handoff HANDOFF_DIR=$(HANDOFF_FAULTS_WIDE)/$(1)/handoff \
	HANDOFF_WORK=$(HANDOFF_FAULTS_WIDE)/$(1)/work $(2) > $(HANDOFF_FAULTS_WIDE)/$(1).log 2>&1 && \
	{ echo "handoff-faults-wide: FAIL, the hand-off passed with $(2)"; exit 1; }; \
	grep "$(strip $(3))" $(HANDOFF_FAULTS_WIDE)/$(1).log || \
	{ tail -5 $(HANDOFF_FAULTS_WIDE)/$(1).log; echo "handoff-faults-wide: FAIL, the $(1) fault stopped for another reason"; exit 1; }
.PHONY: handoff-faults-wide
handoff-faults-wide:
	@test "$(OUTLINE)" = wide || { echo "handoff-faults-wide: FAIL, run it with OUTLINE=wide"; exit 1; }
	@rm -rf $(HANDOFF_FAULTS_WIDE); mkdir -p $(HANDOFF_FAULTS_WIDE)
	@$(call handoff_fault_wide,digest,RELEASED_DIGESTS=tests/cases/release_1_1_eco_wrong.sha256,\
	  ^handoff: FAIL$(comma) .* is not the ECO engine of tests/cases/release_1_1_eco_wrong.sha256)
	@$(call handoff_fault_wide,pin_order,TOP_WIDE_PIN_ORDER=tests/cases/no_wide_pin_order.txt,\
	  ^handoff: missing tests/cases/no_wide_pin_order.txt; write it)
	@echo "handoff-faults-wide: PASS, every faulty input stopped the hand-off"

# Boundary timing of the signed-off top with the engine's Liberty model against flat timing
# Both views take the top's netlist and parasitics from its sign-off run; the flat view takes the
# engine's from the engine's sign-off run, and the model view the engine's Liberty model. Setup and
# hold are read at each corner of the hand-off, on every engine pin of every placement, in each mode.
# The comparison fails when a pin reads more than 1 ps better with the model than flat.
BOUNDARY_OUT ?= $(HANDOFF_WORK)/boundary
BOUNDARY_MODES ?= func shift
BOUNDARY_CORNERS ?= slow typical fast
BOUNDARY_LIBS_typical = $(subst _SS_,_TT_,$(SS_LIBS)) $(SRAM_LIB)
BOUNDARY_MODEL_DIR ?= $(ENGINE_VIEWS)
BOUNDARY_MODEL_NAME ?= tf_engine
BOUNDARY_TOP_NETLIST ?= $(FLAT_TOP)/layout/final.v
BOUNDARY_DETAIL ?=
.PHONY: handoff-boundary handoff-boundary-eco handoff-boundary-fault
handoff-boundary:
	@mkdir -p $(BOUNDARY_OUT)
	@echo "handoff-boundary: model $(BOUNDARY_MODEL_DIR)/$(BOUNDARY_MODEL_NAME)_CORNER.lib, top $(FLAT_TOP), engine $(FLAT_ENGINE)"
	@for mode in $(BOUNDARY_MODES); do for corner in $(BOUNDARY_CORNERS); do for check in setup hold; do \
	  for view in model flat; do \
	  case $$corner in slow) libs="$(FLAT_LIBS_slow)"; spef=$(FLAT_SPEF_slow);; \
	    typical) libs="$(BOUNDARY_LIBS_typical)"; spef=TT;; fast) libs="$(FLAT_LIBS_fast)"; spef=$(FLAT_SPEF_fast);; \
	    *) echo "handoff-boundary: FAIL, corner $$corner unknown"; exit 1;; esac; \
	  if [ $$view = model ]; then engine=$(BOUNDARY_MODEL_DIR)/$(BOUNDARY_MODEL_NAME)_$$corner.lib; \
	  else engine="$(FLAT_ENGINE)/layout/final.v $(FLAT_ENGINE)/parasitics/$$spef.spef"; fi; \
	  name=$$mode.$$corner.$$check.$$view; \
	  BOUNDARY_VIEW=$$view BOUNDARY_CHECK=$$check BOUNDARY_MODE=$$mode BOUNDARY_SDC=constraints/tf_top.$$mode.sdc \
	  BOUNDARY_CONSTRAINTS=$(BOUNDARY_OUT)/$$mode.$$corner.$$check.constraints.sdc \
	  BOUNDARY_LIBS="$$libs" BOUNDARY_TOP_NETLIST=$(BOUNDARY_TOP_NETLIST) \
	  BOUNDARY_TOP_SPEF=$(FLAT_TOP)/parasitics/$$spef.spef BOUNDARY_ENGINE="$$engine" \
	  BOUNDARY_REPORT=$(BOUNDARY_OUT)/$$name.tsv BOUNDARY_DETAIL="$(BOUNDARY_DETAIL)" \
	  $(LAYPNR) -threads $(NUM_CORES) -exit scripts/boundary_timing.tcl > $(BOUNDARY_OUT)/$$name.log 2>&1 || \
	    { tail -5 $(BOUNDARY_OUT)/$$name.log; exit 1; }; \
	  grep "^boundary_timing:" $(BOUNDARY_OUT)/$$name.log; \
	done; done; done; done
	scripts/model_vs_flat $(BOUNDARY_OUT) --corners "$(BOUNDARY_CORNERS)" $(BOUNDARY_MODES) | tee $(BOUNDARY_OUT)/comparison.txt

# The same for the ECO build, whose top is the frozen top's layout with the ECO engine inside
handoff-boundary-eco:
	$(MAKE) --no-print-directory handoff-boundary FLAT_TOP=$(BUILD_DIR)/signoff/tf_top_eco \
	  FLAT_ENGINE=$(BUILD_DIR)/signoff/tf_engine_eco BOUNDARY_MODEL_DIR=$(ECO_VIEWS_DIR) \
	  BOUNDARY_OUT=$(HANDOFF_WORK)/boundary_eco

# Show that the comparison fails on a model written from the layout flow's own extraction
# Release 1.0 wrote its model so, without a hold margin, and it read hold up to 4.6 ps better than
# flat timing. The model is written again from the engine's final parasitics by the view script.
BOUNDARY_FAULT ?= $(HANDOFF_WORK)/boundary_fault
handoff-boundary-fault:
	@rm -rf $(BOUNDARY_FAULT); mkdir -p $(BOUNDARY_FAULT)/parasitics
	@for corner in SS TT FF; do ln -s $(abspath $(ENGINE_RESULTS))/6_final.spef $(BOUNDARY_FAULT)/parasitics/$$corner.spef; done
	@for step in $(BOUNDARY_CORNERS); do \
	  $(ENGINE_FLOW) run RUN_SCRIPT=$(abspath flow/tf_engine/write_views.tcl) VIEW_STEP=$$step \
	    VIEWS_DIR=$(abspath $(BOUNDARY_FAULT))/model SIGNOFF_PARASITICS=$(abspath $(BOUNDARY_FAULT))/parasitics \
	    MODEL_HOLD_MARGINS="slow 0 typical 0 fast 0" RUN_LOG_NAME_STEM=fault_views_$$step > /dev/null 2>&1 || \
	    { tail -5 $(ENGINE_LOGS)/fault_views_$$step.log; exit 1; }; \
	  grep "^write_views:" $(ENGINE_LOGS)/fault_views_$$step.log; \
	done
	@if $(MAKE) --no-print-directory handoff-boundary BOUNDARY_MODEL_DIR=$(BOUNDARY_FAULT)/model \
	    BOUNDARY_OUT=$(BOUNDARY_FAULT)/boundary > $(BOUNDARY_FAULT)/boundary.log 2>&1; then \
	  cat $(BOUNDARY_FAULT)/boundary.log; echo "handoff-boundary-fault: the comparison passed the flow extraction's model"; exit 1; fi
	@grep "^model_vs_flat: FAIL, .* better with the model than flat" $(BOUNDARY_FAULT)/boundary.log || \
	  { tail -5 $(BOUNDARY_FAULT)/boundary.log; echo "handoff-boundary-fault: the comparison stopped for another reason"; exit 1; }
	@grep -P "\t[1-9][0-9]*\t[0-9]+$$" $(BOUNDARY_FAULT)/boundary/comparison.txt | cut -f1-4,8-9
	@echo "handoff-boundary-fault: the comparison failed on the flow extraction's model, as it must"

# Show that the view script stops on a setup margin that the model has no setup table for
# tests/cases/model_no_setup.sdc cuts setup from every data input, so the typical corner's model is
# written without setup tables and the grade's margin of 3 ps must stop the script. The run reads
# the engine's final database and sign-off extraction, and writes its model and logs only into
# SETUP_MARGIN_FAULT.
SETUP_MARGIN_FAULT ?= $(HANDOFF_WORK)/setup_margin_fault
SETUP_MARGIN_FAULT_LOG = $(SETUP_MARGIN_FAULT)/logs/asap7/tf_engine/base/views_typical.log
.PHONY: handoff-setup-margin-fault
handoff-setup-margin-fault:
	@rm -rf $(SETUP_MARGIN_FAULT); mkdir -p $(SETUP_MARGIN_FAULT)
	@echo "handoff-setup-margin-fault: typical model of $(ENGINE_RESULTS)/6_final.odb with tests/cases/model_no_setup.sdc"
	@$(ENGINE_FLOW) run RUN_SCRIPT=$(abspath flow/tf_engine/write_views.tcl) VIEW_STEP=typical \
	  WORK_HOME=$(abspath $(SETUP_MARGIN_FAULT)) RESULTS_DIR=$(ENGINE_RESULTS) \
	  ENGINE_SDC=$(abspath tests/cases/model_no_setup.sdc) VIEWS_DIR=$(abspath $(SETUP_MARGIN_FAULT))/model \
	  SIGNOFF_PARASITICS=$(abspath $(ENGINE_SIGNOFF))/parasitics MODEL_HOLD_MARGINS="$(ENGINE_MODEL_HOLD_MARGINS)" \
	  MODEL_SETUP_MARGINS="slow 0 typical 3 fast 3" RUN_LOG_NAME_STEM=views_typical > /dev/null 2>&1; status=$$?; \
	grep "^write_views:" $(SETUP_MARGIN_FAULT_LOG); \
	if [ $$status -eq 0 ]; then \
	  echo "handoff-setup-margin-fault: FAIL, the view script took a setup margin into a model without setup tables"; exit 1; fi; \
	if ! grep -qE "^write_views: FAIL, .*/tf_engine_typical.lib has [1-9][0-9]* hold tables, [1-9][0-9]* early output tables, 0 setup tables and 0 scan_en setup tables$$" \
	    $(SETUP_MARGIN_FAULT_LOG); then \
	  tail -5 $(SETUP_MARGIN_FAULT_LOG); \
	  echo "handoff-setup-margin-fault: FAIL, the view script stopped for another reason"; exit 1; fi
	@echo "handoff-setup-margin-fault: PASS, the view script stopped on a setup margin with no setup table to take it, as it must"

# Show that the hand-off's checks fail on faulty inputs
# A missing ECO build, an empty view, an input list that names a missing path, a budget that the
# constraints do not keep, a pin off the die edge, a moved pin against release 1.1's pin order and an
# ECO build whose chains hold two flops swapped must each stop their check.
HANDOFF_FAULTS := $(HANDOFF_WORK)/faults
.PHONY: handoff-faults
handoff-faults:
	@rm -rf $(HANDOFF_FAULTS); mkdir -p $(HANDOFF_FAULTS)
	@if $(MAKE) --no-print-directory handoff ECO_ENGINE_RESULTS=tests/cases/no_eco_build HANDOFF_DIR=$(HANDOFF_FAULTS)/handoff \
	    > $(HANDOFF_FAULTS)/handoff.log 2>&1; then \
	  echo "handoff-faults: the hand-off passed without the ECO build"; exit 1; fi
	@grep "^handoff: FAIL" $(HANDOFF_FAULTS)/handoff.log
	@if scripts/handoff_folder $(HANDOFF_INPUT_LISTS) $(HANDOFF_FAULTS)/folder tf_engine_frozen.lef=tests/cases/handoff_empty.lef; then \
	  echo "handoff-faults: the folder took an empty view"; exit 1; fi
	@if scripts/handoff_folder --commits-only --inputs 'tf_engine_frozen*=$(HANDOFF_INPUTS_ENGINE) rtl/tf_missing.v' \
	    $(HANDOFF_FAULTS)/folder tf_engine_frozen.lef=tests/cases/handoff_empty.lef; then \
	  echo "handoff-faults: the manifest took an input list with a missing path"; exit 1; fi
	@sed -f tests/cases/port_budget_fault.sed $(ENGINE_RESULTS)/tf_engine.func.sdc > $(HANDOFF_FAULTS)/tf_engine.func.sdc
	@if scripts/port_budgets tf_engine signoff/tf_engine.toml $(ENGINE_RESULTS)/tf_engine.lef \
	    $(HANDOFF_FAULTS)/tf_engine.port_budgets.txt --sdc func=$(HANDOFF_FAULTS)/tf_engine.func.sdc \
	    --sdc shift=$(ENGINE_RESULTS)/tf_engine.shift.sdc; then \
	  echo "handoff-faults: the budgets passed a tightened constraint"; exit 1; fi
	@if tclsh scripts/top_pin_order.tcl tests/cases/top_pin_off_edge.def $(HANDOFF_FAULTS)/tf_top.pin_order.txt; then \
	  echo "handoff-faults: the pin order passed a pin off the edge"; exit 1; fi
	@tclsh scripts/top_pin_order.tcl $(TOP_RESULTS)/6_final.def $(HANDOFF_FAULTS)/tf_top.release.pin_order.txt
	@sed -f tests/cases/top_pin_moved.sed $(HANDOFF_FAULTS)/tf_top.release.pin_order.txt > $(HANDOFF_FAULTS)/tf_top.moved.pin_order.txt
	@if cmp -s $(HANDOFF_FAULTS)/tf_top.release.pin_order.txt $(HANDOFF_FAULTS)/tf_top.moved.pin_order.txt; then \
	  echo "handoff-faults: tests/cases/top_pin_moved.sed changed nothing"; exit 1; fi
	@if ($(call handoff_same_pins,$(HANDOFF_FAULTS)/tf_top.moved.pin_order.txt,$(HANDOFF_FAULTS)/tf_top.release.pin_order.txt,tf_top)); then \
	  echo "handoff-faults: the pin order comparison passed a moved pin"; exit 1; fi
	@$(SCAN_CHAINS) write $(HANDOFF_FAULTS)/tf_engine.frozen.scan_chains.txt $(ENGINE_RESULTS)/6_final.def | tail -1
	@sed -f tests/cases/scan_chains_order.sed $(HANDOFF_FAULTS)/tf_engine.frozen.scan_chains.txt \
	  > $(HANDOFF_FAULTS)/tf_engine.eco.scan_chains.txt
	@if ($(call handoff_same_chains,$(HANDOFF_FAULTS),tf_engine)); then \
	  echo "handoff-faults: the scan chain comparison passed two swapped flops"; exit 1; fi
	@echo "handoff-faults: every faulty input failed its check"
