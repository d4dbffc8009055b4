{
  "top": "tf_top",
  "files": [
    "build/sram256/src/rtl/tf_top.v",
    "build/sram256/src/rtl/tf_hit_input.v",
    "build/sram256/src/rtl/tf_dispatcher.v",
    "build/sram256/src/rtl/tf_spine_merge.v",
    "build/sram256/src/rtl/tf_duplicate_filter.v",
    "build/sram256/src/rtl/tf_track_output.v",
    "build/sram256/src/rtl/tf_register_port.v",
    "build/sram256/src/rtl/tf_control_registers.v",
    "build/sram256/src/rtl/tf_reset_sync.v",
    "build/sram256/src/rtl/tf_test_mux.v",
    "build/sram256/src/rtl/tf_sync.v",
    "build/sram256/src/rtl/tf_engine.v",
    "build/sram256/src/rtl/tf_item_queue.v",
    "build/sram256/src/rtl/tf_fit_sequencer.v",
    "build/sram256/src/rtl/tf_constant_store.v",
    "build/sram256/src/rtl/tf_lane.v",
    "build/sram256/src/rtl/tf_accumulator_bank.v",
    "build/sram256/src/rtl/tf_chi2_unit.v",
    "build/sram256/src/rtl/tf_result_queue.v",
    "build/sram256/src/rtl/tf_sram_256x256.v",
    "build/sram256/src/rtl/tf_clock_gate.v"
  ],
  "inc": [],
  "defines": [
    "TF_SRAM_256X256"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "reg_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tf_top_tb",
    "files": [
      "build/sram256/src/model/tf_model_pkg.sv",
      "build/sram256/src/tb/tf_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=guessed +seed=3",
      "+test=backpressure +seed=1",
      "+test=duplicates +seed=4",
      "+test=writes +seed=5",
      "+test=core_reset +seed=6",
      "+test=reg_reset +seed=7",
      "+test=after_reset +seed=8",
      "+test=rejects +seed=9",
      "+test=readback +seed=10",
      "+test=eco_cut +seed=11"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/sram256/src/model/tf_model_pkg.sv",
  "macros": [
    {
      "name": "tf_engine"
    },
    {
      "name": "fakeram7_256x256",
      "model": "build/sram256/src/tb/models/fakeram7_256x256.v"
    },
    {
      "name": "tf_engine"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tf_top/config.mk",
    "sdc": [
      "constraints/tf_top.func.sdc",
      "constraints/tf_top.shift.sdc"
    ]
  },
  "goal": {
    "figure": "combinations_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
