{
  "top": "engine",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/common/sync_bit.sv",
    "rtl/engine/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "engine_tb",
    "files": [
      "tb/test_data_pkg.sv",
      "tb/engine_tb.sv",
      "tb/macros/*.v"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=images +seed=1",
      "+test=index_full +seed=2",
      "+test=bist +seed=3",
      "+test=bist +seed=4 +sram_fault=u_ix:200:77:0",
      "+test=bist +seed=5 +sram_fault=u_tb3:131:62:1",
      "+test=bist +seed=6 +sram_fault=u_rb1:37:6:0",
      "+test=stalls +seed=7",
      "+test=noise +seed=13"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/rwe_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/engine/config.mk",
    "sdc": [
      "constraints/engine.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
