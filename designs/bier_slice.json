{
  "top": "bier_slice",
  "files": [
    "rtl/bier_pkg.sv",
    "rtl/bier_clock_gate.sv",
    "rtl/bier_sram_64x256.sv",
    "rtl/bier_lowest_id.sv",
    "rtl/bier_engine.sv",
    "rtl/bier_slice_fifo.sv",
    "rtl/bier_table_write.sv",
    "rtl/bier_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.851,
      "target_ns": 0.851
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "bier_frr_tb",
    "files": [
      "rtl/bier_pkg.sv",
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
      "rtl/bier_frr.sv",
      "tb/bier_frr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/100fs",
    "instance": "dut.g_slice[0].u_slice",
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
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/bier_slice.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
