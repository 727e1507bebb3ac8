{
  "top": "iarb",
  "files": [
    "rtl/iarb_pkg.sv",
    "rtl/iarb_clock_gate.sv",
    "rtl/iarb_sync_cell.sv",
    "rtl/iarb_reset_sync.sv",
    "rtl/iarb_regfile_64x64.sv",
    "rtl/iarb_regfile_128x64.sv",
    "rtl/iarb_ring.sv",
    "rtl/iarb_sync.sv",
    "rtl/iarb_ingress.sv",
    "rtl/iarb_tracker.sv",
    "rtl/iarb_enqueue.sv",
    "rtl/iarb_class_queue.sv",
    "rtl/iarb_pool.sv",
    "rtl/iarb_arbiter.sv",
    "rtl/iarb_packer.sv",
    "rtl/iarb.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "ring_clk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "iarb_tb",
    "files": ["tb/iarb_ref.sv", "tb/iarb_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=ordering +seed=3",
      "+test=flit_rate",
      "+test=fill",
      "+test=starve",
      "+test=age",
      "+test=credits",
      "+test=core_reset +seed=5",
      "+test=ring +seed=7",
      "+test=fairness",
      "+test=quiesce"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/iarb_ref.sv",
  "macros": ["fakeregfile_64x64", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_flit_rate_pct", "claimed": null},
  "lineage": {"kind": "own", "documents": ["New Strategies for High-Performance VLSI Physical Design", "A Novel Metric for Interconnect Architecture Performance"]}
}
