source flow/read_flat.tcl

set report $::env(REPORT)
file mkdir [file dirname $report]
set fail_on_slack [expr {[info exists ::env(FAIL_ON_SLACK)] ? $::env(FAIL_ON_SLACK) : 1}]

# CHECKS
# Setup at the slow corner, hold at both, in every mode.
set checks {
  {setup max ss}
  {hold min ff}
  {hold min ss}
}

set out [open $report w]
puts $out "Flat timing of $design in modes $modes"
close $out

set failing {}
foreach mode $modes {
  load_mode $mode
  foreach check $checks {
    lassign $check kind delay corner
    set ends [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
      error "$mode $kind at $corner: no path found"
    }
    set worst [lindex $ends 0]
    set slack [get_property $worst slack]
    set from [get_full_name [get_property $worst startpoint]]
    set to [get_full_name [get_property $worst endpoint]]

    set out [open $report a]
    puts $out "\n==== $mode $kind $corner: worst slack [format %.1f $slack] ps\n"
    close $out
    report_checks -path_delay $delay -scenes $corner -group_path_count 1 -sort_by_slack \
      -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 >> $report

    set verdict [expr {$slack < 0 ? "VIOLATED" : "MET"}]
    puts [format "flat timing: %-5s %-5s %-2s %8.1f ps %-8s %s -> %s" $mode $kind $corner $slack $verdict $from $to]
    if {$slack < 0} {
      lappend failing "$mode $kind $corner"
    }
  }
}

if {[llength $failing]} {
  if {$fail_on_slack} {
    error "negative slack in [join $failing {, }]"
  }
  puts "flat timing: negative slack in [join $failing {, }], not counted as a failure"
}
