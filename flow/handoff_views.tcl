source flow/read_libraries.tcl
read_db $::env(RESULTS)/6_final.odb
set ::clock_tree_built 1

set design $::env(DESIGN)
set out $::env(HANDOFF)

if {$::env(HANDOFF_VIEW) eq "sdc"} {
  # MODE CONSTRAINTS
  # The extracted wires are read first, so that the register at the mean
  # clock arrival, which each port budget names as its reference pin, is
  # found on the routed level's own delays.
  source $platform/setRC.tcl
  read_spef $::env(RESULTS)/6_final.spef
  read_sdc $::env(SDC_FILE)
  write_sdc $out/${design}_$::env(SIGNOFF_MODE).sdc
} else {
  set corner [string tolower $corner]

  # CONSTRAINTS WITHOUT DRIVERS
  # The driving cells name the slow library and would add their delay to
  # every arc of the model, so it is written from the constraints without them.
  set source [open $::env(SDC_FILE)]
  set text [string map [list "\\\n" " "] [read $source]]
  close $source
  set kept {}
  foreach line [split $text "\n"] {
    if {![regexp {^\s*set_driving_cell\M} $line]} {
      lappend kept $line
    }
  }
  set sdc $::env(LOGS)/${design}_${corner}_views.sdc
  set target [open $sdc w]
  puts $target [join $kept "\n"]
  close $target
  read_sdc $sdc

  source $platform/setRC.tcl
  read_spef $::env(RESULTS)/6_final.spef

  # VIEWS
  write_timing_model -library_name ${design}_$corner -cell_name $design $out/${design}_$corner.lib
  if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $out/$design.lef
  }
}
