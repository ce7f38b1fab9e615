{
  "top": "xbar",
  "files": [
    "rtl/xbar_pkg.sv",
    "rtl/xbar_clock_gate.sv",
    "rtl/xbar_sync.sv",
    "rtl/xbar_bank_slot.sv",
    "rtl/xbar_bank_arbiter.sv",
    "rtl/xbar_bank_ram.sv",
    "rtl/xbar_bank_unit.sv",
    "rtl/xbar_bank_return.sv",
    "rtl/xbar_bank.sv",
    "rtl/xbar_rob_ram.sv",
    "rtl/xbar_station_issue.sv",
    "rtl/xbar_station_rob.sv",
    "rtl/xbar_station_tags.sv",
    "rtl/xbar_station_output.sv",
    "rtl/xbar_station.sv",
    "rtl/xbar_hub.sv",
    "rtl/xbar_reset.sv",
    "rtl/xbar_apb.sv",
    "rtl/xbar_weights.sv",
    "rtl/xbar.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.938,
      "target_ns": 0.938
    },
    {
      "port": "apb_pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "xbar_tb",
    "files": [
      "tb/xbar_model.sv",
      "tb/xbar_traffic.sv",
      "tb/xbar_apb_master.sv",
      "tb/xbar_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "timescale": "1ns/1ps",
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
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/xbar_model.sv",
  "macros": [
    "xbar_bank",
    "fakeregfile_128x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/xbar.sdc"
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
