{
  "top": "efd_top",
  "files": [
    "rtl/efd_sync.v",
    "rtl/efd_reset_sync.v",
    "rtl/efd_clock_gate.v",
    "rtl/efd_sram.v",
    "rtl/efd_mbist.v",
    "rtl/efd_enq_stage.v",
    "rtl/efd_release.v",
    "rtl/efd_bank.v",
    "rtl/efd_part.v",
    "rtl/efd_hash.v",
    "rtl/efd_epoch.v",
    "rtl/efd_tap.v",
    "rtl/efd_axi_regs.v",
    "rtl/efd_flow_notice.v",
    "rtl/efd_flow_pipe.v",
    "rtl/efd_flow_table.v",
    "rtl/efd_top.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.833, "target_ns": 0.833},
    {"port": "axi_clk", "period_ns": 1.666, "target_ns": 1.666},
    {"port": "tck", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "s_axi_aresetn", "active": "low", "sync": false},
    {"port": "trst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "efd_tb",
    "files": ["tb/efd_bench_pkg.sv", "tb/efd_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=elephant",
      "+test=aging",
      "+test=resets",
      "+test=registers",
      "+test=bist",
      "+test=directed",
      "+test=model",
      "+test=tap_reset",
      "+test=reset_steering",
      "+test=notice_holds"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/efd_model.py",
  "macros": ["fakeregfile_128x64", "efd_part"],
  "platform": "asap7",
  "flow": {"config": "flow/efd_top/config.mk", "sdc": ["sdc/efd_top.sdc"]},
  "goal": {"figure": "bench_updates_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
