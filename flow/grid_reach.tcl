# GRID REACH
# Every supply pin shape of every block (SRAMs, slices) on the block's top
# supply layer must carry a via of its own net from the layer above. Shapes
# on lower layers (the ends of a slice's rails and straps at its edges) are
# the block's own business, and so are shapes that lie inside another shape
# of the same pin.
set block [ord::get_db_block]
set bucket_size [expr {10 * [$block getDefUnits]}]

# cuts by net, bottom layer and 10 um band of y
set cuts {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        continue
      }
      set via [$sbox getTechVia]
      if {$via eq "NULL"} {
        set via [$sbox getBlockVia]
      }
      set key [list $net_name [[$via getBottomLayer] getName] [expr {[$sbox yMin] / $bucket_size}]]
      dict lappend cuts $key [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
    }
  }
}

proc supply_shapes {master net_name} {
  set shapes {}
  set top_level 0
  foreach mpin [[$master findMTerm $net_name] getMPins] {
    foreach shape [$mpin getGeometry] {
      set level [[$shape getTechLayer] getRoutingLevel]
      lappend shapes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $level \
        [[$shape getTechLayer] getName]]
      set top_level [expr {max($top_level, $level)}]
    }
  }
  set kept {}
  foreach this $shapes {
    lassign $this x0 y0 x1 y1 level
    if {$level != $top_level} {
      continue
    }
    set inside 0
    foreach other $shapes {
      lassign $other u0 v0 u1 v1 other_level
      if {$other ne $this && $other_level == $level && $u0 <= $x0 && $v0 <= $y0 && $u1 >= $x1 && $v1 >= $y1} {
        set inside 1
        break
      }
    }
    if {!$inside} {
      lappend kept $this
    }
  }
  return $kept
}

set checked 0
set missing {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set transform [$inst getTransform]
  foreach net_name {VDD VSS} {
    foreach shape [supply_shapes [$inst getMaster] $net_name] {
      lassign $shape x0 y0 x1 y1 level layer
      set box [odb::Rect $x0 $y0 $x1 $y1]
      $transform apply $box
      set reached 0
      for {set bucket [expr {[$box yMin] / $bucket_size - 1}]} \
          {!$reached && $bucket <= [$box yMax] / $bucket_size} {incr bucket} {
        if {![dict exists $cuts [list $net_name $layer $bucket]]} {
          continue
        }
        foreach cut [dict get $cuts [list $net_name $layer $bucket]] {
          lassign $cut u0 v0 u1 v1
          if {$u0 < [$box xMax] && $u1 > [$box xMin] && $v0 < [$box yMax] && $v1 > [$box yMin]} {
            set reached 1
            break
          }
        }
      }
      incr checked
      if {!$reached} {
        lappend missing "[$inst getName]/$net_name $layer [$box xMin] [$box yMin]"
      }
    }
  }
}
if {[llength $missing] > 0} {
  error "[llength $missing] of $checked block supply shapes carry no via, first: [lrange $missing 0 4]"
}
puts "grid reach: all $checked block supply shapes carry a via"
