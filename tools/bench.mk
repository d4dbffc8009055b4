# Reference model self-test and single bench runs in the simulator

POPPY ?= poppy
BENCH_BUILD := $(BUILD_DIR)/bench
BENCH_RTL := $(foreach module,tf_top tf_hit_input tf_dispatcher tf_spine_merge tf_duplicate_filter \
	tf_track_output tf_register_port tf_control_registers tf_reset_sync tf_test_mux tf_sync tf_engine tf_item_queue \
	tf_fit_sequencer tf_constant_store tf_lane tf_accumulator_bank tf_chi2_unit tf_result_queue \
	tf_sram_256x128 tf_clock_gate,rtl/$(module).v)
BENCH_CELLS := $(addprefix $(PLATFORM_DIR)/verilog/stdcell/,asap7sc7p5t_SEQ_RVT_TT_220101.v \
	asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v)
RUN ?= +test=workload

# Check the model against its hand-worked cases
.PHONY: model-check
model-check:
	@mkdir -p $(BENCH_BUILD)
	$(POPPY) sim --top tf_model_check model/tf_model_pkg.sv model/tf_model_check.sv \
		| tee $(BENCH_BUILD)/model_check.log
	@grep -q '^MODEL PASS' $(BENCH_BUILD)/model_check.log

# One run of the top's bench, for example make bench-run RUN="+test=duplicates +seed=4"
.PHONY: bench-run
bench-run:
	@mkdir -p $(BENCH_BUILD)
	$(POPPY) sim --timescale 1ns/1ps --top tf_top_tb model/tf_model_pkg.sv $(BENCH_RTL) \
		tb/models/fakeram_256x128.v tb/tf_top_tb.sv $(addprefix -v ,$(BENCH_CELLS)) $(RUN) +period_ns=0.8889 \
		| tee $(BENCH_BUILD)/bench_run.log
	@test "$$(grep -E '^BENCH (PASS|FAIL)' $(BENCH_BUILD)/bench_run.log | tail -1)" = "BENCH PASS"
