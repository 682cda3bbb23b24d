# ELECTRICAL REPAIR
# The constraints hold scan_en and test_mode by case analysis, which hides
# their nets from repair_design. They are freed for the repair, so that
# their fan-out gets buffers, and held again afterwards.
proc repair_electrical {args} {
  set test_ports [get_ports -quiet {scan_en test_mode}]
  unset_case_analysis $test_ports
  repair_design {*}$args
  set_case_analysis 0 $test_ports
}
