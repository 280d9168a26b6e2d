{
  "top": "bermejo_attn",
  "files": [
    "build/revision_b/rtl/attn_pkg.sv",
    "build/revision_b/rtl/common/*.sv",
    "build/revision_b/rtl/scorer/*.sv",
    "build/revision_b/rtl/slice/*.sv",
    "build/revision_b/rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.071,
      "target_ns": 1.071
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "attn_tb",
    "files": [
      "build/revision_b/model/attn_model_pkg.sv",
      "build/revision_b/tb/attn_tb.sv"
    ],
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
      "+test=bound_edge",
      "+test=reset_traffic",
      "+test=reset_min"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/revision_b/model/attn_model_pkg.sv",
  "macros": [
    "attn_slice",
    "attn_scorer",
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/synth/bermejo_attn.mk",
    "sdc": [
      "constraints/bermejo_attn_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_slice_feed_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
