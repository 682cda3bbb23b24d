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
# The route is allowed to end over capacity, so that a crowded layout still
# reaches detailed routing and shows where; the aim is no overflow. The
# router keeps a marker for each gcell edge at or over capacity in the
# category "Global route" (its congestion report lists them), and a route
# that stores none leaves the last route's markers in place: the category is
# cleared before each route, and the edges whose usage is over capacity are
# counted after it.
proc clear_route_markers {} {
  set category [[ord::get_db_block] findMarkerCategory "Global route"]
  if {$category ne "NULL"} {
    odb::dbMarkerCategory_destroy $category
  }
}

proc overflow_edges {} {
  set category [[ord::get_db_block] findMarkerCategory "Global route"]
  if {$category eq "NULL"} {
    return 0
  }
  set count 0
  set categories [concat [list $category] [$category getMarkerCategories]]
  foreach group $categories {
    foreach marker [$group getMarkers] {
      if {![regexp {capacity:(\d+) usage:(\d+)} [$marker getComment] -> capacity usage]} {
        error "global route marker without capacity and usage: [$marker getComment]"
      }
      if {$usage > $capacity} {
        incr count
      }
    }
  }
  return $count
}

clear_route_markers
global_route -congestion_iterations 50 -congestion_report_file $reports/route_congestion.rpt -verbose \
  -allow_congestion
set first_overflow [overflow_edges]

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
global_route -start_incremental
repair_electrical -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 20
repair_timing -hold -hold_margin 5
detailed_placement
clear_route_markers
global_route -end_incremental
check_placement -verbose
set repair_overflow [overflow_edges]
# The incremental update keeps most routes, and may leave a few gcell edges
# over where repair buffers crowd in; a full route of the repaired netlist
# then gives detailed routing its guides.
set final_overflow $repair_overflow
if {$repair_overflow > 0} {
  clear_route_markers
  global_route -congestion_iterations 50 -congestion_report_file $reports/route_congestion.rpt -verbose \
    -allow_congestion
  set final_overflow [overflow_edges]
}
set overflow [open $reports/route_overflow.rpt w]
puts $overflow "global route overflow: $first_overflow gcell edges after the first route, $repair_overflow after\
  the repair's update, $final_overflow in the route for detailed routing"
close $overflow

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
