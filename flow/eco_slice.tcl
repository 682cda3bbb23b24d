source flow/read_corners.tcl
read_db $::env(BASE_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl

set reports $::env(REPORTS)
set results $::env(RESULTS)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set_routing_layers -signal M2-$::env(MAX_LAYER) -clock $::env(CLOCK_LAYERS)
file mkdir $reports

# Every cell of the base is held in place; only the patch's cells are placed.
set base_cells {}
foreach inst [$block getInsts] {
  lappend base_cells [$inst getName]
}
set base_cells [lsort $base_cells]

proc net_of {pin} {
  set net [get_nets -quiet -of_objects [get_pins $pin]]
  if {$net eq ""} {
    error "eco: $pin is on no net"
  }
  return [get_full_name $net]
}

proc port_net {port} {
  set net [get_nets -quiet -of_objects [get_ports $port]]
  if {$net eq ""} {
    error "eco: port $port is on no net"
  }
  return [get_full_name $net]
}

# The value that leaves on an output port: the input of the port's buffer.
proc port_value {port} {
  set drivers [get_pins -quiet -of_objects [get_nets [port_net $port]] -filter "direction == output"]
  if {[llength $drivers] != 1} {
    error "eco: port $port has [llength $drivers] drivers"
  }
  set cell [get_cells -of_objects $drivers]
  if {![string match BUF* [get_property $cell ref_name]]} {
    return [list [port_net $port] ""]
  }
  return [list [net_of [get_full_name $cell]/A] [get_full_name $cell]]
}

set added {}
proc add_cell {name master} {
  make_instance $name $master
  lappend ::added $name
}

proc connect {net args} {
  if {[get_nets -quiet $net] eq ""} {
    make_net $net
  }
  foreach pin $args {
    # A new cell's pin is on no net, for which the query gives an empty object.
    if {![catch {get_full_name [get_nets -of_objects [get_pins $pin]]} old]} {
      disconnect_pin $old $pin
    }
    connect_pin $net $pin
  }
}

# Each new cell stands where the cell it serves stands, and detailed
# placement then finds it a legal site nearby.
proc place_at {name near} {
  set inst [[ord::get_db_block] findInst $name]
  lassign [[[ord::get_db_block] findInst $near] getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# INGRESS SUPPRESSION
# For each engine: the copy's ID against the header's ingress field, on the
# values that leave on the ports, beside the port buffers. The gate before
# copy_valid's port buffer is one OA31 of the keep terms and the valid, in
# SLVT, because the copies reach the top's spine registers with little time
# to spare; the suppression flag, which only the sticky flop reads, takes the
# slower path.
set touched {}
set engines [llength [get_ports copy_valid*]]
for {set e 0} {$e < $engines} {incr e} {
  lassign [port_value "copy_valid\[$e\]"] valid valid_buffer
  lassign [port_value "copy_kind\[$e\]"] kind
  set cells {}
  for {set k 0} {$k < 5} {incr k} {
    lassign [port_value "copy_id\[[expr {$e * 5 + $k}]\]"] id
    lassign [port_value "copy_header\[[expr {$e * 40 + 29 + $k}]\]"] header
    add_cell eco_match_${e}_$k XNOR2x1_ASAP7_75t_SL
    connect $id eco_match_${e}_$k/A
    connect $header eco_match_${e}_$k/B
    connect eco_match_net_${e}_$k eco_match_${e}_$k/Y
    lappend touched $id $header
  }
  add_cell eco_low_$e NAND3x1_ASAP7_75t_SL
  connect eco_match_net_${e}_0 eco_low_$e/A
  connect eco_match_net_${e}_1 eco_low_$e/B
  connect eco_match_net_${e}_2 eco_low_$e/C
  connect eco_low_net_$e eco_low_$e/Y
  add_cell eco_high_$e NAND2x1_ASAP7_75t_SL
  connect eco_match_net_${e}_3 eco_high_$e/A
  connect eco_match_net_${e}_4 eco_high_$e/B
  connect eco_high_net_$e eco_high_$e/Y
  add_cell eco_valid_$e OA31x2_ASAP7_75t_SL
  connect $kind eco_valid_$e/A1
  connect eco_low_net_$e eco_valid_$e/A2
  connect eco_high_net_$e eco_valid_$e/A3
  connect $valid eco_valid_$e/B1
  connect eco_valid_net_$e eco_valid_$e/Y $valid_buffer/A
  add_cell eco_keep_$e OR3x1_ASAP7_75t_L
  connect $kind eco_keep_$e/A
  connect eco_low_net_$e eco_keep_$e/B
  connect eco_high_net_$e eco_keep_$e/C
  connect eco_keep_net_$e eco_keep_$e/Y
  add_cell eco_drop_$e INVx1_ASAP7_75t_L
  connect eco_keep_net_$e eco_drop_$e/A
  connect eco_drop_net_$e eco_drop_$e/Y
  add_cell eco_suppress_$e AND2x2_ASAP7_75t_L
  connect $valid eco_suppress_$e/A
  connect eco_drop_net_$e eco_suppress_$e/B
  connect eco_suppress_net_$e eco_suppress_$e/Y
  lappend touched $valid $kind
  foreach name [list eco_match_${e}_0 eco_match_${e}_1 eco_match_${e}_2 eco_match_${e}_3 eco_match_${e}_4 \
                  eco_low_$e eco_high_$e eco_valid_$e eco_keep_$e eco_drop_$e eco_suppress_$e] {
    place_at $name $valid_buffer
  }
  puts "eco: engine $e gates copy_valid\[$e\] before its port buffer $valid_buffer"
}

# STICKY SUPPRESSION FLAG
# Status bit 1 is a scan flop beside the drop flag of bit 0, on the same
# clock leaf, scan enable and chain: it takes the drop flag's place in front
# of the flop that followed it. A set at the same edge as a clear wins, and
# the reset is synchronous, as for bit 0.
set drop_flag [get_full_name [get_cells drop_seen_q*]]
set clock_net [net_of $drop_flag/CLK]
set scan_enable [net_of $drop_flag/SE]
set chain_net [net_of $drop_flag/QN]
set next_flops [get_pins -quiet -of_objects [get_nets $chain_net] -filter "name == SI"]
if {[llength $next_flops] != 1} {
  error "eco: the drop flag's output reaches [llength $next_flops] scan inputs"
}
set next_scan [get_full_name $next_flops]

# The reset: the output of the rst_n port's buffer.
set reset_buffer [get_cells -of_objects [get_pins -of_objects [get_nets [port_net rst_n]] -filter "direction == input"]]
if {[llength $reset_buffer] != 1} {
  error "eco: rst_n reaches [llength $reset_buffer] cells"
}
set reset [net_of [get_full_name $reset_buffer]/Y]

# stat_clear[1] gets an input buffer, as every port has.
if {[get_nets -quiet -of_objects [get_ports {stat_clear[1]}]] eq ""} {
  set bterm [$block findBTerm {stat_clear[1]}]
  set net [odb::dbNet_create $block {stat_clear[1]}]
  $bterm connect $net
}
# The clear's path from its port is a few gates long and missed hold by
# 6.6 ps at FF on extracted wires, so a delay cell follows the buffer.
add_cell eco_clear_buffer BUFx2_ASAP7_75t_L
connect [port_net {stat_clear[1]}] eco_clear_buffer/A
connect eco_clear_port eco_clear_buffer/Y
add_cell eco_clear_delay HB2xp67_ASAP7_75t_L
connect eco_clear_port eco_clear_delay/A
connect eco_clear_net eco_clear_delay/Y

add_cell eco_ingress_seen_q SDFHx1_ASAP7_75t_L
connect $clock_net eco_ingress_seen_q/CLK
connect $scan_enable eco_ingress_seen_q/SE
connect $chain_net eco_ingress_seen_q/SI
connect eco_ingress_seen_qn eco_ingress_seen_q/QN $next_scan
add_cell eco_hold_flag NOR2x1_ASAP7_75t_L
connect eco_ingress_seen_qn eco_hold_flag/A
connect eco_clear_net eco_hold_flag/B
connect eco_hold_flag_net eco_hold_flag/Y
add_cell eco_next_flag OA31x2_ASAP7_75t_L
connect eco_suppress_net_0 eco_next_flag/A1
connect [expr {$engines > 1 ? "eco_suppress_net_1" : "eco_suppress_net_0"}] eco_next_flag/A2
connect eco_hold_flag_net eco_next_flag/A3
connect $reset eco_next_flag/B1
connect eco_ingress_seen_d eco_next_flag/Y eco_ingress_seen_q/D

# The port's buffer of status bit 1 takes the flag in place of the tie cell.
lassign [port_value {stat_flags[1]}] tie_net flag_buffer
add_cell eco_flag_out INVx1_ASAP7_75t_L
connect eco_ingress_seen_qn eco_flag_out/A
connect eco_ingress_seen_out eco_flag_out/Y $flag_buffer/A
lappend touched $clock_net $scan_enable $chain_net $reset $tie_net [port_net {stat_clear[1]}]
foreach name {eco_ingress_seen_q eco_hold_flag eco_next_flag eco_flag_out} {
  place_at $name $drop_flag
}
place_at eco_clear_buffer $flag_buffer
place_at eco_clear_delay $flag_buffer
puts "eco: status bit 1 flop after $drop_flag on $clock_net, scan chain into $next_scan"

# PLACEMENT
# Fillers of the base are taken out and placed again around the patch.
remove_fillers
set locked {}
foreach name $base_cells {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ROUTING
# Wires of every net whose pins changed are taken off and routed again.
global_route -start_incremental
foreach net [get_nets eco_*] {
  lappend touched [get_full_name $net]
}
lappend touched [net_of $next_scan] [net_of $valid_buffer/A]
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $reports/eco_patch_drc.rpt -verbose 1

foreach inst [$block getInsts] {
  if {[lsearch -exact -sorted $base_cells [$inst getName]] < 0 && ![string match FILLER* [$inst getName]]
      && [lsearch -exact $added [$inst getName]] < 0} {
    lappend added [$inst getName]
  }
}
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# EXTRACTION AND RESULTS
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
write_spef $results/6_final.spef
report_worst_slack -max -digits 1 > $reports/final_wns.rpt
report_worst_slack -min -digits 1 >> $reports/final_wns.rpt
report_tns > $reports/final_tns.rpt
report_checks -path_delay max -through [get_pins eco_*/*] -format full_clock_expanded -digits 1 > $reports/eco_patch_paths.rpt
report_checks -path_delay min -through [get_pins eco_*/*] -format full_clock_expanded -digits 1 >> $reports/eco_patch_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_limits.rpt
set ::SIGNOFF_MODE shift
read_sdc $::env(SDC_FILE)
report_worst_slack -min -digits 1 > $reports/eco_hold_shift.rpt
unset ::SIGNOFF_MODE
read_sdc $::env(SDC_FILE)
puts "eco: [llength $added] cells added: [join $added {, }]"
write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog $results/6_final.v
write_sdc $results/6_final.sdc
