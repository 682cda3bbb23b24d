# ECO MARGIN
# Setup slack at SS of the engines' copy-valid registers in the routed slice:
# the term that the functional ECO extends, on which the plan keeps about
# 40 ps. Timed on the final database with its extracted parasitics.
source flow/read_corners.tcl
read_db $::env(RESULTS)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
foreach corner {ss ff} {
  read_spef -corner $corner $::env(RESULTS)/6_final.spef
}
set pins [get_pins -quiet {g_engine*.u_engine.copy_valid*/D}]
if {[llength $pins] == 0} {
  error "no copy-valid register found"
}
foreach pin $pins {
  set slack [get_property $pin slack_max]
  if {![string is double -strict $slack]} {
    error "[get_full_name $pin] has no timed setup path"
  }
  puts "eco margin: [get_full_name $pin] setup slack at SS [format %.1f $slack] ps"
}
