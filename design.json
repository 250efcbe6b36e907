{
  "top": "arrowroot_sch",
  "files": [
    "rtl/sch_clock_gate.sv",
    "rtl/sch_sync.sv",
    "rtl/sch_reset_sync.sv",
    "rtl/sch_ram.sv",
    "rtl/sch_rr_arbiter.sv",
    "rtl/sch_slot.sv",
    "rtl/sch_request.sv",
    "rtl/sch_match.sv",
    "rtl/sch_arrival.sv",
    "rtl/sch_qtable.sv",
    "rtl/sch_link.sv",
    "rtl/sch_depart.sv",
    "rtl/sch_credit.sv",
    "rtl/sch_bus_stage.sv",
    "rtl/sch_ctl_port.sv",
    "rtl/sch_regs.sv",
    "rtl/arrowroot_sch.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 1.25, "target_ns": 1.25},
    {"port": "clk_ctl", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_ctl_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "arrowroot_sch_tb",
    "files": ["tb/sch_ref_model.sv", "tb/arrowroot_sch_tb.sv"],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=sweep",
      "+test=uniform",
      "+test=latency",
      "+test=resets",
      "+test=control",
      "+test=drops",
      "+test=skip",
      "+test=r1",
      "+test=same_slot",
      "+test=bus",
      "+test=models"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/sch_ref_model.sv",
  "macros": ["fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_throughput_gbps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
