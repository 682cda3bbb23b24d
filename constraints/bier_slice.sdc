# MODE
set sdc_mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set sdc_mode $::env(SIGNOFF_MODE)
}
if {[info exists ::SIGNOFF_MODE]} {
    set sdc_mode $::SIGNOFF_MODE
}
if {$sdc_mode ni {func shift}} {
    error "SIGNOFF_MODE is $sdc_mode, expected func or shift"
}

# CORE CLOCK
if {$sdc_mode eq "func"} {
    set core_period 851
} else {
    set core_period 10000
}
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# The flow sources this file again once the tree is built, with ::clock_tree_built set, so that
# the clocks are propagated and the port budgets count from their mean arrival.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM has one typical view that stands in for every corner, so its arcs take 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]

# TEST MODE
if {$sdc_mode eq "shift"} {
    # Shift: scan muxes take scan_in and the clock gates are held open.
    set_case_analysis 1 [get_ports scan_en]
    # Shift: test_mode is set on the tester for the whole scan pattern.
    set_case_analysis 1 [get_ports test_mode]
} else {
    # Functional: test_mode is tied low on the chip.
    set_case_analysis 0 [get_ports test_mode]
    # Functional: scan muxes take the functional data and the clock gates follow their enables.
    set_case_analysis 0 [get_ports scan_en]
}

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
# Every slice port meets a register of the top within about 150 um, so the top side needs at most
# 30% of the period and the slice keeps the other 70% for its own fan-out and wires.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set slice_budget [expr {0.30 * $core_period}]

# DESCRIPTORS
set desc_inputs [get_ports {desc_valid desc_bitstring* desc_header*}]
set_input_delay {*}$core_outside -max $slice_budget $desc_inputs
set_input_delay {*}$core_outside -min 0 $desc_inputs
set_output_delay {*}$core_outside -max $slice_budget [get_ports desc_ready]
set_output_delay {*}$core_outside -min 0 [get_ports desc_ready]

# LIVENESS
# Stage 1 feeds all four slices from below the liveness pins, up to about 400 um away. Inside
# the slice the vector only meets the stage-2 register of each engine, about 140 um from the
# pins, so this input gives the top half the period.
set_input_delay {*}$core_outside -max [expr {0.50 * $core_period}] [get_ports live_up*]
set_input_delay {*}$core_outside -min 0 [get_ports live_up*]

# COPIES, REQUESTS AND GRANTS
set copy_outputs [get_ports {copy_valid* copy_kind* copy_id* copy_header* copy_bitstring* copy_req*}]
set_output_delay {*}$core_outside -max $slice_budget $copy_outputs
set_output_delay {*}$core_outside -min 0 $copy_outputs
set_input_delay {*}$core_outside -max $slice_budget [get_ports copy_grant*]
set_input_delay {*}$core_outside -min 0 [get_ports copy_grant*]

# TABLE WRITES AND STATUS
set table_inputs [get_ports {tw_* stat_clear*}]
set_input_delay {*}$core_outside -max $slice_budget $table_inputs
set_input_delay {*}$core_outside -min 0 $table_inputs
set_output_delay {*}$core_outside -max $slice_budget [get_ports stat_flags*]
set_output_delay {*}$core_outside -min 0 [get_ports stat_flags*]

# RESET AND TEST
# rst_n comes already synchronized from the top's reset stages.
set control_inputs [get_ports {rst_n scan_en test_mode scan_in*}]
set_input_delay {*}$core_outside -max $slice_budget $control_inputs
set_input_delay {*}$core_outside -min 0 $control_inputs
set_output_delay {*}$core_outside -max $slice_budget [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]
