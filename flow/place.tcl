source flow/read_libraries.tcl
source flow/electrical.tcl
read_db $::env(RESULTS)/3_pdn.odb
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl

set reports $::env(REPORTS)
set top_layer $::env(MAX_LAYER)
set_routing_layers -signal M2-$top_layer -clock M2-$top_layer

# CELL CHOICE
# Repair uses no cell that synthesis barred: the smallest gates (pin access),
# RVT, and flops other than the LVT scan flops, which it may size.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R SDFH*_ASAP7_75t_SL DFF* SDFL* ICG* DHL* DLL*}

if {[info exists ::env(PLACE_PRE_HOOK)]} {
  source $::env(PLACE_PRE_HOOK)
}

# PORT BUFFERS
# Each data port gets a buffer of its own beside its pin, so that the level's
# wires end at one cell and a hardened slice drives the top's wires from a
# known, strong cell. Ports under case analysis and clocks get none.
buffer_ports -inputs -buffer_cell BUFx4_ASAP7_75t_L
buffer_ports -outputs -buffer_cell BUFx8_ASAP7_75t_L

# The input buffers are kept as they are: setup repair would otherwise take
# some out again and leave a port on logic (two descriptor inputs of the top
# lost theirs so). Output buffers stay free, since the top's wires from the
# slices' outputs need them sized up.
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getIoType] ne "INPUT"} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "BUFx4_ASAP7_75t_L"} {
      $inst setDoNotTouch 1
    }
  }
}

# GLOBAL PLACEMENT
# A level may set ROUTE_TARGET, the routing demand (share of capacity) at
# which routability-driven placement starts to spread the cells of a crowded
# area; the placer's default is 1.0.
set route_target {}
if {[info exists ::env(ROUTE_TARGET)] && $::env(ROUTE_TARGET) ne ""} {
  set route_target [list -routability_target_rc_metric $::env(ROUTE_TARGET)]
}
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) {*}$route_target

source flow/scan_stitch.tcl

# REPAIR AND LEGALIZATION
# Timing is repaired here already, ahead of the clock tree, so that the
# placed slack tells what the logic and the floorplan allow.
estimate_parasitics -placement
repair_electrical -slew_margin 10 -cap_margin 10
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
improve_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_design_area > $reports/place_area.rpt
report_worst_slack -max -digits 1 > $reports/place_wns.rpt
report_tns -digits 1 > $reports/place_tns.rpt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {capacitance slew fanout} -digits 1 > $reports/place_paths.rpt
report_checks -path_delay max -group_path_count 500 -format end -digits 1 > $reports/place_ends.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_limits.rpt

if {[info exists ::env(PLACE_POST_HOOK)]} {
  source $::env(PLACE_POST_HOOK)
}

write_db $::env(RESULTS)/4_place.odb
write_def $::env(RESULTS)/4_place.def
write_verilog $::env(RESULTS)/4_place.v
