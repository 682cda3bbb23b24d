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

# APB CLOCK
set apb_period 10000
create_clock -name pclk -period $apb_period [get_ports pclk]
set_clock_uncertainty -setup 25 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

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

# The egress SRAMs have one typical view that stands in for every corner, so their arcs take 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_256x34 */fakeram7_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_256x34 */fakeram7_128x64}]

# TEST MODE
if {$sdc_mode eq "shift"} {
    # Shift: scan muxes take scan_in and the clock gates are held open.
    set_case_analysis 1 [get_ports scan_en]
    # Shift: test_mode is set on the tester for the whole scan pattern and bypasses the reset synchronizers.
    set_case_analysis 1 [get_ports test_mode]
} else {
    # Functional: test_mode is tied low on the chip, so the reset synchronizers drive the resets.
    set_case_analysis 0 [get_ports test_mode]
    # Functional: scan muxes take the functional data and the clock gates follow their enables.
    set_case_analysis 0 [get_ports scan_en]
    # Functional: with scan_en at 0 every scan flop takes its functional input, so nothing that
    # enters on a scan input reaches a register and no scan output is read. The slices' views
    # still hold a check on their scan_in pins, which cannot see the case analysis inside, so
    # these paths are cut here. The equivalence proofs hold scan_en at 0 with scan_in free, and
    # shift mode times the same paths at 10 ns.
    set_false_path -from [get_ports scan_in*]
    set_false_path -to [get_pins -quiet g_slice*/scan_in*]
    set_false_path -to [get_ports scan_out*]
}

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
# Each interface below takes its share of its own clock's period, counted from the mean clock arrival.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]

# DESCRIPTORS
set desc_budget [expr {0.45 * $core_period}]
set desc_inputs [get_ports {desc_valid* desc_bitstring* desc_header*}]
set_input_delay {*}$core_outside -max $desc_budget $desc_inputs
set_input_delay {*}$core_outside -min 0 $desc_inputs
set_output_delay {*}$core_outside -max $desc_budget [get_ports desc_ready*]
set_output_delay {*}$core_outside -min 0 [get_ports desc_ready*]

# LIVENESS
set live_budget [expr {0.55 * $core_period}]
set_input_delay {*}$core_outside -max $live_budget [get_ports live_up*]
set_input_delay {*}$core_outside -min 0 [get_ports live_up*]

# COPIES
set copy_budget [expr {0.50 * $core_period}]
set copy_outputs [get_ports {copy_valid* copy_kind* copy_id* copy_header* copy_bitstring* copy_encap*}]
set_output_delay {*}$core_outside -max $copy_budget $copy_outputs
set_output_delay {*}$core_outside -min 0 $copy_outputs

# APB
set apb_budget [expr {0.40 * $apb_period}]
set apb_inputs [get_ports {psel penable pwrite paddr* pwdata*}]
set apb_outputs [get_ports {prdata* pready pslverr}]
set_input_delay {*}$apb_outside -max $apb_budget $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max $apb_budget $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# SCAN
# Chains 0 to 7 shift on clk and chain 8 on pclk. scan_en and test_mode reach flops of both clocks.
set core_scan_budget [expr {0.40 * $core_period}]
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_outside -max $core_scan_budget $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max $core_scan_budget $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$apb_outside -max $apb_budget [get_ports {scan_in[8]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$apb_outside -max $apb_budget [get_ports {scan_out[8]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[8]}]

set test_inputs [get_ports {scan_en test_mode}]
set_input_delay {*}$core_outside -max $core_scan_budget $test_inputs
set_input_delay {*}$core_outside -min 0 $test_inputs
set_input_delay {*}$apb_outside -max $apb_budget -add_delay $test_inputs
set_input_delay {*}$apb_outside -min 0 -add_delay $test_inputs

# RESETS
# Both reset pins are asynchronous and have no input delay. A path from a reset pin to a register
# must end within one period of the clock that it resets. The gated outputs are sampled by
# receivers that know nothing of the reset's timing, so their pin-to-pin delay gets one period
# on top of the output budget, which the bound includes.

# rst_n asserts asynchronously into its own synchronizer and reaches the pclk side only through another, and its release is resynchronized, so only a bound applies.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
# rst_n forces desc_ready low through a plain gate as it asserts, so only a bound applies.
set_max_delay [expr {$core_period + $desc_budget}] -ignore_clock_latency -from [get_ports rst_n] -to [get_ports desc_ready*]
# rst_n forces copy_valid and every copy field low through plain gates as it asserts, so only a bound applies.
set_max_delay [expr {$core_period + $copy_budget}] -ignore_clock_latency -from [get_ports rst_n] -to $copy_outputs
# rst_n has no clock, so a hold check from it means nothing.
set_false_path -hold -from [get_ports rst_n]

# presetn asserts asynchronously into its synchronizer, and its release is resynchronized, so only a bound applies.
set_max_delay $apb_period -ignore_clock_latency -from [get_ports presetn]
# presetn forces pready low through a plain gate as it asserts, so only a bound applies.
set_max_delay [expr {$apb_period + $apb_budget}] -ignore_clock_latency -from [get_ports presetn] -to $apb_outputs
# presetn has no clock, so a hold check from it means nothing.
set_false_path -hold -from [get_ports presetn]

# CLOCK CROSSINGS
# Each crossing must settle within one core period, well inside the two cycles that its synchronizer takes.

# The APB request enters clk through a two-flop synchronizer, and the held address, data and direction are read only while the synchronized request is high, so only a bound applies.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# pclk and clk have no phase relation, so a hold check between them means nothing.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# The acknowledge enters pclk through a two-flop synchronizer, and the read data and error flag are held while the acknowledge is high, so only a bound applies.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# clk and pclk have no phase relation, so a hold check between them means nothing.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
