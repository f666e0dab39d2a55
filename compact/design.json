{
  "top": "sgm_engine",
  "files": [
    "build/compact/src/rtl/sgm_sync.sv",
    "build/compact/src/rtl/sgm_clock_gate.sv",
    "build/compact/src/rtl/sgm_sram_256x256.sv",
    "build/compact/src/rtl/sgm_sram_256x64.sv",
    "build/compact/src/rtl/sgm_ahb_regs.sv",
    "build/compact/src/rtl/sgm_config_sync.sv",
    "build/compact/src/rtl/sgm_stream_in.sv",
    "build/compact/src/rtl/sgm_cost.sv",
    "build/compact/src/rtl/sgm_path_horizontal.sv",
    "build/compact/src/rtl/sgm_path_vertical.sv",
    "build/compact/src/rtl/sgm_minima_store.sv",
    "build/compact/src/rtl/sgm_sum_wta.sv",
    "build/compact/src/rtl/sgm_check.sv",
    "build/compact/src/rtl/sgm_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8417,
      "target_ns": 0.8417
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
      "build/compact/src/tb/sgm_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/compact/src/tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +cases=build/compact/src/tests/cases",
      "+test=change_range +cases=build/compact/src/tests/cases",
      "+test=row_gaps +cases=build/compact/src/tests/cases",
      "+test=left_right_ends +cases=build/compact/src/tests/cases",
      "+test=widths +cases=build/compact/src/tests/cases",
      "+test=stripe_config +cases=build/compact/src/tests/cases",
      "+test=reset_compute +cases=build/compact/src/tests/cases",
      "+test=reset_fabric +cases=build/compact/src/tests/cases",
      "+test=stream_errors +cases=build/compact/src/tests/cases",
      "+test=saturation_ties +cases=build/compact/src/tests/cases",
      "+test=random +cases=build/compact/src/tests/cases",
      "+test=ahb +cases=build/compact/src/tests/cases"
    ]
  },
  "spec": "build/compact/src/doc/specification.rst",
  "model": "build/compact/src/model/sgm_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "tools/compact.mk",
    "sdc": [
      "constraints/sgm_engine.sdc"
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
