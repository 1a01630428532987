{
  "top": "encoder",
  "files": [
    "rtl/common/*.sv",
    "rtl/engine/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "apb_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "tck",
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
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "encoder_tb",
    "files": [
      "tb/*.sv",
      "tb/macros/*.v"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=content +seed=2",
      "+test=lengths +seed=3",
      "+test=recovery +seed=4",
      "+test=abort +seed=5",
      "+test=registers +seed=6",
      "+test=bist +seed=7",
      "+test=bist_fault +seed=8 +sram_fault=u_tb1:17:5:1 +tck_pause=0",
      "+test=bist_fault +seed=11 +sram_fault=u_rb0:9:3:0 +tck_pause=2",
      "+test=bist_fault +seed=12 +sram_fault=u_ix:143:101:1 +tck_pause=4",
      "+test=resets +seed=9",
      "+test=sweep +seed=10"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/rwe_model.py",
  "macros": [
    "engine",
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/encoder/config.mk",
    "sdc": [
      "constraints/encoder.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
