{
  "top": "qm_partition",
  "files": ["rtl/qm_pkg.sv", "rtl/lib/clock_gate.sv", "rtl/lib/ram_1r1w_128x64.sv", "rtl/part/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.12, "target_ns": 1.12}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "beid_qm_tb",
    "files": ["rtl/lib/ram_1r1w_64x64.sv", "rtl/lib/sync_bit.sv", "rtl/top/*.sv", "tb/beid_qm_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "instance": "dut.u_part0",
    "plusargs": [
      "+test=workload",
      "+test=shallow",
      "+test=burst",
      "+test=idle",
      "+test=reset_clk",
      "+test=reset_cfg",
      "+test=cases +every_queue_shifts=1",
      "+test=congestion",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=random +seed=4"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/qm_model.py",
  "macros": ["fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/qm_partition.mk", "sdc": ["constraints/qm_partition/flow.sdc"]},
  "goal": {"figure": "period_ns", "claimed": 1.12},
  "lineage": {"kind": "own", "documents": []}
}
