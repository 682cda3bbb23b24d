source flow/read_corners.tcl
read_db $::env(RESULTS)/6_eco.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl

set reports $::env(REPORTS)
set results $::env(RESULTS)

# EXTRACTION
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
write_spef $results/6_final.spef

# REPORTS
report_worst_slack -max -digits 1 > $reports/final_wns.rpt
report_worst_slack -min -digits 1 >> $reports/final_wns.rpt
report_tns > $reports/final_tns.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {capacitance slew fanout} -digits 1 > $reports/final_paths.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
  -digits 1 > $reports/final_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_limits.rpt
report_clock_skew -digits 1 > $reports/final_skew.rpt
report_design_area > $reports/final_area.rpt

# RESULTS
write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog $results/6_final.v
write_sdc $results/6_final.sdc
