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
schedule_fault = copy=$(BENCH_BUILD)/schedule_fault/$(1); rm -rf $$copy && mkdir -p $$copy && \
	cp -r $(addprefix $(SCHEDULE_SOURCES)/,rtl model tb) $$copy/ && cp $$copy/$(2) $$copy/$(2).original && \
	sed -i -f tests/cases/$(1).sed $$copy/$(2) || exit 1; \
	if cmp -s $$copy/$(2) $$copy/$(2).original; then \
	  echo "fit-schedule-faults: FAIL, tests/cases/$(1).sed left $(2) as it was"; exit 1; fi; \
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
# a quarter of every word read back, and each fit kind back to back
engine_sectors = $(POPPY) sim --threads 1 --seed 1 --timescale 1ns/1ps $(BENCH_DEFINES) --top tf_engine_sectors_tb \
	$(addprefix $(1)/,model/tf_model_pkg.sv $(addsuffix .v,$(addprefix rtl/,$(ENGINE_MODULES))) \
	tb/models/$(SRAM_NAME).v) tests/cases/tf_engine_sectors_tb.sv \
	-v $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v +seed=1 +period_ns=0.8889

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
sectors_fault = copy=$(BENCH_BUILD)/sectors_fault/$(1); rm -rf $$copy && mkdir -p $$copy && \
	cp -r $(addprefix $(SCHEDULE_SOURCES)/,rtl model tb) $$copy/ && cp $$copy/$(2) $$copy/$(2).original && \
	sed -i -f tests/cases/$(1).sed $$copy/$(2) || exit 1; \
	if cmp -s $$copy/$(2) $$copy/$(2).original; then \
	  echo "engine-sectors-faults: FAIL, tests/cases/$(1).sed left $(2) as it was"; exit 1; fi; \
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
