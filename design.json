{
  "top": "barwing_xtp",
  "files": [
    "rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rd0_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "rd1_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "rd2_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rd0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rd1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rd2_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "barwing_xtp_tb",
    "files": [
      "tb/barwing_xtp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=resets +seed=2",
      "+test=starts +seed=3",
      "+test=lane500 +seed=4",
      "+test=backpressure +seed=5",
      "+test=latencies +seed=6",
      "+test=errors +seed=7",
      "+test=mixed1 +seed=8",
      "+test=mixed2 +seed=9",
      "+test=mixed3 +seed=10",
      "+test=mask +seed=11"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/xtp_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": null,
  "goal": {
    "figure": "bench_samples_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Refinement in ForSyDe (Hua Tian, 2002), Section 2.4.1"
    ]
  }
}
