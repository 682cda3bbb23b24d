rtl/bier_pkg.sv
rtl/bier_apb_bridge.sv
rtl/bier_arbiter.sv
rtl/bier_clock_gate.sv
rtl/bier_crossbar.sv
rtl/bier_desc_skid.sv
rtl/bier_egress.sv
rtl/bier_engine.sv
rtl/bier_frr.sv
rtl/bier_live_stage.sv
rtl/bier_lowest_id.sv
rtl/bier_regs.sv
rtl/bier_reset.sv
rtl/bier_reset_sync.sv
rtl/bier_slice.sv
rtl/bier_slice_fifo.sv
rtl/bier_spine.sv
rtl/bier_sram_128x64.sv
rtl/bier_sram_256x34.sv
rtl/bier_sram_64x256.sv
rtl/bier_sync.sv
rtl/bier_table_write.sv
tb/models/ICGx1_ASAP7_75t_R.sv
tb/models/fakeram7_128x64.sv
tb/models/fakeram7_256x34.sv
tb/models/fakeram7_64x256.sv
tb/bier_frr_tb.sv
