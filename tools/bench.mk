# Reference model self-test and single bench runs in the simulator

POPPY ?= poppy
BENCH_BUILD := $(BUILD_DIR)/$(if $(MEMORY),verif_bench,bench)
SRAM_WRAPPER := $(if $(MEMORY),tf_sram_256x256,tf_sram_256x128)
ENGINE_MODULES := tf_engine tf_item_queue tf_fit_sequencer tf_constant_store tf_lane tf_accumulator_bank \
	tf_chi2_unit tf_result_queue $(SRAM_WRAPPER) tf_clock_gate
BENCH_RTL := $(foreach module,tf_top tf_hit_input tf_dispatcher tf_spine_merge tf_duplicate_filter \
	tf_track_output tf_register_port tf_control_registers tf_reset_sync tf_test_mux tf_sync $(ENGINE_MODULES),rtl/$(module).v)
BENCH_CELLS := $(addprefix $(PLATFORM_DIR)/verilog/stdcell/,asap7sc7p5t_SEQ_RVT_TT_220101.v \
	asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v)
BENCH_DEFINES := $(addprefix -D ,$(BUILD_DEFINES))
RUN ?= +test=workload

# The memory derivative simulates its patched copy, release 1.1 the checkout
bench_sources = $(if $(MEMORY),$(call src_copy,$(1)),$(1))

# Lane count of the engine in file $(1), read by the shell when the recipe runs
engine_lanes = $$(sed -n 's/^ *parameter LANES = \([0-9][0-9]*\)$$/\1/p' $(1))

# Self-test of the model in folder $(1), at the lane count of the engine in file $(2)
# The window check follows the engine's lane count, since another count can break the SRAM addressing.
model_check = $(POPPY) sim $(BENCH_DEFINES) --top tf_model_check $(1)/tf_model_pkg.sv $(1)/tf_model_check.sv \
	+lanes=$(call engine_lanes,$(2))

# Check the model against its hand-worked cases and every fit's windows
.PHONY: model-check
model-check:
	@mkdir -p $(BENCH_BUILD)
	@test -n "$(call engine_lanes,$(call bench_sources,rtl/tf_engine.v))" || \
	  { echo "model-check: no lane count in $(call bench_sources,rtl/tf_engine.v)"; exit 1; }
	$(call model_check,$(call bench_sources,model),$(call bench_sources,rtl/tf_engine.v)) \
		| tee $(BENCH_BUILD)/model_check.log
	@grep -q '^MODEL PASS' $(BENCH_BUILD)/model_check.log

# One run of the top's bench, for example make bench-run RUN="+test=duplicates +seed=4"
.PHONY: bench-run
bench-run:
	@mkdir -p $(BENCH_BUILD)
	$(POPPY) sim --timescale 1ns/1ps $(BENCH_DEFINES) --top tf_top_tb $(call bench_sources,model/tf_model_pkg.sv $(BENCH_RTL) \
		tb/models/$(SRAM_NAME).v tb/tf_top_tb.sv) $(addprefix -v ,$(BENCH_CELLS)) $(RUN) +period_ns=0.8889 \
		| tee $(BENCH_BUILD)/bench_run.log
	@test "$$(grep -E '^BENCH (PASS|FAIL)' $(BENCH_BUILD)/bench_run.log | tail -1)" = "BENCH PASS"

# Engine bench's timing run in folder $(1) with the schedule probe beside it
# The run sends one fit of each kind to an idle engine, then 60 all-layer fits back to back.
ENGINE_TIMING_RUN := +test=timing +seed=2
engine_timing = $(POPPY) sim --threads 1 --seed 1 --timescale 1ns/1ps $(BENCH_DEFINES) --top tf_engine_tb \
	--top fit_schedule_probe $(addprefix $(1)/,model/tf_model_pkg.sv $(addsuffix .v,$(addprefix rtl/,$(ENGINE_MODULES))) \
	tb/models/$(SRAM_NAME).v tb/tf_engine_tb.sv) tests/cases/fit_schedule_probe.sv \
	-v $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v $(ENGINE_TIMING_RUN) +period_ns=0.8889

# Count each fit kind's windows, stalls and issue cycles at the sequencer
# Every window is compared with the model's, and at nine lanes each fit kind with the specification's
# table.
.PHONY: fit-schedule
fit-schedule:
	@mkdir -p $(BENCH_BUILD)
	$(call engine_timing,$(if $(MEMORY),$(SRC_COPY),.)) > $(BENCH_BUILD)/fit_schedule.log 2>&1 || true
	@grep -E '^(FIGURE|schedule:)' $(BENCH_BUILD)/fit_schedule.log
	@test "$$(grep -E '^BENCH (PASS|FAIL)' $(BENCH_BUILD)/fit_schedule.log | tail -1)" = "BENCH PASS" || \
	  { echo "fit-schedule: FAIL, the timing run did not pass"; exit 1; }
	@grep -q '^schedule: every window as the model lists it' $(BENCH_BUILD)/fit_schedule.log || \
	  { echo "fit-schedule: FAIL, the schedule differs from the model or the table"; exit 1; }
	@echo "fit-schedule: PASS"

# Faulty engine of more lanes, in a scratch copy of the patched sources
# At twelve lanes the window of places 60 to 81 of a fit without layer 0 spans words 7 to 10, and
# SRAM 1 would need address 8s+1 for position 3 and 8s+2 for position 2.
LANES_FAULT := tests/cases/engine_lanes_12.sed
LANES_FAULT_COPY := $(BENCH_BUILD)/lanes_fault
.PHONY: lanes-fault-copy
lanes-fault-copy:
	@test "$(MEMORY)" = sram256 || { echo "lanes-fault-copy: the one-address rule is the memory derivative's: give MEMORY=sram256"; exit 1; }
	@rm -rf $(LANES_FAULT_COPY) && mkdir -p $(LANES_FAULT_COPY)
	@cp -r $(SRC_COPY)/rtl $(SRC_COPY)/model $(SRC_COPY)/tb $(LANES_FAULT_COPY)/
	sed -i -f $(LANES_FAULT) $(LANES_FAULT_COPY)/rtl/tf_engine.v
	@test -n "$(call engine_lanes,$(LANES_FAULT_COPY)/rtl/tf_engine.v)" && \
	  test "$(call engine_lanes,$(LANES_FAULT_COPY)/rtl/tf_engine.v)" != "$(call engine_lanes,$(SRC_COPY)/rtl/tf_engine.v)" || \
	  { echo "lanes-fault-copy: $(LANES_FAULT) left the lane count as it was"; exit 1; }

# Show that the constant store's assertion and the model's window check fail on the faulty engine
# Each passes only when its run fails with the one-address message.
.PHONY: one-address-faults
one-address-faults: lanes-fault-copy
	$(call engine_timing,$(LANES_FAULT_COPY)) > $(LANES_FAULT_COPY)/timing.log 2>&1; \
	status=$$?; grep -m 1 'ASSERTION FAILED tf_constant_store' $(LANES_FAULT_COPY)/timing.log; \
	if [ $$status -eq 0 ] || ! grep -q '^ASSERTION FAILED tf_constant_store: SRAM [01] needs two addresses' $(LANES_FAULT_COPY)/timing.log; then \
	  echo "one-address-faults: FAIL, the engine of $(call engine_lanes,$(LANES_FAULT_COPY)/rtl/tf_engine.v) lanes ran without the assertion"; exit 1; fi
	$(call model_check,$(LANES_FAULT_COPY)/model,$(LANES_FAULT_COPY)/rtl/tf_engine.v) > $(LANES_FAULT_COPY)/model_check.log 2>&1; \
	status=$$?; grep -m 1 '^MODEL FAIL one address' $(LANES_FAULT_COPY)/model_check.log; \
	if [ $$status -eq 0 ] || ! grep -q '^MODEL FAIL one address: [0-9]* of [0-9]* windows' $(LANES_FAULT_COPY)/model_check.log; then \
	  echo "one-address-faults: FAIL, the model's window check passed the faulty lane count"; exit 1; fi
	@echo "one-address-faults: PASS, the assertion and the model's window check both failed at $(call engine_lanes,$(LANES_FAULT_COPY)/rtl/tf_engine.v) lanes"

# Show that the schedule count fails on an estimate window issued a cycle late and on a model with
# short estimate windows
# Case $(1) edits file $(2) of a scratch copy, and the count must fail with message $(3).
SCHEDULE_SOURCES := $(if $(MEMORY),$(SRC_COPY),.)

# Make scratch copy $$copy (folder $(2), case $(3)) of the sources with file $(4) edited by case $(3)
# A case that leaves the file as it was fails target $(1).
faulty_copy = copy=$(BENCH_BUILD)/$(2)/$(3); rm -rf $$copy && mkdir -p $$copy && \
	cp -r $(addprefix $(SCHEDULE_SOURCES)/,rtl model tb) $$copy/ && cp $$copy/$(4) $$copy/$(4).original && \
	sed -i -f tests/cases/$(3).sed $$copy/$(4) || exit 1; \
	if cmp -s $$copy/$(4) $$copy/$(4).original; then \
	  echo "$(1): FAIL, tests/cases/$(3).sed left $(4) as it was"; exit 1; fi

schedule_fault = $(call faulty_copy,fit-schedule-faults,schedule_fault,$(1),$(2)); \
	$(call engine_timing,$$copy) > $$copy/fit_schedule.log 2>&1; \
	grep -m 1 '$(3)' $$copy/fit_schedule.log; \
	if grep -q '^schedule: every window as the model lists it' $$copy/fit_schedule.log || \
	   ! grep -q '$(3)' $$copy/fit_schedule.log; then \
	  echo "fit-schedule-faults: FAIL, the count passed $(1)"; exit 1; fi

.PHONY: fit-schedule-faults
fit-schedule-faults:
	@$(call schedule_fault,sequencer_estimate_late,rtl/tf_fit_sequencer.v,^schedule: FAIL. layer 0 missing differs from the table)
	@$(call schedule_fault,model_estimate_lanes,model/tf_model_pkg.sv,schedule: layer 0 missing: window 11 lane 5 reads place)
	@echo "fit-schedule-faults: PASS, both faulty copies failed the count"

# Engine bench over every sector in folder $(1): every pair written, every fit kind in every sector,
# each fit kind back to back, the next fit at every delay after each kind, and a quarter of every word
# read back
engine_sectors = $(call engine_simulation,$(1),tf_engine_sectors_tb,tests/cases/tf_engine_sectors_tb.sv,+seed=1)

# One simulation of the engine on the sources in folder $(1): bench $(2) in file $(3), plusargs $(4)
engine_simulation = $(POPPY) sim --threads 1 --build-threads 1 --seed 1 --timescale 1ns/1ps $(BENCH_DEFINES) --top $(2) \
	$(addprefix $(1)/,model/tf_model_pkg.sv $(addsuffix .v,$(addprefix rtl/,$(ENGINE_MODULES))) \
	tb/models/$(SRAM_NAME).v) $(3) \
	-v $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v $(4) +period_ns=0.8889

# One simulation of the top on the sources in folder $(1): bench $(2) in file $(3), plusargs $(4)
top_simulation = $(POPPY) sim --threads 1 --build-threads 1 --seed 1 --timescale 1ns/1ps $(BENCH_DEFINES) --top $(2) \
	$(addprefix $(1)/,model/tf_model_pkg.sv $(BENCH_RTL) tb/models/$(SRAM_NAME).v) $(3) \
	$(addprefix -v ,$(BENCH_CELLS)) $(4) +period_ns=0.8889

.PHONY: engine-sectors
engine-sectors:
	@mkdir -p $(BENCH_BUILD)
	$(call engine_sectors,$(SCHEDULE_SOURCES)) > $(BENCH_BUILD)/engine_sectors.log 2>&1 || true
	@grep -E '^(sectors:|cycles|ERROR)' $(BENCH_BUILD)/engine_sectors.log | head -20
	@test "$$(grep -E '^BENCH (PASS|FAIL)' $(BENCH_BUILD)/engine_sectors.log | tail -1)" = "BENCH PASS" || \
	  { echo "engine-sectors: FAIL"; exit 1; }
	@echo "engine-sectors: PASS"

# Show that the sector bench fails on SRAM 1's sector bit 1 stuck at one and on offsets never read
# ahead of a fit
# Case $(1) edits file $(2) of a scratch copy, and the bench must fail with message $(3).
sectors_fault = $(call faulty_copy,engine-sectors-faults,sectors_fault,$(1),$(2)); \
	$(call engine_sectors,$$copy) > $$copy/engine_sectors.log 2>&1; \
	grep -m 1 '$(3)' $$copy/engine_sectors.log; \
	if [ "$$(grep -E '^BENCH (PASS|FAIL)' $$copy/engine_sectors.log | tail -1)" = "BENCH PASS" ] || \
	   ! grep -q '$(3)' $$copy/engine_sectors.log; then \
	  echo "engine-sectors-faults: FAIL, the bench passed $(1)"; exit 1; fi

.PHONY: engine-sectors-faults
engine-sectors-faults:
	@test "$(MEMORY)" = sram256 || { echo "engine-sectors-faults: the faulty copies are the memory derivative's: give MEMORY=sram256"; exit 1; }
	@$(call sectors_fault,constant_store_sector_bit,rtl/tf_constant_store.v,^ERROR .*result kind 0)
	@$(call sectors_fault,sequencer_no_prefetch,rtl/tf_fit_sequencer.v,back to back: a track every)
	@echo "engine-sectors-faults: PASS, both faulty copies failed the bench"

# Top bench of the merge's order on the sources in folder $(1)
# Eight batches of 9 to 16 all-layer combinations, each starting at another engine and held behind
# trk_ready, must leave in the order of their combinations, each track as the model gives it.
merge_order = $(call top_simulation,$(1),tf_top_merge_order_tb,tests/cases/tf_top_merge_order_tb.sv,+seed=1)

.PHONY: merge-order
merge-order:
	@mkdir -p $(BENCH_BUILD)
	$(call merge_order,$(SCHEDULE_SOURCES)) > $(BENCH_BUILD)/merge_order.log 2>&1 || true
	@grep -E '^(merge order|ERROR)' $(BENCH_BUILD)/merge_order.log | head -20
	@test "$$(grep -E '^BENCH (PASS|FAIL)' $(BENCH_BUILD)/merge_order.log | tail -1)" = "BENCH PASS" || \
	  { echo "merge-order: FAIL, log in $(BENCH_BUILD)/merge_order.log"; exit 1; }
	@echo "merge-order: PASS"

# Show that the merge order bench fails on a merge whose round-robin pointer never moves
# The bench must end in BENCH FAIL with a track out of its combination's order.
.PHONY: merge-order-fault
merge-order-fault:
	@$(call faulty_copy,merge-order-fault,merge_order_fault,spine_merge_fixed_priority,rtl/tf_spine_merge.v); \
	echo "merge-order-fault: the merge order bench on tests/cases/spine_merge_fixed_priority.sed"; \
	$(call merge_order,$$copy) > $$copy/merge_order.log 2>&1; \
	grep -m 1 '^ERROR' $$copy/merge_order.log; \
	if [ "$$(grep -E '^BENCH (PASS|FAIL)' $$copy/merge_order.log | tail -1)" != "BENCH FAIL" ] || \
	   ! grep -q '^ERROR .*: round [0-7]: track [0-9]* of [0-9]* has tag' $$copy/merge_order.log; then \
	  echo "merge-order-fault: FAIL, the bench did not fail on the merge order, log in $$copy/merge_order.log"; exit 1; fi
	@echo "merge-order-fault: PASS, the bench failed on the fixed-priority merge"

# Mutants of the memory derivative's code
# Each case in tests/cases/mutants_sram256 is a sed script whose second line names the file of the
# patched copy that it edits. Every run of the clean copy must pass first. A mutant is caught when one
# of its runs fails or runs out of time, and a mutant that does not compile fails the target.
SRAM256_MUTANT_CASES ?= $(sort $(wildcard tests/cases/mutants_sram256/*.sed))
SRAM256_MUTANT_BUILD ?= $(BENCH_BUILD)/mutants
SRAM256_MUTANT_JOBS ?= 4
SRAM256_MUTANT_TIMEOUT ?= 120
SRAM256_MUTANTS = $(basename $(notdir $(SRAM256_MUTANT_CASES)))

# Mutants' step of the derivative's CI stream
MEMORY_CI_MUTANTS ?= sram256-mutants

# Runs of the engine's and the top's benches on the sources in folder $(1)
engine_bench = $(call engine_simulation,$(1),tf_engine_tb,$(1)/tb/tf_engine_tb.sv,$(2))
top_bench = $(call top_simulation,$(1),tf_top_tb,$(1)/tb/tf_top_tb.sv,$(2))
mutant_run_top_writes = $(call top_bench,$(1),+test=writes +seed=5)
mutant_run_top_readback = $(call top_bench,$(1),+test=readback +seed=10)
mutant_run_top_workload = $(call top_bench,$(1),+test=workload)
mutant_run_engine_stream = $(call engine_bench,$(1),+test=stream +seed=1)
mutant_run_engine_timing = $(call engine_bench,$(1),+test=timing +seed=2)
mutant_run_engine_reset = $(call engine_bench,$(1),+test=reset +seed=3)
mutant_run_engine_sectors = $(call engine_sectors,$(1))
SRAM256_MUTANT_RUNS := top_writes top_readback top_workload engine_stream engine_sectors engine_reset engine_timing
mutant_verdicts = $(foreach name,$(1),$(foreach run,$(SRAM256_MUTANT_RUNS),$(SRAM256_MUTANT_BUILD)/$(name)/$(run).verdict))

# Judge one run of one copy: the clean patched copy, or a mutant's scratch copy
# A run that never printed its start line did not compile.
$(SRAM256_MUTANT_BUILD)/%.verdict:
	@log=$(@D)/$(*F).log; \
	timeout -k 10 $(SRAM256_MUTANT_TIMEOUT) \
	  $(call mutant_run_$(*F),$(if $(filter clean,$(*D)),$(SRC_COPY),$(@D))) > $$log 2>&1; status=$$?; \
	if [ $$status -eq 124 ] || [ $$status -eq 137 ]; then verdict="caught, out of time after $(SRAM256_MUTANT_TIMEOUT) s"; \
	elif ! grep -q '^run ' $$log; then verdict="compile error: $$(grep -m 1 -i 'error' $$log | cut -c 1-120)"; \
	elif [ $$status -eq 0 ] && [ "$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1)" = "BENCH PASS" ]; then verdict=pass; \
	else verdict="caught: $$(grep -m 1 -E '^(ERROR|ASSERTION|FATAL)' $$log | cut -c 1-120)"; fi; \
	echo "$$verdict" > $@; echo "sram256-mutants: $(*D) $(*F): $$verdict"

.PHONY: sram256-mutants
sram256-mutants:
	@test "$(MEMORY)" = sram256 || { echo "sram256-mutants: the mutants are the memory derivative's: give MEMORY=sram256"; exit 1; }
	@test -n "$(SRAM256_MUTANTS)" || { echo "sram256-mutants: FAIL, no mutant in tests/cases/mutants_sram256"; exit 1; }
	@test -z "$(filter clean,$(SRAM256_MUTANTS))" || { echo "sram256-mutants: FAIL, clean is the clean copy's name"; exit 1; }
	@rm -rf $(SRAM256_MUTANT_BUILD) && mkdir -p $(SRAM256_MUTANT_BUILD)/clean && date +%s > $(SRAM256_MUTANT_BUILD)/start

# Run the clean patched copy
	@echo "sram256-mutants: the clean copy through $(words $(SRAM256_MUTANT_RUNS)) runs on $(SRAM256_MUTANT_JOBS) jobs"
	@$(MAKE) --no-print-directory -j $(SRAM256_MUTANT_JOBS) $(call mutant_verdicts,clean) || \
	  { echo "sram256-mutants: FAIL, a run of the clean copy could not be judged"; exit 1; }
	@for run in $(SRAM256_MUTANT_RUNS); do \
	  test "$$(cat $(SRAM256_MUTANT_BUILD)/clean/$$run.verdict)" = pass || \
	  { echo "sram256-mutants: FAIL, the clean copy failed $$run, log in $(SRAM256_MUTANT_BUILD)/clean/$$run.log"; exit 1; }; \
	done
	@echo "sram256-mutants: the clean copy passed every run"

# Make each mutant's scratch copy
	@for case in $(SRAM256_MUTANT_CASES); do \
	  name=$$(basename $$case .sed); file=$$(sed -n '2s/^# File: //p' $$case); copy=$(SRAM256_MUTANT_BUILD)/$$name; \
	  test -n "$$file" && test -f $(SRC_COPY)/$$file || \
	    { echo "sram256-mutants: FAIL, the second line of $$case names no file of $(SRC_COPY)"; exit 1; }; \
	  mkdir -p $$copy && cp -r $(addprefix $(SRC_COPY)/,rtl model tb) $$copy/ && sed -i -f $$case $$copy/$$file || \
	    { echo "sram256-mutants: FAIL, $$case could not be applied"; exit 1; }; \
	  if cmp -s $$copy/$$file $(SRC_COPY)/$$file; then echo "sram256-mutants: FAIL, mutant $$name changed nothing"; exit 1; fi; \
	  echo "sram256-mutants: mutant $$name changes $$file line $$(cmp $$copy/$$file $(SRC_COPY)/$$file | sed -n 's/.* line //p')"; \
	done

# Run every mutant
	@echo "sram256-mutants: $(words $(SRAM256_MUTANTS)) mutants through $(words $(SRAM256_MUTANT_RUNS)) runs each on $(SRAM256_MUTANT_JOBS) jobs"
	@$(MAKE) --no-print-directory -j $(SRAM256_MUTANT_JOBS) $(call mutant_verdicts,$(SRAM256_MUTANTS)) || \
	  { echo "sram256-mutants: FAIL, a run of a mutant could not be judged"; exit 1; }

# Count the mutants caught
	@for name in $(SRAM256_MUTANTS); do \
	  runs=; for run in $(SRAM256_MUTANT_RUNS); do \
	    grep -q '^caught' $(SRAM256_MUTANT_BUILD)/$$name/$$run.verdict && runs="$$runs $$run"; done; \
	  if grep -q '^compile error' $(SRAM256_MUTANT_BUILD)/$$name/*.verdict; then echo "sram256-mutants: $$name does not compile"; \
	  elif [ -n "$$runs" ]; then echo "sram256-mutants: $$name caught by$$runs"; \
	  else echo "sram256-mutants: $$name survived every run"; fi; \
	done | tee $(SRAM256_MUTANT_BUILD)/summary.txt; \
	caught=$$(grep -c ' caught by ' $(SRAM256_MUTANT_BUILD)/summary.txt); \
	survived=$$(sed -n 's/^sram256-mutants: \(.*\) survived every run$$/\1/p' $(SRAM256_MUTANT_BUILD)/summary.txt); \
	broken=$$(sed -n 's/^sram256-mutants: \(.*\) does not compile$$/\1/p' $(SRAM256_MUTANT_BUILD)/summary.txt); \
	seconds=$$(( $$(date +%s) - $$(cat $(SRAM256_MUTANT_BUILD)/start) )); \
	if [ -n "$$survived$$broken" ]; then \
	  echo "sram256-mutants: FAIL, $$caught of $(words $(SRAM256_MUTANTS)) mutants caught$${survived:+, survived: $$(echo $$survived)}$${broken:+, did not compile: $$(echo $$broken)} ($$seconds s)"; \
	  exit 1; fi; \
	echo "sram256-mutants: PASS, $$caught of $(words $(SRAM256_MUTANTS)) mutants of the derivative's code caught ($$seconds s)"

# Show that the mutants' target fails on a mutant that matches nothing and on one that no run can see
# Case $(1) runs alone, and the target must fail with message $(2).
SRAM256_MUTANT_FAULTS := $(BENCH_BUILD)/mutants_fault
sram256_mutant_fault = log=$(SRAM256_MUTANT_FAULTS)/$(1).log; \
	$(MAKE) --no-print-directory sram256-mutants SRAM256_MUTANT_CASES=tests/cases/$(1).sed \
	  SRAM256_MUTANT_BUILD=$(SRAM256_MUTANT_FAULTS)/$(1) > $$log 2>&1; status=$$?; \
	grep -m 1 '$(2)' $$log; \
	if [ $$status -eq 0 ] || ! grep -q '$(2)' $$log; then \
	  echo "sram256-mutants-fault: FAIL, the target did not fail as it should on $(1), log in $$log"; exit 1; fi

.PHONY: sram256-mutants-fault
sram256-mutants-fault:
	@test "$(MEMORY)" = sram256 || { echo "sram256-mutants-fault: the mutants are the memory derivative's: give MEMORY=sram256"; exit 1; }
	@rm -rf $(SRAM256_MUTANT_FAULTS) && mkdir -p $(SRAM256_MUTANT_FAULTS)
	@$(call sram256_mutant_fault,sram256_mutant_unmatched,^sram256-mutants: FAIL. mutant sram256_mutant_unmatched changed nothing$$)
	@$(call sram256_mutant_fault,sram256_mutant_equivalent,^sram256-mutants: FAIL. 0 of 1 mutants caught. survived: sram256_mutant_equivalent )
	@echo "sram256-mutants-fault: PASS, the target failed on a mutant that matches nothing and on one that no run sees"
