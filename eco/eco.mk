# Late change: the patched copy and its checks

PATCHED_BUILD := $(BUILD_DIR)/eco
PATCHED_SRC := $(PATCHED_BUILD)/src
PATCHED_FROZEN := $(PATCHED_BUILD)/frozen
PATCHED_TREES := rtl model tb
PATCHED_PATCHES := $(sort $(wildcard eco/*.patch))
PATCHED_BENCH_PATCH := eco/testbench.patch

# Copy the trees into folder $(1) and apply patches $(2)
# The copy is redone only when the checksum over the sources and patches changes. It is built in a
# stage folder and moved over by checksum, so files whose content is unchanged keep their dates.
define patched_copy
	@mkdir -p $(dir $(1))
	@sum=$$({ find $(PATCHED_TREES) -type f | LC_ALL=C sort | xargs sha256sum; sha256sum $(2); } | sha256sum | cut -d' ' -f1); \
	if [ -d $(1) ] && [ "$$(cat $(1).sha256 2>/dev/null)" = "$$sum" ]; then \
	  echo "eco: $(1) is up to date"; exit 0; fi; \
	rm -rf $(1).stage $(1).sha256 && mkdir -p $(1).stage && cp -r $(PATCHED_TREES) $(1).stage/ || exit 1; \
	for patch in $(2); do \
	  echo "eco: applying $$patch"; \
	  patch -p1 -d $(1).stage --batch --forward --no-backup-if-mismatch --quiet < $$patch || \
	    { echo "eco: $$patch does not apply"; exit 1; }; \
	done; \
	rsync -r --checksum --delete $(1).stage/ $(1)/ && rm -rf $(1).stage && echo "$$sum" > $(1).sha256 && \
	echo "eco: $(1) written"
endef

.PHONY: eco-src
eco-src:
	$(call patched_copy,$(PATCHED_SRC),$(PATCHED_PATCHES))

# File list of the top's testbench in copy $(1)
# The kit's cell models serve the test-mode select, and the timescale file comes first because the
# RTL sets none.
define patched_bench_list
	@printf '`timescale 1ns/1ps\n' > $(1)/../timescale.v
	@{ echo $(abspath $(1)/../timescale.v); \
	  for kind in SEQ AO INVBUF; do ls $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_$${kind}_*.v; done; \
	  echo $(abspath $(1))/tb/models/fakeram_256x128.v; \
	  echo $(abspath $(1))/model/tf_model_pkg.sv; \
	  ls $(abspath $(1))/rtl/*.v; \
	  echo $(abspath $(1))/tb/tf_top_tb.sv; } > $(1)/../files.f
endef

PATCHED_CUT_RUN := +test=eco_cut +seed=11
PATCHED_SIMULATE = $(subst {top},tf_top_tb,$(subst {files},$(abspath $(1)/../files.f),$(VERIF_SIMULATE))) \
	$(PATCHED_CUT_RUN) +period_ns=0.8889

# Run the cut run of the testbench on the ECO build
.PHONY: eco-bench
eco-bench: eco-src
	$(call patched_bench_list,$(PATCHED_SRC))
	$(call PATCHED_SIMULATE,$(PATCHED_SRC)) > $(PATCHED_BUILD)/eco_cut.log 2>&1 || true
	@grep -E '^(run|cut|estimates|large) ' $(PATCHED_BUILD)/eco_cut.log
	@test "$$(grep -E '^BENCH (PASS|FAIL)' $(PATCHED_BUILD)/eco_cut.log | tail -1)" = "BENCH PASS" || \
	  { grep -m 5 'ERROR' $(PATCHED_BUILD)/eco_cut.log; echo "eco-bench: the cut run failed on the ECO build"; exit 1; }
	@echo "eco-bench: the cut run passed on the ECO build"

# Run the same cut run on the frozen RTL and model, with only the testbench patched
# This target passes only when the run fails with the cut rule's mismatch (a guessed fit above half
# the cut sends a track), which shows that the run tells the two builds apart.
PATCHED_FROZEN_MISMATCH := cut rule: guessed fit, chi2 [0-9]+, cut [0-9]+: a track was sent, the rule sends none
.PHONY: eco-bench-frozen
eco-bench-frozen:
	$(call patched_copy,$(PATCHED_FROZEN)/src,$(PATCHED_BENCH_PATCH))
	$(call patched_bench_list,$(PATCHED_FROZEN)/src)
	$(call PATCHED_SIMULATE,$(PATCHED_FROZEN)/src) > $(PATCHED_FROZEN)/eco_cut.log 2>&1 || true
	@grep -q '^run eco_cut' $(PATCHED_FROZEN)/eco_cut.log || \
	  { tail -5 $(PATCHED_FROZEN)/eco_cut.log; echo "eco-bench-frozen: the cut run did not start"; exit 1; }
	@! grep -q '^BENCH PASS' $(PATCHED_FROZEN)/eco_cut.log || \
	  { echo "eco-bench-frozen: the cut run passed on the frozen build"; exit 1; }
	@grep -m 3 -E '$(PATCHED_FROZEN_MISMATCH)' $(PATCHED_FROZEN)/eco_cut.log || \
	  { echo "eco-bench-frozen: the cut run failed without the cut rule's mismatch"; exit 1; }
	@echo "eco-bench-frozen: the cut run fails on the frozen build, as it must"

# Function checks of both levels of the ECO build
PATCHED_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
.PHONY: eco-function
eco-function: eco-src
	signoff run signoff/tf_engine_eco.toml --only $(PATCHED_FUNCTION_CHECKS) -j $(NUM_CORES) \
	  --out $(BUILD_DIR)/eco_function/engine
	signoff run signoff/tf_top_eco.toml --only $(PATCHED_FUNCTION_CHECKS) -j $(NUM_CORES) \
	  --out $(BUILD_DIR)/eco_function/top
