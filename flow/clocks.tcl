# CLOCK TREE TARGETS
# The specification's limits for the core clock, in ps: insertion delay from
# the block's clock pin, skew within a slice and skew across the block.
set core_clock clk
set insertion_limit 650
set slice_skew_limit 60
set block_skew_limit 120

source flow/read_flat.tcl

# SINKS
# Leaf clock pins of registers and SRAMs. Clock gates are part of the tree.
proc clock_sinks {clock} {
  set sinks {}
  foreach pin [get_pins -hierarchical -filter "is_clock == 1" *] {
    if {[get_property $pin direction] ne "input"} continue
    if {[get_property [get_property $pin instance] is_clock_gate]} continue
    if {$clock ni [lmap found [get_property $pin clocks] { get_name $found }]} continue
    lappend sinks $pin
  }
  return $sinks
}

# Arrival of the source's rising edge at a pin, late, in one corner. Every
# figure below takes the late arrival, so that skew holds no derate spread.
proc late_arrival {pin corner clock} {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  foreach line [split $text "\n"] {
    if {[regexp "^\\($clock \\^\\) r (\\S+) f (\\S+)\$" $line -> rise fall]} {
      foreach edge [list $rise $fall] {
        if {[regexp {^[-0-9.]+:([-0-9.]+)$} $edge -> late]} {
          return $late
        }
      }
    }
  }
  error "no arrival of $clock at [get_full_name $pin] in $corner"
}

proc owner_of {name} {
  foreach slice $::slices {
    if {[string first "$slice/" $name] == 0} {
      return $slice
    }
  }
  return ""
}

# CLOCK SLEW LIMITS
# Only the constraints' own set_max_transition -clock_path sets a limit;
# where they set none, the slews are not checked.
proc clock_slew_limits {} {
  close [file tempfile sdc .sdc]
  write_sdc $sdc
  set in [open $sdc]
  set text [read $in]
  close $in
  file delete $sdc
  set limits {}
  foreach line [split $text "\n"] {
    if {![string match "set_max_transition*-clock_path*" $line]} continue
    if {![regexp {^set_max_transition -clock_path ([0-9.]+) \[get_clocks \{([^\}]+)\}\]$} $line -> limit clocks]} {
      error "unread clock slew limit: $line"
    }
    foreach clock $clocks {
      dict set limits $clock $limit
    }
  }
  return $limits
}

proc worst_slew {pin corner} {
  with_output_to_variable text { report_slews -scenes $corner -digits 3 $pin }
  if {![regexp {\^ [-0-9.]+:([-0-9.]+) v [-0-9.]+:([-0-9.]+)} $text -> rise fall]} {
    error "no slew at [get_full_name $pin] in $corner: $text"
  }
  return [expr {max($rise, $fall)}]
}

set failures {}
proc judge {figure limit what} {
  if {$figure > $limit} {
    lappend ::failures $what
    return "OVER [format %.0f $limit]"
  }
  return "ok"
}

foreach mode $modes {
  load_mode $mode
  set clock [get_clocks $core_clock]
  set source [lindex [get_property $clock sources] 0]
  set sinks [clock_sinks $core_clock]
  if {![llength $sinks]} {
    error "clock $core_clock reaches no register or SRAM"
  }

  # INSERTION DELAY AND SKEW
  puts "\nclock $core_clock of $design, mode $mode, [llength $sinks] sinks, late arrival from [get_full_name $source] (ps)"
  puts [format "%-6s %-24s %7s %9s %9s %7s  %s" corner part sinks "min" "max" skew result]
  foreach corner {ss ff} {
    set start [late_arrival $source $corner $core_clock]
    set parts {}
    foreach pin $sinks {
      set name [get_full_name $pin]
      set delay [expr {[late_arrival $pin $corner $core_clock] - $start}]
      dict lappend parts [owner_of $name] [list $delay $name]
    }

    set all {}
    foreach part [lsort [dict keys $parts]] {
      set delays [lsort -real -index 0 [dict get $parts $part]]
      set all [concat $all $delays]
      set low [lindex $delays 0 0]
      set high [lindex $delays end 0]
      set skew [expr {$high - $low}]
      # A slice alone, or each slice instance of the block, holds the partition skew limit.
      if {$part ne "" || ![llength $slices]} {
        set label [expr {$part eq "" ? $design : $part}]
        set result [judge $skew $slice_skew_limit "$mode $corner skew of $label"]
      } else {
        set label "$design own"
        set result "-"
      }
      set result "skew $result, insertion [judge $high $insertion_limit "$mode $corner insertion of $label"]"
      puts [format "%-6s %-24s %7d %9.1f %9.1f %7.1f  %s" $corner $label [llength $delays] $low $high $skew $result]
      puts [format "%-6s %-24s %7s latest %s, earliest %s" "" "" "" [lindex $delays end 1] [lindex $delays 0 1]]
    }
    if {[llength $slices]} {
      set all [lsort -real -index 0 $all]
      set low [lindex $all 0 0]
      set high [lindex $all end 0]
      set skew [expr {$high - $low}]
      set result [judge $skew $block_skew_limit "$mode $corner skew across $design"]
      puts [format "%-6s %-24s %7d %9.1f %9.1f %7.1f  skew %s" $corner "whole block" [llength $all] $low $high $skew $result]
    }
  }

  # CLOCK SLEW
  set slew_limits [clock_slew_limits]
  if {![dict exists $slew_limits $core_clock]} {
    puts "clock $core_clock, mode $mode: the constraints set no clock slew limit, slews not checked"
    continue
  }
  set slew_limit [dict get $slew_limits $core_clock]
  set tree_pins {}
  foreach pin [get_pins -hierarchical -filter "is_hierarchical == 0" *] {
    if {$core_clock in [lmap found [get_property $pin clocks] { get_name $found }]} {
      lappend tree_pins $pin
    }
  }
  foreach corner {ss ff} {
    set slews {}
    foreach pin $tree_pins {
      lappend slews [list [worst_slew $pin $corner] [get_full_name $pin]]
    }
    set slews [lsort -real -decreasing -index 0 $slews]
    lassign [lindex $slews 0] worst worst_pin
    set over 0
    foreach item $slews {
      if {[lindex $item 0] <= $slew_limit} break
      incr over
    }
    set result [judge $worst $slew_limit "$mode $corner clock slew"]
    puts [format "clock slew %-5s %-2s: %d pins, worst %.1f ps at %s, %d over %.0f ps, %s" \
      $mode $corner [llength $tree_pins] $worst $worst_pin $over $slew_limit $result]
    foreach item [lrange $slews 0 [expr {min($over, 10) - 1}]] {
      puts [format "  %7.1f ps  %s" {*}$item]
    }
  }
}

if {[llength $failures]} {
  error "clock tree limits broken: [join $failures {; }]"
}
