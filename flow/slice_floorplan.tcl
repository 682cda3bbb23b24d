source flow/read_libraries.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_verilog $::env(RESULTS)/1_synth.v
link_design $::env(DESIGN)

# The scan flops are swapped in first, so that the outline is sized for them.
source flow/scan_swap.tcl

set block [ord::get_db_block]
set dbu [$block getDefUnits]
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite asap7sc7p5t] ne "NULL"} {
    set site [$lib findSite asap7sc7p5t]
  }
}
set row_height [expr {[$site getHeight] / double($dbu)}]
set site_width [expr {[$site getWidth] / double($dbu)}]

# AREAS
set cell_area 0.0
set planes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "fakeram7_64x256"} {
    lappend planes $inst
  } elseif {![$master isBlock]} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
if {[llength $planes] != 9} {
  error "expected 9 forwarding-table SRAMs, found [llength $planes]"
}
set sram_master [[lindex $planes 0] getMaster]
set sram_width [expr {[$sram_master getWidth] / double($dbu)}]
set sram_height [expr {[$sram_master getHeight] / double($dbu)}]
set sram_area [expr {9 * $sram_width * $sram_height}]

set tap_master [[ord::get_db] findMaster TAPCELL_ASAP7_75t_L]
set tap_width [expr {[$tap_master getWidth] / double($dbu)}]
set tap_area [expr {$tap_width * $row_height}]

# OUTLINE
# The outline was fixed at RTL freeze (56% utilization of the frozen RTL with
# the SRAMs counted) and no longer follows the cell area. The neighbor planes
# stand in a column of five on the west edge and the tunnel planes in a
# column of four on the east edge, both from the south edge. Macro origins
# step by 2.16 um, a whole number of rows (0.27) and of M4 tracks (0.048), so
# the SRAM pins stay on track. A band above the west column holds the logic
# at the north pins.
set width 171.342
set height 280.800
set halo 2.0
set macro_step 2.16
set macro_pitch [expr {ceil(($sram_height + $halo) / $macro_step) * $macro_step}]
set west_top [expr {4 * $macro_pitch + $sram_height + $halo}]
if {$west_top > $height - 30.0 || 2 * ($sram_width + $halo) > $width - 40.0} {
  error "the SRAM columns do not fit the frozen outline of $width x $height um"
}

# Taps: each row piece has an end cap at each end and a tap every 50 um, the
# rows alternating by 25 um. Rows beside an SRAM column are shorter by the
# macro and its halo.
set east_top [expr {3 * $macro_pitch + $sram_height + $halo}]
set rows [expr {round($height / $row_height)}]
set taps 0.0
for {set row 0} {$row < $rows} {incr row} {
  set y [expr {$row * $row_height}]
  set length $width
  if {$y < $west_top} {
    set length [expr {$length - $sram_width - $halo}]
  }
  if {$y < $east_top} {
    set length [expr {$length - $sram_width - $halo}]
  }
  set taps [expr {$taps + 2 + $length / 50.0}]
}

puts [format "cells %.1f um2, SRAMs %.1f um2, taps about %.0f (%.1f um2)" \
  $cell_area $sram_area $taps [expr {$taps * $tap_area}]]
puts [format "slice outline %.3f x %.3f um, %.1f um2, utilization %.1f%%" $width $height [expr {$width * $height}] \
  [expr {100 * ($cell_area + $sram_area + $taps * $tap_area) / ($width * $height)}]]

initialize_floorplan -die_area "0 0 $width $height" -core_area "0 0 $width $height" -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# SRAMS
# Planes in the order of their names: planes 0 to 4 (neighbor bits) west,
# mirrored so that their pins face east, and planes 5 to 8 (tunnel bits) east.
set by_name {}
foreach inst $planes {
  dict set by_name [$inst getName] $inst
}
set planes {}
foreach name [lsort -dictionary [dict keys $by_name]] {
  lappend planes [dict get $by_name $name]
}
set east_x [expr {floor(($width - $sram_width) * 1000) / 1000.0}]
foreach inst $planes index {0 1 2 3 4 5 6 7 8} {
  if {$index < 5} {
    set location [list 0 [expr {$index * $macro_pitch}]]
    set orientation MY
  } else {
    set location [list $east_x [expr {($index - 5) * $macro_pitch}]]
    set orientation R0
  }
  place_macro -macro_name [$inst getName] -location $location -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts "plane $index: [$inst getName] at $location $orientation"
}

# TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo

# ENGINE AND MIDDLE REGIONS
# Each engine's loop reaches over all its row registers in one cycle, while
# its row registers are loaded from SRAMs on both sides over a whole cycle.
# Left alone, the placer spreads both engines along the SRAM columns. Each
# engine gets a band of the logic column of its own instead, sized for 60%
# use after 10% growth in repair and clock tree. The descriptor queue and the
# slice's own registers (engine choice, requests, liveness, table write),
# which serve both engines and drive the SRAMs' enable and address, get a
# band of their own, sized for 35% since the queue's wires to both engines
# start there. Each plane's wrapper logic (the merge of a table write and the
# read of one position) works on the plane's late read data, so it gets a
# strip beside the plane's pins, at most 30% full and at least 8 um wide for
# repair. Other cells may enter all these regions.
set members {}
set areas {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set name [$inst getName]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[regexp {^g_engine\\?\[(\d+)\\?\]\.u_engine\.} $name -> engine]} {
    set band engine_$engine
  } elseif {[regexp {^g_engine\\?\[(\d+)\\?\]\.u_clock_gate\.} $name -> engine]} {
    set band gate_$engine
  } elseif {[regexp {^g_plane\\?\[(\d+)\\?\]\.u_sram\.} $name -> plane]} {
    set band plane_$plane
  } elseif {[string match u_fifo.* $name] || [string match SDFH* [$master getName]]} {
    set band middle
  } else {
    continue
  }
  dict lappend members $band $inst
  if {![dict exists $areas $band]} {
    dict set areas $band 0.0
  }
  dict set areas $band [expr {[dict get $areas $band] + $area}]
}
set column_left [expr {$sram_width + $halo}]
set column_right [expr {$width - $sram_width - $halo}]
set column_width [expr {$column_right - $column_left}]

foreach inst $planes index {0 1 2 3 4 5 6 7 8} {
  set band plane_$index
  set strip_width [expr {max([dict get $areas $band] * 1.1 / 0.3 / $sram_height, 8.0)}]
  set strip_width [expr {ceil($strip_width / $site_width) * $site_width}]
  lassign [$inst getLocation] x y
  set bottom [expr {$y / double($dbu)}]
  if {$index < 5} {
    set left $column_left
  } else {
    set left [expr {$column_right - $strip_width}]
  }
  set region [odb::dbRegion_create $block $band]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
    [expr {round(($left + $strip_width) * $dbu)}] [expr {round(($bottom + $sram_height) * $dbu)}]
  set group [odb::dbGroup_create $region $band]
  foreach cell [dict get $members $band] {
    $group addInst $cell
  }
  puts [format "%s: %d cells, %.1f um2, strip %.2f um wide" $band [llength [dict get $members $band]] \
    [dict get $areas $band] $strip_width]
}

# The bands leave the strips to the planes.
set column_left [expr {$column_left + $strip_width}]
set column_right [expr {$column_right - $strip_width}]
set column_width [expr {$column_right - $column_left}]

# The middle band takes the whole column under the pins, and the engines
# stand side by side below it, so that no engine's wires to the pins cross
# the other engine.
proc make_band {block dbu band cells area left bottom right top} {
  set region [odb::dbRegion_create $block $band]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
    [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]
  set group [odb::dbGroup_create $region $band]
  foreach inst $cells {
    $group addInst $inst
  }
  puts [format "%s: %d cells, %.1f um2, in (%.1f %.1f) (%.1f %.1f), %.0f%% full" $band [llength $cells] \
    $area $left $bottom $right $top [expr {100 * $area / (($right - $left) * ($top - $bottom))}]]
}

set middle_height [expr {[dict get $areas middle] * 1.1 / 0.35 / $column_width}]
set middle_height [expr {ceil($middle_height / $row_height) * $row_height}]
set middle_bottom [expr {$height - $middle_height}]
make_band $block $dbu middle [dict get $members middle] [dict get $areas middle] \
  $column_left $middle_bottom $column_right $height

set engines [expr {[dict exists $members engine_1] ? 2 : 1}]
set engine_width [expr {$column_width / $engines}]
set centers {}
for {set engine 0} {$engine < $engines} {incr engine} {
  set band engine_$engine
  set left [expr {$column_left + $engine * $engine_width}]
  set right [expr {$left + $engine_width}]
  set band_height [expr {[dict get $areas $band] * 1.1 / 0.6 / $engine_width}]
  set band_height [expr {ceil($band_height / $row_height) * $row_height}]
  set bottom [expr {max($middle_bottom - $band_height, 0.0)}]
  make_band $block $dbu $band [dict get $members $band] [dict get $areas $band] \
    $left $bottom $right $middle_bottom
  dict set centers $band [list [expr {($left + $right) / 2}] [expr {($bottom + $middle_bottom) / 2}]]
}

# CLOCK GATES
# Each engine's clock gate stands at the center of its band, so that the tree
# behind it reaches the band's registers evenly.
dict for {band center} $centers {
  if {![regexp {^engine_(\d+)$} $band -> engine]} {
    continue
  }
  lassign $center x y
  set region [odb::dbRegion_create $block gate_$engine]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round(($x - 5) * $dbu)}] [expr {round(($y - 5) * $dbu)}] \
    [expr {round(($x + 5) * $dbu)}] [expr {round(($y + 5) * $dbu)}]
  set group [odb::dbGroup_create $region gate_$engine]
  foreach inst [dict get $members gate_$engine] {
    $group addInst $inst
  }
}

# PINS
# All pins on the north edge, grouped west to east in the order of the top's
# spine: descriptors, liveness, copies with their request and grant, table
# writes, status, reset, test. The clock pin sits at the middle of the edge.
proc port_bits {block port} {
  set bits {}
  foreach bterm [$block getBTerms] {
    if {[regexp {^(\w+)(\[\d+\])?$} [$bterm getName] -> base] && $base eq $port} {
      lappend bits [$bterm getName]
    }
  }
  return [lsort -dictionary $bits]
}

set copy_pins {}
set engines [llength [port_bits $block copy_valid]]
for {set engine 0} {$engine < $engines} {incr engine} {
  set fields [list copy_req\[$engine\] copy_grant\[$engine\] copy_valid\[$engine\] copy_kind\[$engine\]]
  foreach {name size} {copy_id 5 copy_header 40 copy_bitstring 256} {
    for {set bit 0} {$bit < $size} {incr bit} {
      lappend fields $name\[[expr {$engine * $size + $bit}]\]
    }
  }
  lappend copy_pins {*}$fields
}

set groups [list \
  [concat [port_bits $block desc_valid] [port_bits $block desc_ready] \
          [port_bits $block desc_header] [port_bits $block desc_bitstring]] \
  [port_bits $block live_up] \
  $copy_pins \
  [concat [port_bits $block tw_valid] [port_bits $block tw_row] [port_bits $block tw_bit] \
          [port_bits $block tw_nbr] [port_bits $block tw_tun]] \
  [concat [port_bits $block stat_flags] [port_bits $block stat_clear]] \
  [port_bits $block rst_n] \
  [concat [port_bits $block scan_en] [port_bits $block test_mode] \
          [port_bits $block scan_in] [port_bits $block scan_out]]]

set grouped 1
foreach group $groups {
  incr grouped [llength $group]
}
if {$grouped != [llength [$block getBTerms]]} {
  error "pin groups hold $grouped of [llength [$block getBTerms]] ports"
}

place_pin -pin_name clk -layer M5 -location [list [expr {$width / 2}] $height] -force_to_die_boundary

# Each group's share of the edge follows its pin count, at least 8 um so
# that a small group spans a gap between straps.
set edge_margin 2.0
set span [expr {$width - 2 * $edge_margin}]
set least 8.0
set small 0
set large_pins 0
foreach group $groups {
  if {$span * [llength $group] / double($grouped - 1) < $least} {
    incr small
  } else {
    incr large_pins [llength $group]
  }
}
set start $edge_margin
foreach group $groups {
  set share [expr {($span - $small * $least) * [llength $group] / double($large_pins)}]
  if {$span * [llength $group] / double($grouped - 1) < $least} {
    set share $least
  }
  set end [expr {$start + $share}]
  set_io_pin_constraint -pin_names $group -region [format "top:%.3f-%.3f" $start $end]
  set start $end
}
# Pins on the north edge stay clear of the power grid's M5 straps (a pair
# every 5.4 um from 0.3 um), which the grid draws later over whatever is
# there, and of the M2-to-M5 via stacks under them, whose M3 pads end on the
# edge's rail. Within its region a group is ordered by the placer, on M3 and
# M5 in turn.
set excluded {}
for {set x 0.3} {$x < $width} {set x [expr {$x + 5.4}]} {
  set from [expr {max($x - 0.35, 0.0)}]
  set to [expr {min($x + 0.45, $width)}]
  lappend excluded -exclude [format "top:%.3f-%.3f" $from $to]
}
place_pins -hor_layers M4 -ver_layers {M3 M5} {*}$excluded

report_design_area
write_db $::env(RESULTS)/2_floorplan.odb
