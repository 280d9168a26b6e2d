{
  "top": "attn_slice",
  "files": [
    "rtl/attn_pkg.sv",
    "rtl/common/*.sv",
    "rtl/slice/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.071,
      "target_ns": 1.071
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "attn_tb",
    "files": [
      "rtl/scorer/*.sv",
      "rtl/top/*.sv",
      "model/attn_model_pkg.sv",
      "tb/attn_tb.sv"
    ],
    "instance": "dut.u_slice0",
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=corners",
      "+test=framing",
      "+test=dr1",
      "+test=config",
      "+test=reset_traffic",
      "+test=reset_min"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/attn_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/synth/attn_slice.mk",
    "sdc": [
      "constraints/attn_slice_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
