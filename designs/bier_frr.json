{
  "top": "bier_frr",
  "files": [
    "rtl/bier_pkg.sv",
    "rtl/bier_clock_gate.sv",
    "rtl/bier_sram_64x256.sv",
    "rtl/bier_lowest_id.sv",
    "rtl/bier_engine.sv",
    "rtl/bier_slice_fifo.sv",
    "rtl/bier_table_write.sv",
    "rtl/bier_slice.sv",
    "rtl/bier_sync.sv",
    "rtl/bier_reset_sync.sv",
    "rtl/bier_sram_256x34.sv",
    "rtl/bier_sram_128x64.sv",
    "rtl/bier_reset.sv",
    "rtl/bier_live_stage.sv",
    "rtl/bier_apb_bridge.sv",
    "rtl/bier_regs.sv",
    "rtl/bier_desc_skid.sv",
    "rtl/bier_spine.sv",
    "rtl/bier_arbiter.sv",
    "rtl/bier_crossbar.sv",
    "rtl/bier_egress.sv",
    "rtl/bier_frr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.851,
      "target_ns": 0.851
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bier_frr_tb",
    "files": [
      "tb/bier_frr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/100fs",
    "seconds": 40,
    "plusargs": [
      "+test=directed",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=workload",
      "+test=liveness",
      "+test=rewrite",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_both",
      "+test=apb_reset",
      "+test=backup_load",
      "+test=zero"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/bier_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_256x34",
    "fakeram7_128x64",
    "bier_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/bier_frr.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
