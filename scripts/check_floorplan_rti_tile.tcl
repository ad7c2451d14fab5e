# OUTLINE
# Width 0.048 n + 0.024 um, height on the 0.192 um grid, and room for the edge pins outside the core.
set width [$die dx]
set height [$die dy]
if {[$die xMin] != 0 || [$die yMin] != 0 || ($width - 24) % 48 || $height % 192} {
  fail "outline [um $width] x [um $height] um is not 0.048 n + 0.024 by a multiple of 0.192"
}
foreach margin [list [$core xMin] [$core yMin] [expr {$width - [$core xMax]}] [expr {$height - [$core yMax]}]] {
  if {$margin < 1000} {
    fail "core margin [um $margin] um is below 1 um"
  }
}

# UTILIZATION
set utilization [expr {$cell_area / ([um [$core dx]] * [um [$core dy]])}]
if {$utilization > [dict get $targets $level utilization]} {
  fail [format "utilization %.1f%% above %.0f%%" [expr {100 * $utilization}] [expr {100 * [dict get $targets $level utilization]}]]
}

# CHAIN EDGES
# Each input on the west edge, on M4 or M6 and on a track; its output on the east edge at the same height.
set checked 0
foreach port [$block getBTerms] {
  set name [$port getName]
  if {[$port getSigType] in {POWER GROUND} || ![regexp {^(lead|trail|index|scan|reset|scan_en)_in(\[[0-9]+\])?$} $name -> base index]} {
    continue
  }
  set partner [$block findBTerm "${base}_out$index"]
  set box [pin_box $port]
  set layer [pin_layer $port]
  lassign [centre $box] x y
  if {[$box xMin] != 0 || $layer ni {M4 M6} || ![on_track $layer $y]} {
    fail "$name at ([um $x], [um $y]) on $layer is not on a west-edge track of M4 or M6"
  }
  set other [pin_box $partner]
  if {[$other xMax] != $width || [pin_layer $partner] ne $layer || [$other yMin] != [$box yMin] || [$other yMax] != [$box yMax]} {
    fail "[$partner getName] is not on the east edge at the height and layer of $name"
  }
  incr checked
}

# RETURN BUS
# bus_in[b] north and bus_out[b] south at one x on an M5 track, and bit 63-b at the mirrored x.
for {set b 0} {$b < 64} {incr b} {
  set north [pin_box [$block findBTerm "bus_in\[$b\]"]]
  set south [pin_box [$block findBTerm "bus_out\[$b\]"]]
  set mirror [pin_box [$block findBTerm "bus_in\[[expr {63 - $b}]\]"]]
  lassign [centre $north] x
  lassign [centre $mirror] mirror_x
  if {[$north yMax] != $height || [pin_layer [$block findBTerm "bus_in\[$b\]"]] ne "M5" || ![on_track M5 $x]} {
    fail "bus_in\[$b\] is not on an M5 track of the north edge"
  }
  if {[$south yMin] != 0 || [lindex [centre $south] 0] != $x} {
    fail "bus_out\[$b\] is not on the south edge below bus_in\[$b\]"
  }
  if {$x + $mirror_x != $width} {
    fail "bus_in\[$b\] at [um $x] um does not mirror bit [expr {63 - $b}] at [um $mirror_x] um"
  }
  incr checked 2
}

# CLOCK AND HOLD
# Inside the tile on M6, on the vertical centre line, so that R0 and MY put them in the same place.
foreach name {core_clk hold} {
  set box [pin_box [$block findBTerm $name]]
  lassign [centre $box] x y
  if {[pin_layer [$block findBTerm $name]] ne "M6" || 2 * $x != $width || ![on_track M6 $y] || [$box xMin] == 0 || [$box yMin] == 0} {
    fail "$name at ([um $x], [um $y]) is not an M6 pin on the tile's centre line"
  }
  incr checked
}

# MACROS
if {$macro_area > 0} {
  fail "the tile holds macros"
}

append summary [format ", utilization %.1f%%, outline %.3f x %.3f um, %d pins checked" [expr {100 * $utilization}] [um $width] [um $height] $checked]
