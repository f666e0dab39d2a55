{
  "top": "sgm_engine",
  "files": [
    "rtl/sgm_sync.sv",
    "rtl/sgm_clock_gate.sv",
    "rtl/sgm_sram_256x256.sv",
    "rtl/sgm_sram_256x64.sv",
    "rtl/sgm_ahb_regs.sv",
    "rtl/sgm_config_sync.sv",
    "rtl/sgm_stream_in.sv",
    "rtl/sgm_cost.sv",
    "rtl/sgm_path_horizontal.sv",
    "rtl/sgm_path_vertical.sv",
    "rtl/sgm_minima_store.sv",
    "rtl/sgm_sum_wta.sv",
    "rtl/sgm_check.sv",
    "rtl/sgm_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.8417, "target_ns": 0.8417},
    {"port": "hclk", "period_ns": 2.5, "target_ns": 2.5}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "hresetn", "active": "low", "sync": true}],
  "bench": {
    "top": "sgm_engine_tb",
    "files": ["tb/sgm_engine_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=change_range",
      "+test=row_gaps",
      "+test=left_right_ends",
      "+test=widths",
      "+test=stripe_config",
      "+test=reset_compute",
      "+test=reset_fabric",
      "+test=stream_errors",
      "+test=saturation_ties",
      "+test=random",
      "+test=ahb"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/sgm_model.py",
  "macros": ["fakeram7_256x256", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "tools/flow.mk", "sdc": ["constraints/sgm_engine.sdc"]},
  "goal": {"figure": "bench_latency_cycles", "claimed": 420},
  "lineage": {"kind": "own", "documents": []}
}
