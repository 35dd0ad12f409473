{
  "top": "mxu",
  "files": [
    "rtl/mxu_pkg.sv",
    "rtl/mxu_clock_gate.sv",
    "rtl/mxu_xorshift.sv",
    "rtl/mxu_bf16_mul.sv",
    "rtl/mxu_acc_adder.sv",
    "rtl/mxu_rne_adder.sv",
    "rtl/mxu_lane.sv",
    "rtl/mxu_col_path.sv",
    "rtl/mxu_tile.sv",
    "rtl/mxu_op_port.sv",
    "rtl/mxu_drain_buffer.sv",
    "rtl/mxu_strip.sv",
    "rtl/mxu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "mx_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "mx_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "mxu_tb",
    "files": [
      "model/mxu_model_pkg.sv",
      "tb/mxu_stimulus_pkg.sv",
      "tb/mxu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=short +seed=1",
      "+test=short +seed=2",
      "+test=reset +seed=1",
      "+test=reset +seed=2",
      "+test=special +seed=1",
      "+test=packets +seed=1",
      "+test=packets +seed=2",
      "+test=error_causes"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mxu_model_pkg.sv",
  "macros": [
    "mxu_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mxu/config.mk",
    "sdc": [
      "constraints/mxu_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_products_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
