{
  "top": "rbc_top",
  "files": [
    "build/eco/tree/rtl/rbc_pkg.sv",
    "build/eco/tree/rtl/rbc_clock_gate.sv",
    "build/eco/tree/rtl/rbc_reset_sync.sv",
    "build/eco/tree/rtl/rbc_sync.sv",
    "build/eco/tree/rtl/rbc_ram_64x64.sv",
    "build/eco/tree/rtl/rbc_ram_64x256.sv",
    "build/eco/tree/rtl/rbc_ram_128x64.sv",
    "build/eco/tree/rtl/rbc_lane_ingress.sv",
    "build/eco/tree/rtl/rbc_accum.sv",
    "build/eco/tree/rtl/rbc_scan.sv",
    "build/eco/tree/rtl/rbc_bank_port.sv",
    "build/eco/tree/rtl/rbc_lane_ctrl.sv",
    "build/eco/tree/rtl/rbc_passthru.sv",
    "build/eco/tree/rtl/rbc_lane.sv",
    "build/eco/tree/rtl/rbc_event_fifo.sv",
    "build/eco/tree/rtl/rbc_xbar.sv",
    "build/eco/tree/rtl/rbc_tile_ctrl.sv",
    "build/eco/tree/rtl/rbc_out_asm.sv",
    "build/eco/tree/rtl/rbc_out_read.sv",
    "build/mend/tree/rtl/rbc_apb_regs.sv",
    "build/eco/tree/rtl/rbc_top.sv"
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
      "build/eco/tree/model/rbc_model.sv",
      "build/eco/tree/tb/rbc_top_tb.sv"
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
      "+test=regs +seed=7",
      "+test=overflow +seed=8",
      "+test=dense"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/tree/model/rbc_model.sv",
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
