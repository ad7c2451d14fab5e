# ORFS sources this file inside a procedure, so the names that the procedures below use are made global.
global block tech units width depth
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set units [$block getDbUnitsPerMicron]
set width [expr {[[$block getDieArea] dx] / double($units)}]
set height [expr {[[$block getDieArea] dy] / double($units)}]

proc um {value} {
  global units
  return [expr {$value / double($units)}]
}

# Track positions of a layer along its routing direction, in um
proc tracks {layer} {
  global block tech
  set grid [$block findTrackGrid [$tech findLayer $layer]]
  if {[[$tech findLayer $layer] getDirection] eq "HORIZONTAL"} {
    set positions [$grid getGridY]
  } else {
    set positions [$grid getGridX]
  }
  return [lmap position $positions {um $position}]
}

# Bands of a layer taken by supply straps, widened by the pin's half width and the spacing
proc strap_bands {layer keep} {
  global block
  set bands {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} {
          continue
        }
        if {[[$box getTechLayer] getDirection] eq "HORIZONTAL"} {
          lappend bands [list [expr {[um [$box yMin]] - $keep}] [expr {[um [$box yMax]] + $keep}]]
        } else {
          lappend bands [list [expr {[um [$box xMin]] - $keep}] [expr {[um [$box xMax]] + $keep}]]
        }
      }
    }
  }
  return $bands
}

proc is_free {position bands} {
  foreach band $bands {
    if {$position > [lindex $band 0] && $position < [lindex $band 1]} {
      return 0
    }
  }
  return 1
}

# Spread count pins evenly over a list of free positions
proc spread {positions count} {
  set last [expr {[llength $positions] - 1}]
  if {$count > [llength $positions]} {
    utl::error FLW 911 "$count pins do not fit on [llength $positions] free tracks"
  }
  set chosen {}
  for {set i 0} {$i < $count} {incr i} {
    lappend chosen [lindex $positions [expr {round($i * $last / double($count - 1))}]]
  }
  return $chosen
}

# PIN SIZES
# Edge pins reach 0.24 um into the tile, which meets the minimum area of M4 to M6.
set depth 0.240
set m4_pin [list $depth 0.024]
set m5_pin [list 0.024 $depth]
set m6_pin [list $depth 0.032]

# CHAIN EDGES
# Inputs on the west edge, outputs on the east edge at the same heights, so that both orientations meet their
# neighbours. The leading group and the control pins use M4, the trailing group M6. Pins keep 2 um from the
# corners.
set low 2.0
set high [expr {$height - 2.0}]
set m4_free {}
foreach y [tracks M4] {
  if {$y > $low && $y < $high} {
    lappend m4_free $y
  }
}
set m6_bands [strap_bands M6 0.048]
set m6_free {}
foreach y [tracks M6] {
  if {$y > $low && $y < $high && [is_free $y $m6_bands]} {
    lappend m6_free $y
  }
}

# The scan chain pins sit at the quarter heights where their chains start and end; the other control pins and
# the scan enable sit at the middle of the edge.
set lead_bits 0
while {[$block findBTerm "lead_in\[$lead_bits\]"] ne "NULL"} {
  incr lead_bits
}
set middle {reset index[0] index[1] index[2] index[3] scan_en}
set m4_count [expr {$lead_bits + 4 + [llength $middle]}]
set special {}
for {set k 0} {$k < 4} {incr k} {
  dict set special [expr {round(($k + 0.5) * $m4_count / 4.0)}] "scan\[$k\]"
}
set centre [expr {$m4_count / 2 - [llength $middle] / 2}]
foreach name $middle {
  while {[dict exists $special $centre]} {
    incr centre
  }
  dict set special $centre $name
  incr centre
}

set m4_order {}
set bit 0
for {set i 0} {$i < $m4_count} {incr i} {
  if {[dict exists $special $i]} {
    lappend m4_order [dict get $special $i]
  } else {
    lappend m4_order "lead\[$bit\]"
    incr bit
  }
}

proc edge_pair {name layer y size} {
  global width depth
  regexp {^([a-z_]+)(\[[0-9]+\])?$} $name -> base index
  if {$base eq "reset"} {
    set input reset_in
    set output reset_out
  } else {
    set input "${base}_in$index"
    set output "${base}_out$index"
  }
  place_pin -pin_name $input -layer $layer -location [list [expr {$depth / 2}] $y] -pin_size $size
  place_pin -pin_name $output -layer $layer -location [list [expr {$width - $depth / 2}] $y] -pin_size $size
}

foreach name $m4_order y [spread $m4_free [llength $m4_order]] {
  edge_pair $name M4 $y $m4_pin
}

set trail_bits 0
while {[$block findBTerm "trail_in\[$trail_bits\]"] ne "NULL"} {
  incr trail_bits
}
set bit 0
foreach y [spread $m6_free $trail_bits] {
  edge_pair "trail\[$bit\]" M6 $y $m6_pin
  incr bit
}

# RETURN BUS
# bus_in[b] on the north edge and bus_out[b] on the south edge share an x position on M5. Bit 63-b mirrors
# bit b about the centre line, which the tile width keeps on an M5 track. The 64 positions spread over the
# middle 80% of the width, on tracks whose mirror is free of straps too.
set m5_bands [strap_bands M5 0.036]
set left_free {}
foreach x [tracks M5] {
  if {$x < $width / 2 - 0.1 && [is_free $x $m5_bands] && [is_free [expr {$width - $x}] $m5_bands]} {
    lappend left_free $x
  }
}
set step [expr {0.8 * $width / 64}]
set last -1
for {set b 0} {$b < 32} {incr b} {
  set target [expr {$width / 2 - (31.5 - $b) * $step}]
  set best ""
  foreach x $left_free {
    if {$x > $last && ($best eq "" || abs($x - $target) < abs($best - $target))} {
      set best $x
    }
  }
  set last $best
  set mirror [expr {$width - $best}]
  set partner [expr {63 - $b}]
  place_pin -pin_name "bus_in\[$b\]" -layer M5 -location [list $best [expr {$height - $depth / 2}]] -pin_size $m5_pin
  place_pin -pin_name "bus_out\[$b\]" -layer M5 -location [list $best [expr {$depth / 2}]] -pin_size $m5_pin
  place_pin -pin_name "bus_in\[$partner\]" -layer M5 -location [list $mirror [expr {$height - $depth / 2}]] -pin_size $m5_pin
  place_pin -pin_name "bus_out\[$partner\]" -layer M5 -location [list $mirror [expr {$depth / 2}]] -pin_size $m5_pin
}

# CLOCK AND HOLD
# Both pins lie on the vertical centre line, inside the tile on M6, so they fall in the same place in R0 and MY
# and the top's clock tree ends at the same point over every tile. They are 1.92 um long to give the top's
# router thirty M7 tracks over each of them.
set centre_y ""
foreach y $m6_free {
  if {$centre_y eq "" || abs($y - $height / 2) < abs($centre_y - $height / 2)} {
    set centre_y $y
  }
}
set hold_y [lindex $m6_free [expr {[lsearch -exact $m6_free $centre_y] - 4}]]
place_pin -pin_name core_clk -layer M6 -location [list [expr {$width / 2}] $centre_y] -pin_size {1.920 0.032}
place_pin -pin_name hold -layer M6 -location [list [expr {$width / 2}] $hold_y] -pin_size {1.920 0.032}
