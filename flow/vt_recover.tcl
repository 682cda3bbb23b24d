# THRESHOLD VOLTAGE RECOVERY
# Swaps SLVT cells with slack to spare for their LVT twins, which have the
# same outline and pins, so that no wire moves. Used where a level's own
# cells exceed the SLVT share (at most 28% of cells): the repairs before
# reach for SLVT wherever it is quicker, slack or not.
#
# The swaps go in passes from the cells with the most slack down. After each
# pass the worst setup slack at SS is read again; a pass that leaves it below
# the margin is undone and ends the recovery. It also ends once the share is
# at the target. Clock cells are left alone, since they set the tree's
# latency that the other level was balanced against.

proc vt_counted {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    return 0
  }
  return [expr {![regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]}]
}

proc vt_share {} {
  set all 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![vt_counted $inst]} {
      continue
    }
    incr all
    if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
      incr slvt
    }
  }
  return [list $slvt $all]
}

proc vt_on_clock {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# The worst setup slack through a cell, at its outputs; 1e9 where no path is
# timed.
proc vt_cell_slack {name} {
  set worst 1e9
  foreach pin [get_pins -quiet -of_objects [get_cells $name] -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc recover_vt {target_pct margin_ps} {
  set db [ord::get_db]
  lassign [vt_share] slvt all
  set goal [expr {int(floor($all * $target_pct / 100.0))}]
  puts "vt recovery: $slvt SLVT of $all cells, goal $goal ([format %.1f $target_pct]%), setup margin $margin_ps ps"
  foreach threshold {200 120 90 70 55 45 36 30} {
    if {$slvt <= $goal} {
      break
    }
    set candidates {}
    foreach inst [[ord::get_db_block] getInsts] {
      set name [[$inst getMaster] getName]
      if {![vt_counted $inst] || ![string match *_ASAP7_75t_SL $name] || [vt_on_clock $inst]} {
        continue
      }
      set twin [$db findMaster [regsub {_SL$} $name _L]]
      if {$twin eq "NULL"} {
        continue
      }
      set slack [vt_cell_slack [$inst getName]]
      if {$slack > $threshold} {
        lappend candidates [list $slack $inst $name [$twin getName]]
      }
    }
    set candidates [lsort -real -decreasing -index 0 $candidates]
    set pass {}
    foreach candidate $candidates {
      if {$slvt - [llength $pass] <= $goal} {
        break
      }
      lassign $candidate slack inst name twin
      replace_cell [$inst getName] $twin
      lappend pass [list $inst $name]
    }
    set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
    puts "vt recovery: above $threshold ps, [llength $pass] cells to LVT, worst setup slack [format %.1f $wns] ps"
    if {$wns < $margin_ps} {
      foreach swapped $pass {
        lassign $swapped inst name
        replace_cell [$inst getName] $name
      }
      puts "vt recovery: pass undone, worst setup slack [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps"
      break
    }
    set slvt [expr {$slvt - [llength $pass]}]
  }
  lassign [vt_share] slvt all
  puts "vt recovery: $slvt SLVT of $all cells ([format %.2f [expr {100.0 * $slvt / $all}]]%)"
}
