source flow/read_corners.tcl
source flow/electrical.tcl
read_db $::env(RESULTS)/4_place.odb
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl

set reports $::env(REPORTS)
set top_layer $::env(MAX_LAYER)
set_routing_layers -signal M2-$top_layer -clock $::env(CLOCK_LAYERS)
# The clock gates may be sized up in LVT: the RTL's gate (RVT, one drive)
# cannot drive its engine's tree, which then lags the free registers.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R SDFH*_ASAP7_75t_SL DFF* SDFL* ICGx*_ASAP7_75t_SL DHL* DLL*}

# REGIONS
# The floorplan's regions steer global placement only. They go before the
# tree, whose buffers belong to no region and would otherwise stand in one.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# CLOCK WIRES
# The tree is routed on its own layers, whose resistance is far below the
# platform's clock estimate: the slice's mostly on M4 and M5, and the top's
# long trunk from the northeast corner on M5 to M7, with wide wires.
set_wire_rc -clock -layer $::env(CLOCK_RC)

# TREE
# The SRAMs stay on the tree as the tree builder places them, a little ahead
# of the registers, which leaves more of the cycle to their late read data.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set ndr [expr {$::env(CLOCK_NDR) eq "" ? {} : [list -apply_ndr $::env(CLOCK_NDR)]}]
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx16f_ASAP7_75t_SL \
  -sink_clustering_size 30 -max_skew 40 {*}$ndr {*}$::env(CLOCK_TREE_ARGS)

# TIMING AFTER THE TREE
# The constraints are read again so that the clocks are propagated and the
# port budgets count from the tree's mean arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
repair_electrical -slew_margin 10 -cap_margin 10
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 30
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_clock_skew -digits 1 > $reports/cts_skew.rpt
report_clock_latency -digits 1 > $reports/cts_latency.rpt
report_worst_slack -max -digits 1 > $reports/cts_wns.rpt
report_worst_slack -min -digits 1 >> $reports/cts_wns.rpt
report_tns > $reports/cts_tns.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {capacitance slew fanout} -digits 1 > $reports/cts_paths.rpt
report_checks -path_delay min -corner ff -group_path_count 10 -format full_clock_expanded \
  -digits 1 > $reports/cts_hold_paths.rpt
report_design_area > $reports/cts_area.rpt

write_db $::env(RESULTS)/5_cts.odb
