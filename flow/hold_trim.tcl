# HOLD BUFFERS THAT OUTLIVED THEIR NEED
# Hold repair at the clock tree and on global routes pads paths against the
# clock arrivals and wires of that stage. Once the tree and the wires are
# final, some padded paths keep far more hold slack than they need and miss
# the setup margin by the delay of their pads (on the top's liveness inputs,
# 4 ps of setup with 52 ps of hold at FF). trim_hold_buffers takes such pads
# out one at a time: on each path under the setup margin at SS, a buffer that
# hold repair inserted (named holdN) is removed while the hold slack through
# it at FF, less its own delay there, stays above hold_keep. Timing is read
# again after each removal. Both corners must be loaded.
proc pad_share {inst} {
  set input [get_full_name [get_pins -of_objects $inst -filter "direction == input"]]
  set output [get_full_name [get_pins -of_objects $inst -filter "direction == output"]]
  set path [lindex [find_timing_paths -through [get_pins $output] -path_delay min -corner ff] 0]
  if {$path eq ""} {
    return {}
  }
  set arrivals {}
  foreach point [get_property $path points] {
    set name [get_full_name [get_property $point pin]]
    if {$name eq $input || $name eq $output} {
      dict set arrivals $name [get_property $point arrival]
    }
  }
  if {![dict exists $arrivals $input] || ![dict exists $arrivals $output]} {
    return {}
  }
  return [list [get_property $path slack] [expr {[dict get $arrivals $output] - [dict get $arrivals $input]}]]
}

proc trim_hold_buffers {setup_margin hold_keep {max_removals 2000}} {
  set removed 0
  set settled {}
  set kept {}
  while {$removed < $max_removals} {
    set changed 0
    foreach path [find_timing_paths -path_delay max -corner ss -slack_max $setup_margin \
                    -group_path_count 2000 -endpoint_path_count 1] {
      set endpoint [get_full_name [get_property $path endpoint]]
      if {$endpoint in $settled} {
        continue
      }
      set pads {}
      foreach point [get_property $path points] {
        set inst [get_cells -quiet -of_objects [get_property $point pin]]
        if {[llength $inst] == 1 && [regexp {^hold\d+$} [get_full_name $inst]] && $inst ni $pads} {
          lappend pads $inst
        }
      }
      set done 0
      foreach inst $pads {
        set share [pad_share $inst]
        if {[llength $share] != 2} {
          continue
        }
        lassign $share hold delay
        set name [get_full_name $inst]
        if {$name ni $kept && $hold - $delay > $hold_keep} {
          remove_buffers [list $inst]
          if {[llength [get_cells -quiet $name]]} {
            # Taken for a port's own buffer, or constrained: it stays.
            lappend kept $name
            continue
          }
          incr removed
          set done 1
          set changed 1
          break
        }
      }
      if {!$done} {
        lappend settled $endpoint
      }
      # A removal deletes pins that other paths of this list may pass, so the
      # paths are found again after each one.
      if {$done || $removed >= $max_removals} {
        break
      }
    }
    if {!$changed} {
      break
    }
  }
  puts "hold trim: $removed hold buffers removed on paths under $setup_margin ps of setup,\
    keeping $hold_keep ps of hold at FF; [llength $kept] could not be removed"
  return $removed
}
