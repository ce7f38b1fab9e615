{
  "top": "xbar",
  "files": [
    "build/eco/src/rtl/xbar_pkg.sv",
    "build/eco/src/rtl/xbar_clock_gate.sv",
    "build/eco/src/rtl/xbar_sync.sv",
    "build/eco/src/rtl/xbar_bank_slot.sv",
    "build/eco/src/rtl/xbar_bank_arbiter.sv",
    "build/eco/src/rtl/xbar_bank_ram.sv",
    "build/eco/src/rtl/xbar_bank_unit.sv",
    "build/eco/src/rtl/xbar_bank_return.sv",
    "build/eco/src/rtl/xbar_bank.sv",
    "build/eco/src/rtl/xbar_rob_ram.sv",
    "build/eco/src/rtl/xbar_station_issue.sv",
    "build/eco/src/rtl/xbar_station_rob.sv",
    "build/eco/src/rtl/xbar_station_tags.sv",
    "build/eco/src/rtl/xbar_station_output.sv",
    "build/eco/src/rtl/xbar_station.sv",
    "build/eco/src/rtl/xbar_hub.sv",
    "build/eco/src/rtl/xbar_reset.sv",
    "build/eco/src/rtl/xbar_apb.sv",
    "build/eco/src/rtl/xbar_weights.sv",
    "build/eco/src/rtl/xbar.sv"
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
      "build/eco/src/tb/xbar_model.sv",
      "build/eco/src/tb/xbar_traffic.sv",
      "build/eco/src/tb/xbar_apb_master.sv",
      "build/eco/src/tb/xbar_tb.sv"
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
  "model": "build/eco/src/tb/xbar_model.sv",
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
