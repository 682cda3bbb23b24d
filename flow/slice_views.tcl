source flow/read_libraries.tcl
read_db $::env(RESULTS)/6_final.odb
set ::clock_tree_built 1

set views $::env(VIEWS)
set corner [string tolower $corner]

# CONSTRAINTS WITHOUT DRIVERS
# The driving cells name the slow library and would add their delay to every
# arc of the view, so the view is written from the constraints without them.
set source [open $::env(SDC_FILE)]
set text [string map [list "\\\n" " "] [read $source]]
close $source
set kept {}
foreach line [split $text "\n"] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    lappend kept $line
  }
}
set sdc $views/bier_slice_$corner.sdc
set target [open $sdc w]
puts $target [join $kept "\n"]
close $target
read_sdc $sdc

source $platform/setRC.tcl
read_spef $::env(RESULTS)/6_final.spef

# VIEWS
write_timing_model -library_name bier_slice_$corner -cell_name bier_slice $views/bier_slice_$corner.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views/bier_slice.lef
}
