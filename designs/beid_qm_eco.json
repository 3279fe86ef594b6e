{
  "top": "beid_qm",
  "files": ["build/eco/source/rtl/qm_pkg.sv", "build/eco/source/rtl/lib/*.sv", "build/eco/source/rtl/part/*.sv", "build/eco/source/rtl/top/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.12, "target_ns": 1.12},
    {"port": "cfg_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "cfg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "beid_qm_tb",
    "files": ["build/eco/source/tb/beid_qm_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "plusargs": [
      "+test=workload",
      "+test=shallow",
      "+test=burst",
      "+test=idle",
      "+test=reset_clk",
      "+test=reset_cfg",
      "+test=cases",
      "+test=congestion",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=random +seed=4"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco/source/model/qm_model.py",
  "macros": ["fakeregfile_128x64", "fakeregfile_64x64", "qm_partition"],
  "platform": "asap7",
  "flow": {"config": "flow/release_eco.mk", "sdc": ["constraints/beid_qm/flow.sdc"]},
  "goal": {"figure": "period_ns", "claimed": 1.12},
  "lineage": {"kind": "own", "documents": []}
}
