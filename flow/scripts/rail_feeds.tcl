# RAIL FEEDS
# pdngen puts no via stack from an M7 strap to an M2 rail inside an SRAM's grid halo, so the rows under each SRAM's
# halo were fed only from beyond it: sign-off read 37.5 mV of drop there (run rti_top_v2), and 5.47% on routed v6
# (run rti_top_v6). Each missing stack is added, as a copy of one of the grid's own stacks of the same net; a stack
# that is there already is left. Needs: block (the database's block) and rf_max (the most stacks this step may add).
set ::rf_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend ::rf_macros [$inst getBBox]
  }
}
proc rf_inside_macro {x y} {
  foreach box $::rf_macros {
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      return 1
    }
  }
  return 0
}
set added 0
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set straps {}
  set rails {}
  set stacks {}
  set shapes {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getBlockVia]
        if {$via ne "NULL" && [string match VIA23* [$via getName]]} {
          lassign [$sbox getViaXY] vx vy
          dict set stacks "$vx $vy" $swire
        }
        continue
      }
      set layer [[$sbox getTechLayer] getName]
      if {$layer eq "M7" && [$sbox getWireShapeType] eq "STRIPE"} {
        lappend straps [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      } elseif {$layer eq "M2" && [$sbox getWireShapeType] eq "FOLLOWPIN"} {
        lappend rails [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
  if {[dict size $stacks] == 0} {
    utl::error FLW 947 "rail feeds: no M2 to M7 stack of $name to copy"
  }
  # The template: every via and landing of one of the grid's stacks, centred on its M2 to M3 via.
  set reference [lindex [dict keys $stacks] [expr {[dict size $stacks] / 2}]]
  lassign $reference rx ry
  set template {}
  foreach sbox [[dict get $stacks $reference] getWires] {
    set cx [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
    set cy [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
    if {$cx != $rx || $cy != $ry} {
      continue
    }
    if {[$sbox isVia]} {
      lassign [$sbox getViaXY] vx vy
      set via [$sbox getBlockVia]
      set tech_via [$sbox getTechVia]
      lappend template [list via [expr {$via ne "NULL" ? $via : $tech_via}] [expr {$vx - $rx}] [expr {$vy - $ry}] \
        [$sbox getWireShapeType]]
    } elseif {[$sbox getWireShapeType] eq "DRCFILL"} {
      lappend template [list box [$sbox getTechLayer] [expr {[$sbox xMin] - $rx}] [expr {[$sbox yMin] - $ry}] \
        [expr {[$sbox xMax] - $rx}] [expr {[$sbox yMax] - $ry}]]
    }
  }
  if {[llength $template] < 5} {
    utl::error FLW 948 "rail feeds: the stack of $name at $reference has only [llength $template] shapes"
  }
  set swire [dict get $stacks $reference]
  set net_added 0
  foreach rail $rails {
    lassign $rail rx0 ry0 rx1 ry1
    set y [expr {($ry0 + $ry1) / 2}]
    foreach strap $straps {
      lassign $strap sx0 sy0 sx1 sy1
      if {$sx0 < $rx0 || $sx1 > $rx1 || $sy0 > $ry0 || $sy1 < $ry1} {
        continue
      }
      set x [expr {($sx0 + $sx1) / 2}]
      if {[dict exists $stacks "$x $y"] || [rf_inside_macro $x $y]} {
        continue
      }
      foreach shape $template {
        if {[lindex $shape 0] eq "via"} {
          lassign $shape - via dx dy type
          odb::dbSBox_create $swire $via [expr {$x + $dx}] [expr {$y + $dy}] $type
        } else {
          lassign $shape - layer x0 y0 x1 y1
          odb::dbSBox_create $swire $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}] DRCFILL
        }
      }
      incr net_added
    }
  }
  utl::info FLW 949 "rail feeds: $net_added via stacks added from M7 to M2 rails of $name ([llength $template] shapes each)"
  incr added $net_added
}
if {$added > $rf_max} {
  utl::error FLW 950 "rail feeds: $added is more than $rf_max; the grid is not what this step expects"
}

