set sdc_mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set sdc_mode $::env(SIGNOFF_MODE)
}
if {[info exists ::SIGNOFF_MODE]} {
    set sdc_mode $::SIGNOFF_MODE
}

# CORE CLOCK
set core_period [expr {$sdc_mode eq "func" ? 851 : 10000}]
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
set_max_transition 150 -clock_path [get_clocks clk]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05

# TEST MODE
set_case_analysis [expr {$sdc_mode eq "shift"}] [get_ports scan_en]

# PORTS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]
set_input_delay -clock clk -max 300 [get_ports din]
set_input_delay -clock clk -min 150 [get_ports din]
set_output_delay -clock clk -max 100 [get_ports dout]
set_output_delay -clock clk -min 0 [get_ports dout]
