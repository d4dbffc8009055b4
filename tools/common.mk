# Shared tool settings

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

# Speed grade
# With GRADE unset the released 1.125 GHz build runs as it always has. GRADE=1250mhz builds the
# 1.25 GHz grade in a build folder of its own, from the RTL, model and testbench with the late change
# applied, with the grade's define set and the constraints at its period.
GRADE ?=

# Outline
# With OUTLINE unset every build keeps release 1.1's outline. OUTLINE=wide builds the wide outline's
# top (release 1.3) in a build folder of its own, from release 1.1's synthesized top and the released
# ECO engine of the 1.125 GHz build folder (RELEASE_BUILD); its layout scripts read TF_OUTLINE.
OUTLINE ?=
RELEASE_BUILD := build
ifeq ($(OUTLINE),)
unexport TF_OUTLINE
OUTLINE_SUFFIX :=
else ifeq ($(OUTLINE),wide)
ifneq ($(GRADE),)
$(error the wide outline is release 1.1's design at 1.125 GHz: leave GRADE unset with OUTLINE=wide)
endif
BUILD_DIR ?= build/wide
OUTLINE_SUFFIX := _wide
export TF_OUTLINE := wide
else
$(error unknown OUTLINE '$(OUTLINE)': leave it unset for release 1.1's outline, or give wide)
endif

# Memory
# With MEMORY unset every build keeps release 1.1's four 256 x 128 SRAMs in each engine. MEMORY=sram256
# builds the memory derivative (release 1.4) in a build folder of its own: the RTL, model and testbench
# with the late change applied and the define TF_SRAM_256X256 set, two 256 x 256 SRAMs in each engine,
# laid out by the same scripts, which read TF_MEMORY. Its top is release 1.1's frozen top, from the
# 1.125 GHz build folder (RELEASE_BUILD), with its GDS merged again.
MEMORY ?=
ifeq ($(MEMORY),)
unexport TF_MEMORY
MEMORY_SUFFIX :=
MEMORY_DEFINES :=
SRAM_NAME := fakeram_256x128
else ifeq ($(MEMORY),sram256)
ifneq ($(GRADE)$(OUTLINE),)
$(error the memory derivative is release 1.1's design at 1.125 GHz in release 1.1's outline: leave GRADE and OUTLINE unset with MEMORY=sram256)
endif
BUILD_DIR ?= build/sram256
MEMORY_SUFFIX := _sram256
MEMORY_DEFINES := TF_SRAM_256X256
SRAM_NAME := fakeram7_256x256
export TF_MEMORY := sram256
else
$(error unknown MEMORY '$(MEMORY)': leave it unset for four 256 x 128 SRAMs an engine, or give sram256)
endif

ifeq ($(GRADE),)
BUILD_DIR ?= build
GRADE_SUFFIX :=
GRADE_DEFINES :=
unexport TF_SPEED_GRADE
else ifeq ($(GRADE),1250mhz)
BUILD_DIR ?= build/1250mhz
GRADE_SUFFIX := _1250mhz
GRADE_DEFINES := TF_GRADE_1250MHZ
export TF_SPEED_GRADE := 1250mhz
else
$(error unknown GRADE '$(GRADE)': leave it unset for the 1.125 GHz build, or give 1250mhz)
endif
VERIF_BUILD := $(BUILD_DIR)/verif

# Names of a build's configurations and defines: the grade's or the memory derivative's, or none
BUILD_SUFFIX := $(GRADE_SUFFIX)$(MEMORY_SUFFIX)
BUILD_DEFINES := $(strip $(GRADE_DEFINES) $(MEMORY_DEFINES))
PATCHED_BUILD_COPY := $(GRADE)$(MEMORY)

# Sign-off runs
# The sign-off command writes each configuration's run under build/signoff, whatever BUILD_DIR is.
SIGNOFF_RUNS := build/signoff
NUM_CORES ?= 4
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM

# Tools
GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
EQCHECK ?= eqcheck
OPENROAD ?= openroad

# Slow-corner Liberty for synthesis, every threshold flavour
VT_TAGS := L R SL
VT_NAMES := LVT RVT SLVT
SS_LIBS := $(foreach vt,$(VT_NAMES),\
	$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SRAM_LIB := $(LIB_DIR)/$(SRAM_NAME).lib
SRAM_LEF := $(PLATFORM_DIR)/lef/$(SRAM_NAME).lef

# Cells kept out of synthesis and repair
# The platform's small cells ease congestion; DFFHQx4 has no scan twin; scan flops and clock gates
# come only from the scan swap and the RTL's own wrappers.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Cells kept out of layout repair
# Repair adds no SLVT cell, so the SLVT share stays at what synthesis chose (at most 28% of cells).
# The 1.25 GHz grade lets repair take SLVT on its slow paths, and its share is counted over the
# whole design after layout.
ifeq ($(GRADE),)
FLOW_DONT_USE := $(DONT_USE) *_ASAP7_75t_SL
else
FLOW_DONT_USE := $(DONT_USE)
endif

# Content copy of the sources
# Synthesis and the flow take their dates from a copy under the build folder in which a file is
# rewritten only when its content differs, so a new checkout beside an old build folder redoes a
# stage only where the content of its inputs changed. The settings that make passes on are written
# there the same way.
SRC_COPY := $(BUILD_DIR)/src
SRC_COPY_PATHS := rtl constraints flow tools/synth.tcl tools/grt_hold_repair.tcl
# Make calls side by side in one build folder copy under a lock: rsync's --delete removes another
# rsync's temporary files, whose rename then fails.
SRC_COPY_LOCK = exec 9> $(SRC_COPY).lock && flock 9
ifeq ($(PATCHED_BUILD_COPY),)
$(shell mkdir -p $(SRC_COPY)/settings && $(SRC_COPY_LOCK) && rsync -rR --checksum --delete $(SRC_COPY_PATHS) $(SRC_COPY)/)
else

# Patch the grade's copy, or the memory derivative's
# The RTL, model and testbench are patched in a stage folder and moved over by checksum, so that only
# files whose patched content changed get a new date. The grade synthesizes and signs off this copy.
# Each make call patches in a stage folder of its own, so that calls side by side do not meet there.
GRADE_PATCHED := rtl model tb
GRADE_COPY := $(shell mkdir -p $(SRC_COPY)/settings && $(SRC_COPY_LOCK) && \
	rsync -rR --checksum --delete $(filter-out rtl,$(SRC_COPY_PATHS)) $(SRC_COPY)/ && \
	stage=$$(mktemp -d $(BUILD_DIR)/src_stage.XXXXXX) && cp -r $(GRADE_PATCHED) $$stage/ && \
	for patch in $(sort $(wildcard eco/*.patch)); do \
	  patch -p1 -d $$stage --batch --forward --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done && \
	rsync -r --checksum --delete $(addprefix $$stage/,$(GRADE_PATCHED)) $(SRC_COPY)/ && \
	rm -rf $$stage && echo copied)
ifneq ($(GRADE_COPY),copied)
$(error the patched copy in $(SRC_COPY) could not be made: $(GRADE_COPY))
endif
endif
write_setting = $(shell new=$$(mktemp $(SRC_COPY)/settings/$(1).XXXXXX); printf '%s\n' '$(2)' > $$new; \
	if cmp -s $$new $(SRC_COPY)/settings/$(1); then rm $$new; else mv $$new $(SRC_COPY)/settings/$(1); fi)
src_copy = $(addprefix $(SRC_COPY)/,$(1))

# Synthesis of one level: make LEVEL's netlist from RTL_LEVEL and SDC_LEVEL
$(call write_setting,synth,$(SS_LIBS) $(DONT_USE) $(NUM_CORES)$(if $(BUILD_DEFINES), $(BUILD_DEFINES))$(if $(MEMORY), $(SRAM_LIB)))
synth_sources = $(if $(PATCHED_BUILD_COPY),$(call src_copy,$(1)),$(1))
.SECONDEXPANSION:
$(BUILD_DIR)/%/synth/netlist.v: $$(call src_copy,$$(RTL_$$*) $$(SDC_$$*)) $(SRC_COPY)/tools/synth.tcl \
		$(SRC_COPY)/settings/synth
	@test -n "$(strip $(RTL_$*))" || { echo "synthesis: no RTL files for $*"; exit 1; }
	@mkdir -p $(@D)
	@echo "synthesis: $* from $(words $(RTL_$*)) files, log in $(@D)/synth.log"
	SYNTH_TOP=$* SYNTH_OUT=$(@D) SYNTH_RTL="$(call synth_sources,$(RTL_$*))" SYNTH_SDC=$(SDC_$*) \
	SYNTH_LIBS="$(SS_LIBS) $(MACRO_LIBS_$*)" SYNTH_LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS_$*)" \
	SYNTH_DONT_USE="$(DONT_USE)" SYNTH_BLACKBOXES="$(BLACKBOXES_$*)" SYNTH_THREADS=$(NUM_CORES) \
	$(if $(BUILD_DEFINES),SYNTH_DEFINES="$(BUILD_DEFINES)") \
	$(GATESYN) --run-record $(@D)/run.json tools/synth.tcl 2> $(@D)/synth.log || \
	  { tail -20 $(@D)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(@D)/synth.log || true

# Words for make functions
comma := ,
space := $(subst ,, )
