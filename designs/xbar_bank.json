{
  "top": "xbar_bank",
  "files": [
    "rtl/xbar_pkg.sv",
    "rtl/xbar_clock_gate.sv",
    "rtl/xbar_bank_slot.sv",
    "rtl/xbar_bank_arbiter.sv",
    "rtl/xbar_bank_ram.sv",
    "rtl/xbar_bank_unit.sv",
    "rtl/xbar_bank_return.sv",
    "rtl/xbar_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.938,
      "target_ns": 0.938
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "xbar_tb",
    "files": [
      "rtl/xbar_sync.sv",
      "rtl/xbar_reset.sv",
      "rtl/xbar_apb.sv",
      "rtl/xbar_weights.sv",
      "rtl/xbar_rob_ram.sv",
      "rtl/xbar_station_issue.sv",
      "rtl/xbar_station_rob.sv",
      "rtl/xbar_station_tags.sv",
      "rtl/xbar_station_output.sv",
      "rtl/xbar_station.sv",
      "rtl/xbar_hub.sv",
      "rtl/xbar.sv",
      "tb/xbar_model.sv",
      "tb/xbar_traffic.sv",
      "tb/xbar_apb_master.sv",
      "tb/xbar_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_bank0",
    "plusargs": [
      "+test=workload",
      "+test=latency,bank_slots",
      "+test=ordering",
      "+test=weights",
      "+test=backpressure",
      "+test=full,return_age",
      "+test=wrap,return_take",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=reset_pulse",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "tb/xbar_model.sv",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/xbar_bank.sdc"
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
