{
  "top": "rbc_lane",
  "files": [
    "build/revg/tree/rtl/rbc_pkg.sv",
    "build/revg/tree/rtl/rbc_clock_gate.sv",
    "build/revg/tree/rtl/rbc_ram_128x64.sv",
    "build/revg/tree/rtl/rbc_lane_ingress.sv",
    "build/revg/tree/rtl/rbc_accum.sv",
    "build/revg/tree/rtl/rbc_scan.sv",
    "build/revg/tree/rtl/rbc_bank_port.sv",
    "build/revg/tree/rtl/rbc_lane_ctrl.sv",
    "build/revg/tree/rtl/rbc_passthru.sv",
    "build/revg/tree/rtl/rbc_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rbc_lane_tb",
    "files": [
      "build/revg/tree/model/rbc_model.sv",
      "build/revg/tree/tb/rbc_lane_tb.sv"
    ],
    "inc": [],
    "seconds": 10,
    "plusargs": [
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=hazard +seed=3",
      "+test=saturate +seed=4",
      "+test=swap +seed=5",
      "+test=reset +seed=6",
      "+test=workload",
      "+test=overflow +seed=7",
      "+test=overflow_forward +seed=8",
      "+test=overflow_random +seed=9",
      "+test=overflow_word +seed=10",
      "+test=sat_example,sat_forward +seed=11"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/revg/tree/model/rbc_model.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rbc_lane/config.tcl",
    "sdc": [
      "constraints/rbc_lane.func.sdc"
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
