{
  "top": "sgm_engine",
  "files": [
    "build/fast/src/rtl/sgm_sync.sv",
    "build/fast/src/rtl/sgm_clock_gate.sv",
    "build/fast/src/rtl/sgm_sram_256x256.sv",
    "build/fast/src/rtl/sgm_sram_256x64.sv",
    "build/fast/src/rtl/sgm_ahb_regs.sv",
    "build/fast/src/rtl/sgm_config_sync.sv",
    "build/fast/src/rtl/sgm_stream_in.sv",
    "build/fast/src/rtl/sgm_cost.sv",
    "build/fast/src/rtl/sgm_path_horizontal.sv",
    "build/fast/src/rtl/sgm_path_vertical.sv",
    "build/fast/src/rtl/sgm_minima_store.sv",
    "build/fast/src/rtl/sgm_sum_wta.sv",
    "build/fast/src/rtl/sgm_check.sv",
    "build/fast/src/rtl/sgm_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.6734,
      "target_ns": 0.6734
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "sgm_engine_tb",
    "files": [
      "build/fast/src/tb/sgm_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/fast/src/tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +cases=build/fast/src/tests/cases +period_ns=0.6734",
      "+test=change_range +cases=build/fast/src/tests/cases +period_ns=0.6734",
      "+test=row_gaps +cases=build/fast/src/tests/cases +period_ns=0.6734",
      "+test=left_right_ends +cases=build/fast/src/tests/cases +period_ns=0.6734",
      "+test=widths +cases=build/fast/src/tests/cases +period_ns=0.6734",
      "+test=stripe_config +cases=build/fast/src/tests/cases +period_ns=0.6734",
      "+test=reset_compute +cases=build/fast/src/tests/cases +period_ns=0.6734",
      "+test=reset_fabric +cases=build/fast/src/tests/cases +period_ns=0.6734",
      "+test=stream_errors +cases=build/fast/src/tests/cases +period_ns=0.6734",
      "+test=saturation_ties +cases=build/fast/src/tests/cases +period_ns=0.6734",
      "+test=random +cases=build/fast/src/tests/cases +period_ns=0.6734",
      "+test=ahb +cases=build/fast/src/tests/cases +period_ns=0.6734"
    ]
  },
  "spec": "build/fast/src/doc/specification.rst",
  "model": "build/fast/src/model/sgm_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "tools/fast.mk",
    "sdc": [
      "constraints/sgm_engine_fast.sdc"
    ]
  },
  "goal": {
    "figure": "bench_latency_cycles",
    "claimed": 420
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
