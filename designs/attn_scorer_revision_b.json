{
  "top": "attn_scorer",
  "files": [
    "build/revision_b/rtl/attn_pkg.sv",
    "build/revision_b/rtl/common/*.sv",
    "build/revision_b/rtl/scorer/*.sv"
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
    "top": "attn_scorer_tb",
    "files": [
      "build/revision_b/model/attn_model_pkg.sv",
      "build/revision_b/model/attn_scorer_model.sv",
      "build/revision_b/tb/attn_scorer_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=lengths +seed=1",
      "+test=invalid +seed=1",
      "+test=full +seed=1",
      "+test=race +seed=1",
      "+test=cancel +seed=1",
      "+test=reset +seed=1",
      "+test=edge +seed=1",
      "+test=edge +seed=2",
      "+test=keep +seed=1",
      "+test=keep +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/revision_b/model/attn_scorer_model.sv",
  "macros": [
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/synth/attn_scorer.mk",
    "sdc": [
      "constraints/attn_scorer_func.sdc"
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