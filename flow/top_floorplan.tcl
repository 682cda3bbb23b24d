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

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite asap7sc7p5t] ne "NULL"} {
    set site [$lib findSite asap7sc7p5t]
  }
}
set row_height [expr {[$site getHeight] / double($dbu)}]
set site_width [expr {[$site getWidth] / double($dbu)}]

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDefUnits])}]
}

proc by_name {insts} {
  set named {}
  foreach inst $insts {
    dict set named [$inst getName] $inst
  }
  set sorted {}
  foreach name [lsort -dictionary [dict keys $named]] {
    lappend sorted [dict get $named $name]
  }
  return $sorted
}

# MACROS BY MASTER
set slices {}
set adjacency_tables {}
set tunnel_tables {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    bier_slice      { lappend slices $inst }
    fakeram7_256x34 { lappend adjacency_tables $inst }
    fakeram7_128x64 { lappend tunnel_tables $inst }
  }
}
set slices [by_name $slices]
set adjacency_tables [by_name $adjacency_tables]
set tunnel_tables [by_name $tunnel_tables]
if {[llength $slices] != 4 || [llength $adjacency_tables] != 4 || [llength $tunnel_tables] != 4} {
  error "expected 4 slices and 4 tables of each kind, found [llength $slices],\
    [llength $adjacency_tables] and [llength $tunnel_tables]"
}
set slice_master [[lindex $slices 0] getMaster]
set slice_width [microns [$slice_master getWidth]]
set slice_height [microns [$slice_master getHeight]]

# SPINE HEIGHT FROM THE WIRE COUNT
# Just west of the crossbar the spine carries three slices' copies with their
# requests and grants, the last slice's descriptors, the liveness vector and
# the table-write and status buses. They run east-west on M4 and M6 (M2 is
# left to the cells); we plan on 60% of those tracks.
set slice_pins {}
foreach mterm [$slice_master getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL"} {
    continue
  }
  if {[regexp {^([a-z]+)_} [$mterm getName] -> group]} {
    dict incr slice_pins $group
  }
}
set spine_wires [expr {3 * [dict get $slice_pins copy] + [dict get $slice_pins desc] \
  + [dict get $slice_pins live] + 4 * [dict get $slice_pins tw] + 4 * [dict get $slice_pins stat]}]
set tracks_per_micron [expr {1 / 0.048 + 1 / 0.064}]
set spine_height [expr {max(70.0, $spine_wires / (0.6 * $tracks_per_micron))}]
puts [format "spine: %d wires, %.1f um" $spine_wires $spine_height]

# OUTLINE
# The die was fixed at RTL freeze at 2:1 (four slices with their channels, a
# spine for the east-west wires and an east column) and no longer follows the
# slice's size. Four slices in R0 side by side along the south edge, the spine
# along the north edge, the east column below the spine's east end. The width
# left beyond the slices widens the channels up to 12 um, then the east column.
set width 794.880
set height 397.440
set east_min 50.0
set channel_min 2.16
if {$slice_height + $spine_height > $height || 4 * ($slice_width + $channel_min) + $east_min > $width} {
  error [format "a slice of %.3f x %.3f um and a spine of %.1f um do not fit the frozen die of %.3f x %.3f um" \
    $slice_width $slice_height $spine_height $width $height]
}
set channel [expr {min(12.0, ($width - 4 * $slice_width - $east_min) / 4)}]

# Slices step by a whole number of 0.144 um, a common multiple of the M3 and
# M5 track pitches, so that the pins on their north edges stay on the top's
# tracks.
set slice_step [expr {floor(($slice_width + $channel) / 0.144) * 0.144}]
set channel [expr {$slice_step - $slice_width}]
set east_x [expr {4 * $slice_step}]
set spine_y [expr {$slice_height}]
puts [format "die %.3f x %.3f um, channels %.3f um, east column %.3f um, spine %.3f um" \
  $width $height $channel [expr {$width - $east_x}] [expr {$height - $spine_y}]]

initialize_floorplan -die_area "0 0 $width $height" -core_area "0 0 $width $height" -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# SLICES
foreach inst $slices index {0 1 2 3} {
  set x [expr {round($index * $slice_step * 1000) / 1000.0}]
  place_macro -macro_name [$inst getName] -location [list $x 0] -orientation R0 -exact
  $inst setPlacementStatus FIRM
}

# Rows stay only in the spine and the east column: the channels between the
# slices are plain.
set halo 2.0
set row_floor [expr {$spine_y + $halo}]
set row_index 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[microns [$box yMin]] < $row_floor} {
    set x [expr {round(($east_x + $halo) / $site_width) * $site_width}]
    set sites [expr {int(([microns [$box xMax]] - $x) / $site_width)}]
    set origin [$row getOrigin]
    odb::dbRow_create $block east_row_$row_index $site [expr {round($x * $dbu)}] [lindex $origin 1] \
      [$row getOrient] HORIZONTAL $sites [$site getWidth]
    incr row_index
    odb::dbRow_destroy $row
  }
}

# EGRESS TABLES
# One stream a quarter of the east column, stream 0 at the south. Each
# stream's adjacency table sits above its tunnel-header table at the column's
# west side, mirrored so that the pins face the stream's copy flops and pins.
set stream_height [expr {$slice_height / 4}]
foreach adjacency $adjacency_tables tunnel $tunnel_tables stream {0 1 2 3} {
  set x [expr {ceil(($east_x + $halo) / $site_width) * $site_width}]
  set y [expr {ceil($stream * $stream_height / 2.16) * 2.16}]
  place_macro -macro_name [$tunnel getName] -location [list $x $y] -orientation MY -exact
  set tunnel_top [expr {$y + [microns [[$tunnel getMaster] getHeight]]}]
  set y [expr {ceil(($tunnel_top + $halo) / 2.16) * 2.16}]
  place_macro -macro_name [$adjacency getName] -location [list $x $y] -orientation MY -exact
  $tunnel setPlacementStatus FIRM
  $adjacency setPlacementStatus FIRM
}

tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo

# PINS
# Descriptors on the west edge beside the spine, copies on the east edge
# beside their streams, liveness, APB and test on the north edge in the
# order of the spine, the clock at the northeast corner. Each group keeps its
# region, and the placer orders the pins within it on two layers, which the
# gaps for the power straps leave no room to do on one.
proc port_bits {block port {from 0} {count 0}} {
  set bits {}
  foreach bterm [$block getBTerms] {
    if {[regexp {^(\w+)(?:\[(\d+)\])?$} [$bterm getName] -> base index] && $base eq $port} {
      if {$count == 0 || ($index >= $from && $index < $from + $count)} {
        lappend bits [$bterm getName]
      }
    }
  }
  return [lsort -dictionary $bits]
}

proc pin_region {block pins region} {
  set_io_pin_constraint -pin_names $pins -region $region
}

set west_low [expr {$spine_y + 2}]
set west_step [expr {($height - 2 - $west_low) / 4}]
for {set slice 0} {$slice < 4} {incr slice} {
  set pins [concat [port_bits $block desc_valid $slice 1] [port_bits $block desc_ready $slice 1] \
    [port_bits $block desc_header [expr {40 * $slice}] 40] [port_bits $block desc_bitstring [expr {256 * $slice}] 256]]
  pin_region $block $pins [format "left:%.3f-%.3f" \
    [expr {$west_low + $slice * $west_step}] [expr {$west_low + ($slice + 1) * $west_step}]]
}

set east_step [expr {($height - 4) / 4}]
for {set stream 0} {$stream < 4} {incr stream} {
  set pins [concat [port_bits $block copy_valid $stream 1] [port_bits $block copy_kind $stream 1] \
    [port_bits $block copy_id [expr {5 * $stream}] 5] [port_bits $block copy_header [expr {40 * $stream}] 40] \
    [port_bits $block copy_bitstring [expr {256 * $stream}] 256] [port_bits $block copy_encap [expr {64 * $stream}] 64]]
  pin_region $block $pins [format "right:%.3f-%.3f" \
    [expr {2 + $stream * $east_step}] [expr {2 + ($stream + 1) * $east_step}]]
}

# The liveness pins stand over the middle of the slices, which all read them.
set middle [expr {2 * ($slice_width + $channel)}]
pin_region $block [port_bits $block live_up] [format "top:%.3f-%.3f" [expr {$middle - 60}] [expr {$middle + 60}]]
set apb [concat [port_bits $block pclk] [port_bits $block presetn] [port_bits $block psel] \
  [port_bits $block penable] [port_bits $block pwrite] [port_bits $block paddr] [port_bits $block pwdata] \
  [port_bits $block prdata] [port_bits $block pready] [port_bits $block pslverr]]
pin_region $block $apb [format "top:%.3f-%.3f" [expr {$east_x - 60}] [expr {$east_x - 10}]]
set test [concat [port_bits $block rst_n] [port_bits $block scan_en] [port_bits $block test_mode] \
  [port_bits $block scan_in] [port_bits $block scan_out]]
pin_region $block $test [format "top:%.3f-%.3f" [expr {$east_x - 5}] [expr {$east_x + 25}]]

place_pin -pin_name clk -layer M7 -location [list [expr {$width - 2}] $height] -force_to_die_boundary
# Pins keep clear of the power grid's straps, which the grid draws later
# over whatever is there: the M5 pairs every 5.4 um from 2.7 um and the M7
# pairs every 10.8 um from 1.0 um on the north edge, the M6 pairs every
# 5.4 um from 0.513 um on the west and east edges. The M5 straps start 2.7 um
# in, so that their via stacks from the rails stay clear of the side pins.
set excluded {}
foreach {edge length first pitch before after} [list \
  top $width 2.7 5.4 0.35 0.45 \
  top $width 1.0 10.8 0.4 1.84 \
  left $height 0.513 5.4 0.3 0.95 \
  right $height 0.513 5.4 0.3 0.95] {
  for {set at $first} {$at < $length} {set at [expr {$at + $pitch}]} {
    set from [expr {max($at - $before, 0.0)}]
    set to [expr {min($at + $after, $length)}]
    lappend excluded -exclude [format "%s:%.3f-%.3f" $edge $from $to]
  }
}
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} {*}$excluded

source flow/scan_swap.tcl

report_design_area
write_db $::env(RESULTS)/2_floorplan.odb
