{
  "top": "rbc_lane",
  "files": [
    "rtl/rbc_pkg.sv",
    "rtl/rbc_clock_gate.sv",
    "rtl/rbc_ram_128x64.sv",
    "rtl/rbc_lane_ingress.sv",
    "rtl/rbc_accum.sv",
    "rtl/rbc_scan.sv",
    "rtl/rbc_bank_port.sv",
    "rtl/rbc_lane_ctrl.sv",
    "rtl/rbc_passthru.sv",
    "rtl/rbc_lane.sv"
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
      "model/rbc_model.sv",
      "tb/rbc_lane_tb.sv"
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
      "+test=workload"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/rbc_model.sv",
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
