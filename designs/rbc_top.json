{
  "top": "rbc_top",
  "files": [
    "rtl/rbc_pkg.sv",
    "rtl/rbc_clock_gate.sv",
    "rtl/rbc_reset_sync.sv",
    "rtl/rbc_sync.sv",
    "rtl/rbc_ram_64x64.sv",
    "rtl/rbc_ram_64x256.sv",
    "rtl/rbc_ram_128x64.sv",
    "rtl/rbc_lane_ingress.sv",
    "rtl/rbc_accum.sv",
    "rtl/rbc_scan.sv",
    "rtl/rbc_bank_port.sv",
    "rtl/rbc_lane_ctrl.sv",
    "rtl/rbc_passthru.sv",
    "rtl/rbc_lane.sv",
    "rtl/rbc_event_fifo.sv",
    "rtl/rbc_xbar.sv",
    "rtl/rbc_tile_ctrl.sv",
    "rtl/rbc_out_asm.sv",
    "rtl/rbc_out_read.sv",
    "build/mend/tree/rtl/rbc_apb_regs.sv",
    "rtl/rbc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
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
    "top": "rbc_top_tb",
    "files": [
      "model/rbc_model.sv",
      "tb/rbc_top_tb.sv"
    ],
    "inc": [],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=directed",
      "+test=random +seed=1",
      "+test=stalls +seed=2",
      "+test=rate",
      "+test=rst_core +seed=3",
      "+test=rst_apb +seed=4",
      "+test=rst_both +seed=5",
      "+test=rule +seed=6",
      "+test=regs +seed=7"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/rbc_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "fakeram7_64x256",
    "rbc_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rbc_top/config.tcl",
    "sdc": [
      "constraints/rbc_top.func.sdc"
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
