set block [ord::get_db_block]
set db [ord::get_db]

# CLOCK DOMAIN OF A FLOP
# Walks from the clock pin back through clock gates, buffers and inverters to
# the port that drives it.
proc clock_port {block iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# FLOPS BY DOMAIN
# Chains 0 to 7 take the clk domain, a ninth chain (the top's) the pclk
# domain. A first stage of a synchronizer never ends a chain, where its
# value would reach a port unsynchronized.
set scan_tie [$block findNet scan_si_tie]
set domains {}
foreach pin [$scan_tie getITerms] {
  set inst [$pin getInst]
  if {[$pin getMTerm] eq "NULL" || [[$pin getMTerm] getName] ne "SI"} {
    continue
  }
  set port [clock_port $block [$inst findITerm CLK]]
  if {$port eq ""} {
    error "no clock port found for [$inst getName]"
  }
  dict lappend domains $port $inst
}
foreach port [dict keys $domains] {
  puts "scan flops on $port: [llength [dict get $domains $port]]"
}

set chain_domain {}
for {set chain 0} {$chain < min($::env(SCAN_CHAINS), 8)} {incr chain} {
  lappend chain_domain clk
}
if {$::env(SCAN_CHAINS) > 8} {
  lappend chain_domain pclk
}
if {[lsort [dict keys $domains]] ne [lsort -unique $chain_domain]} {
  error "scan domains [dict keys $domains] do not match the chains' [lsort -unique $chain_domain]"
}

# ORDER BY PLACE
# The flops of one domain are cut into vertical strips of equal count, one a
# chain. Each strip runs south along its west half and back north along its
# east half, so that both ends of a chain lie near the north pins.
proc strip_order {insts} {
  set points {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    lappend points [list $x $y $inst]
  }
  set points [lsort -integer -index 0 $points]
  set half [expr {[llength $points] / 2}]
  set south [lsort -integer -decreasing -index 1 [lrange $points 0 [expr {$half - 1}]]]
  set north [lsort -integer -index 1 [lrange $points $half end]]
  set order {}
  foreach point [concat $south $north] {
    lappend order [lindex $point 2]
  }
  return $order
}

set chains {}
foreach port [lsort -unique $chain_domain] {
  set numbers [lsearch -all $chain_domain $port]
  set count [llength $numbers]
  set points {}
  foreach inst [dict get $domains $port] {
    lassign [$inst getLocation] x y
    lappend points [list $x $y $inst]
  }
  set points [lsort -integer -index 0 $points]
  set total [llength $points]
  foreach chain $numbers part [lrange {0 1 2 3 4 5 6 7 8} 0 [expr {$count - 1}]] {
    set first [expr {$part * $total / $count}]
    set last [expr {($part + 1) * $total / $count - 1}]
    set members {}
    foreach point [lrange $points $first $last] {
      lappend members [lindex $point 2]
    }
    dict set chains $chain [strip_order $members]
  }
}

# SYNCHRONIZER ENDS
# A chain that would end on the first stage of a synchronizer ends instead
# on the nearest flop before it that is none. A first stage is a flop whose D cone, up to a few gates back,
# starts at a flop of another clock or at an input that is asynchronous at
# this level (the top's reset pins).
set asynchronous_ports $::env(ASYNC_PORTS)

proc first_stage {block inst} {
  global asynchronous_ports
  set own [clock_port $block [$inst findITerm CLK]]
  set nets [list [[$inst findITerm D] getNet]]
  for {set depth 0} {$depth < 6 && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} {
        continue
      }
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] in $asynchronous_ports} {
          return 1
        }
      }
      foreach pin [$net getITerms] {
        if {![$pin isOutputSignal]} {
          continue
        }
        set driver [$pin getInst]
        if {[regexp {^(SDF|DFF)} [[$driver getMaster] getName]]} {
          if {[clock_port $block [$driver findITerm CLK]] ne $own} {
            return 1
          }
          continue
        }
        foreach input [$driver getITerms] {
          if {[$input isInputSignal]} {
            lappend next [$input getNet]
          }
        }
      }
    }
    set nets $next
  }
  return 0
}

# UNLOADED TIES
# Removes a net that no longer has a load, with the tie cell or buffer that
# drove it, and so on back to the tie.
proc drop_unloaded {block net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal]} {
      return
    }
    lappend drivers [$pin getInst]
  }
  set inputs {}
  foreach driver $drivers {
    if {![regexp {^(TIE|BUF)} [[$driver getMaster] getName]]} {
      return
    }
  }
  foreach driver $drivers {
    foreach pin [$driver getITerms] {
      if {[$pin isInputSignal]} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
  foreach input $inputs {
    drop_unloaded $block $input
  }
}

# SLICES IN THE CHAINS
# At the top, chain i of the clk domain runs through chain i of every slice,
# west to east, before the top's own flops. The RTL makes these links.
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "bier_slice"} {
    lassign [$inst getLocation] x y
    lappend slices [list $x $inst]
  }
}
set slices [lsort -integer -index 0 $slices]

# A NET BEHIND BUFFERS
# The net that drives a net through any chain of buffers, so that a port
# buffer placed before stitching hides no link.
proc port_through_buffers {net} {
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
  return $net
}

# STITCH
# scan_in[i] feeds SI of the chain's first flop, each QN feeds the next SI,
# and the last QN drives scan_out[i] in place of the RTL's tie.
set stitched 0
dict for {chain members} $chains {
  if {[first_stage $block [lindex $members end]]} {
    set last ""
    for {set index [expr {[llength $members] - 2}]} {$index >= 0} {incr index -1} {
      if {![first_stage $block [lindex $members $index]]} {
        set last $index
        break
      }
    }
    if {$last eq ""} {
      error "chain $chain holds only first stages of synchronizers"
    }
    set members [concat [lreplace $members $last $last] [list [lindex $members $last]]]
  }

  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL"} {
    error "scan ports of chain $chain are missing"
  }
  set previous [$in_port getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $in_port connect $previous
  }

  set through {}
  if {[lindex $chain_domain $chain] eq "clk"} {
    # The RTL links the slices: scan_in[i] reaches the west slice, perhaps
    # through its port buffer, and each slice's scan_out[i] the next one's
    # scan_in[i]. The top's own flops follow the east slice.
    set expected [$in_port getNet]
    foreach slice $slices {
      set slice [lindex $slice 1]
      set slice_in [$slice findITerm "scan_in\[$chain\]"]
      set slice_out [$slice findITerm "scan_out\[$chain\]"]
      if {[port_through_buffers [$slice_in getNet]] ne [port_through_buffers $expected]} {
        error "[$slice getName]/scan_in\[$chain\] is not linked to the chain west of it"
      }
      set expected [$slice_out getNet]
      if {$expected eq "NULL"} {
        error "[$slice getName]/scan_out\[$chain\] is not linked"
      }
      lappend through [$slice getName]
    }
    set previous $expected
  }

  foreach inst $members {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
      [$inst findITerm QN] connect $previous
    }
    incr stitched
  }

  set tie_net [$out_port getNet]
  $out_port disconnect
  $out_port connect $previous
  drop_unloaded $block $tie_net
  puts "chain $chain: [llength $members] flops, [[lindex $members 0] getName] to\
    [[lindex $members end] getName], through [llength $through] slices"
}

# SCAN OUTPUT BUFFERS
# The chains reach the scan outputs after the port buffers were placed, so
# each scan output gets a buffer of its own here, beside its pin.
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
foreach chain [dict keys $chains] {
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set chain_net [$out_port getNet]
  set port_net [odb::dbNet_create $block "scan_out_${chain}_port"]
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_${chain}_buffer"]
  $out_port disconnect
  $out_port connect $port_net
  [$buffer findITerm A] connect $chain_net
  [$buffer findITerm Y] connect $port_net
  set pin_box [[lindex [$out_port getBPins] 0] getBBox]
  set die_top [[$block getDieArea] yMax]
  $buffer setLocation [$pin_box xMin] [expr {min([$pin_box yMin], $die_top - 1000)}]
  $buffer setPlacementStatus PLACED
}
global_connect

# TIE REMOVAL
if {[llength [$scan_tie getITerms]] != 1} {
  error "[expr {[llength [$scan_tie getITerms]] - 1}] SI pins still tied after stitching"
}
odb::dbInst_destroy [$block findInst scan_tie_lo]
odb::dbNet_destroy $scan_tie
puts "scan stitch: $stitched flops in [dict size $chains] chains"
