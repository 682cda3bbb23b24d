set block [ord::get_db_block]
set db [ord::get_db]

# SCAN ENABLE AND TIE
# SI waits on one tie-low net until the chains are stitched after global
# placement. The kit's scan flop SDFH has only QN, like the DFFHQN that it
# replaces, so data keep their polarity.
set scan_en [[$block findBTerm scan_en] getNet]
if {$scan_en eq "NULL"} {
  set scan_en [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_en
}
set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] scan_tie_lo]
set scan_tie [odb::dbNet_create $block scan_si_tie]
[$tie findITerm L] connect $scan_tie

# SWAP
# Every DFFHQNx* becomes the SDFHx* of the same drive and flavor, under its
# own name. Flops with an asynchronous reset (the reset synchronizers) have
# no scan twin and stay out of the chains.
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive flavor]} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_en
  [$scan_flop findITerm SI] connect $scan_tie
  incr swapped
}

set left {}
foreach inst [$block getInsts] {
  if {[string match DFFHQ* [[$inst getMaster] getName]]} {
    lappend left [$inst getName]
  }
}
if {[llength $left] > 0} {
  error "flops without a scan twin: [lrange $left 0 9]"
}
puts "scan swap: $swapped flops"
