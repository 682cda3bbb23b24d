source flow/read_corners.tcl
read_db $::env(BASE_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl

set reports $::env(REPORTS)
set results $::env(RESULTS)
file mkdir $reports

# The slices' status bits 1 reach the spine's status registers already, so
# the top needs no new cell, and its places and wires stay those of the base.
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match FILLER* [[$inst getMaster] getName]]} {
    incr cells
  }
}
puts "eco: the top keeps its $cells cells and their wires"

# EXTRACTION
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

# SLVT ON THE PATCHED SLICE OUTPUTS
# copy_valid and status bit 1 now leave the slices a few gates later, and
# status bit 1, tied off in the base, had not been timed at all at the top.
# Cells on the top's paths from these slice pins that keep less than the
# margin become SLVT cells of the same size, which leaves every place and
# wire as it was.
set margin 10
set swapped {}
for {set round 0} {$round < 40} {incr round} {
  set changed 0
  foreach path [find_timing_paths -path_delay max -slack_max $margin -group_path_count 50 -endpoint_path_count 1 \
                  -through [get_pins {g_slice*/copy_valid* g_slice*/stat_flags*}]] {
    foreach point [get_property $path points] {
      set cell [get_cells -quiet -of_objects [get_property $point pin]]
      if {[llength $cell] != 1 || [get_property $cell is_sequential] || [get_property $cell is_macro]} {
        continue
      }
      set master [get_property $cell ref_name]
      if {[regexp {^(\w+)_ASAP7_75t_[LR]$} $master -> base] && [llength [get_lib_cells -quiet */${base}_ASAP7_75t_SL]]} {
        replace_cell $cell [lindex [get_lib_cells */${base}_ASAP7_75t_SL] 0]
        lappend swapped "[get_full_name $cell] $master"
        set changed 1
        break
      }
    }
  }
  if {!$changed} {
    break
  }
}
puts "eco: [llength $swapped] cells to SLVT on the slices' patched outputs: [join $swapped {, }]"

# RESULTS
write_spef $results/6_final.spef
report_worst_slack -max -digits 1 > $reports/final_wns.rpt
report_worst_slack -min -digits 1 >> $reports/final_wns.rpt
report_tns > $reports/final_tns.rpt
report_checks -path_delay max -through [get_pins g_slice*/stat_flags*] -format full_clock_expanded -digits 1 \
  > $reports/eco_status_paths.rpt
report_checks -path_delay min -through [get_pins g_slice*/stat_flags*] -format full_clock_expanded -digits 1 \
  >> $reports/eco_status_paths.rpt
report_checks -path_delay max -through [get_pins g_slice*/copy_valid*] -format full_clock_expanded -digits 1 \
  >> $reports/eco_status_paths.rpt
write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog $results/6_final.v
write_sdc $results/6_final.sdc
