{
  "top": "isq",
  "files": [
    "rtl/isq_pkg.sv",
    "rtl/isq_clock_gate.sv",
    "rtl/isq_bank_ram.sv",
    "rtl/isq_payload_ram.sv",
    "rtl/isq_dispatch.sv",
    "rtl/isq_status.sv",
    "rtl/isq_queue.sv",
    "rtl/isq_bank_arbiter.sv",
    "rtl/isq_regcache.sv",
    "rtl/isq_operand.sv",
    "rtl/isq_writeback.sv",
    "rtl/isq.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.176, "target_ns": 1.176}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "isq_tb",
    "files": [
      "tb/isq_pins.sv",
      "tb/isq_random.sv",
      "tb/isq_ref_model.sv",
      "tb/isq_rename.sv",
      "tb/isq_cluster.sv",
      "tb/isq_bench.sv",
      "tb/isq_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 2,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=directed_a",
      "+test=directed_b",
      "+test=directed_c",
      "+test=config",
      "+test=reset +seed=4",
      "+test=reset +seed=5"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/isq_ref_model.sv",
  "macros": ["fakeregfile_64x64", "fakeregfile_32x46"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/isq_flow.sdc"]},
  "goal": {"figure": "bench_issue_per_kcycle", "claimed": 4000},
  "lineage": {"kind": "own", "documents": []}
}
