source flow/read_corners.tcl
source flow/electrical.tcl
read_db $::env(RESULTS)/5_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_wire_rc -clock -layer $::env(CLOCK_RC)

set reports $::env(REPORTS)
set top_layer $::env(MAX_LAYER)
set_routing_layers -signal M2-$top_layer -clock $::env(CLOCK_LAYERS)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R SDFH*_ASAP7_75t_SL DFF* SDFL* ICGx*_ASAP7_75t_SL DHL* DLL*}

# GLOBAL ROUTE
# M2 loses a fifth of its tracks to pin access; the others keep a tenth in
# hand for detailed routing. The slice is tall, so its vertical layers (M3,
# M5) carry the most.
set_global_routing_layer_adjustment M2 0.2
set_global_routing_layer_adjustment M3-$top_layer 0.1
# The top's descriptor pins crowd the west end of the spine: a few gcells
# there may stay over capacity for detailed routing to resolve.
global_route -congestion_iterations 50 -congestion_report_file $reports/route_congestion.rpt -verbose \
  -allow_congestion

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
global_route -start_incremental
repair_electrical -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 20
repair_timing -hold -hold_margin 5
detailed_placement
global_route -end_incremental
check_placement -verbose

estimate_parasitics -global_routing
report_worst_slack -max -digits 1 > $reports/groute_wns.rpt
report_worst_slack -min -digits 1 >> $reports/groute_wns.rpt

# DETAILED ROUTE
detailed_route -output_drc $reports/route_drc.rpt -verbose 1

# REPAIR ON EXTRACTED WIRES
if {[info exists ::env(ROUTE_POST_HOOK)]} {
  source $::env(ROUTE_POST_HOOK)
}

write_db $::env(RESULTS)/6_route.odb
