proc pin_centre {pin} {
  return [centre [$pin getBBox]]
}

# OUTLINE
set ratio [expr {double([$die dx]) / [$die dy]}]
if {[$die xMin] != 0 || [$die yMin] != 0 || $ratio < 3.5 || $ratio > 4.5} {
  fail [format "outline %.3f x %.3f um is not about 4:1 (%.2f)" [um [$die dx]] [um [$die dy]] $ratio]
}

# TILE ARRAY
# Tiles 0 to 7 in R0 along the south row going east, tiles 8 to 15 in MY along the north row going west,
# tile 15 - c above tile c, origins on the 0.192 um grid and channels of at most 10 um.
set tiles {}
set srams {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "rti_tile"} {
    regexp {\[([0-9]+)\\?\]} [$inst getName] -> k
    dict set tiles $k $inst
  } elseif {$master eq "fakeram7_64x256"} {
    lappend srams $inst
  }
}
if {[dict size $tiles] != 16} {
  fail "[dict size $tiles] tiles placed, not 16"
}
set array {}
foreach k [lsort -integer [dict keys $tiles]] {
  set inst [dict get $tiles $k]
  set box [$inst getBBox]
  set row [expr {$k < 8 ? "south" : "north"}]
  set column [expr {$k < 8 ? $k : 15 - $k}]
  set orient [expr {$k < 8 ? "R0" : "MY"}]
  if {[$inst getOrient] ne $orient} {
    fail "tile $k is in [$inst getOrient], not $orient"
  }
  if {[$box xMin] % 192 || [$box yMin] % 192} {
    fail "tile $k origin is off the 0.192 um grid"
  }
  if {![llength $array]} {
    set array [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  lassign $array array_x0 array_y0 array_x1 array_y1
  set array [list [expr {min($array_x0, [$box xMin])}] [expr {min($array_y0, [$box yMin])}] \
    [expr {max($array_x1, [$box xMax])}] [expr {max($array_y1, [$box yMax])}]]
  dict set column_x $row $column [$box xMin]
  dict set row_y $row $column [$box yMin]
}
foreach row {south north} {
  if {[llength [lsort -unique [dict values [dict get $row_y $row]]]] != 1} {
    fail "the $row row's tiles are not at one height"
  }
  for {set c 1} {$c < 8} {incr c} {
    set gap [expr {[dict get $column_x $row $c] - [dict get $column_x $row [expr {$c - 1}]] - [[[dict get $tiles 0] getBBox] getDX]}]
    if {$gap <= 0 || $gap > 10000} {
      fail "the $row row's channel before column $c is [um $gap] um"
    }
  }
}
for {set c 0} {$c < 8} {incr c} {
  if {[dict get $column_x south $c] != [dict get $column_x north $c]} {
    fail "tiles $c and [expr {15 - $c}] are not in one column"
  }
}
set row_gap [expr {[dict get $row_y north 0] - [dict get $row_y south 0] - [[[dict get $tiles 0] getBBox] getDY]}]
if {$row_gap <= 0 || $row_gap > 10000} {
  fail "the row channel is [um $row_gap] um"
}

# HOPS
# Every output of tile k meets the same input of tile k+1 at the same height; across the turn (7 to 8) both
# face east and differ by the row pitch exactly.
set hop_pins 0
set row_pitch [expr {[dict get $row_y north 0] - [dict get $row_y south 0]}]
for {set k 0} {$k < 15} {incr k} {
  set from [dict get $tiles $k]
  set to [dict get $tiles [expr {$k + 1}]]
  foreach pin [$from getITerms] {
    set name [[$pin getMTerm] getName]
    if {![regexp {^(lead|trail|index|scan|reset|scan_en)_out(\[[0-9]+\])?$} $name -> base index]} {
      continue
    }
    lassign [pin_centre $pin] out_x out_y
    lassign [pin_centre [$to findITerm "${base}_in$index"]] in_x in_y
    set offset [expr {$k == 7 ? $in_y - $out_y - $row_pitch : $in_y - $out_y}]
    if {$offset != 0} {
      fail "tile $k $name and tile [expr {$k + 1}] ${base}_in$index are [um $offset] um apart in height"
    }
    incr hop_pins
  }
}

# RETURN BUS
# Bit j of column c: lsu_in above north bus_in[63-j], north bus_out[63-j] above south bus_in[j], south
# bus_out[j] above lsu_out, all at one x.
for {set c 0} {$c < 8} {incr c} {
  set north [dict get $tiles [expr {15 - $c}]]
  set south [dict get $tiles $c]
  for {set j 0} {$j < 64} {incr j} {
    set bit [expr {$c * 64 + $j}]
    set xs [list \
      [lindex [centre [pin_box [$block findBTerm "lsu_in\[$bit\]"]]] 0] \
      [lindex [pin_centre [$north findITerm "bus_in\[[expr {63 - $j}]\]"]] 0] \
      [lindex [pin_centre [$north findITerm "bus_out\[[expr {63 - $j}]\]"]] 0] \
      [lindex [pin_centre [$south findITerm "bus_in\[$j\]"]] 0] \
      [lindex [pin_centre [$south findITerm "bus_out\[$j\]"]] 0] \
      [lindex [centre [pin_box [$block findBTerm "lsu_out\[$bit\]"]]] 0]]
    if {[llength [lsort -unique $xs]] != 1} {
      fail "return bus bit $bit runs through x positions [lmap x $xs {um $x}]"
    }
    if {[[pin_box [$block findBTerm "lsu_in\[$bit\]"]] yMax] != [$die yMax] || [[pin_box [$block findBTerm "lsu_out\[$bit\]"]] yMin] != 0} {
      fail "lsu_in\[$bit\] or lsu_out\[$bit\] is not on its edge"
    }
  }
}

# SRAM COLUMNS
# Two columns of two, the west one in MY and the east one in R0 so that both face the logic channel between
# them, centred on the row channel.
if {[llength $srams] != 4} {
  fail "[llength $srams] SRAMs placed, not 4"
}
set sram_area 0
set sram_low ""
set sram_high ""
foreach sram $srams {
  set box [$sram getBBox]
  set sram_area [expr {$sram_area + [um [$box getDX]] * [um [$box getDY]]}]
  dict lappend columns [$box xMin] [$sram getOrient]
  set sram_low [expr {$sram_low eq "" ? [$box yMin] : min($sram_low, [$box yMin])}]
  set sram_high [expr {$sram_high eq "" ? [$box yMax] : max($sram_high, [$box yMax])}]
  if {[$box xMin] % 192 || [$box yMin] % 192} {
    fail "SRAM [$sram getName] origin is off the 0.192 um grid"
  }
}
set column_list [lsort -integer [dict keys $columns]]
if {[llength $column_list] != 2 || [lsort -unique [dict get $columns [lindex $column_list 0]]] ne "MY" || [lsort -unique [dict get $columns [lindex $column_list 1]]] ne "R0"} {
  fail "SRAMs are not in a west MY column and an east R0 column: $columns"
}
set channel_y [expr {[dict get $row_y south 0] + [[[dict get $tiles 0] getBBox] getDY] + $row_gap / 2}]
if {abs(($sram_low + $sram_high) / 2 - $channel_y) > 1000} {
  fail "the SRAM stack is not centred on the row channel"
}

# UTILIZATION AND KEEP-OUTS
# The top's own cells and the SRAMs over the core less the tile array and its channels. The tile rows and
# their column channels hold no cells; the row channel holds only buffers, inverters, taps, the hold register
# and, once the layout is finished, filler and decap cells, which hold no logic.
lassign $array array_x0 array_y0 array_x1 array_y1
set free_area [expr {[um [$core dx]] * [um [$core dy]] - [um [expr {$array_x1 - $array_x0}]] * [um [expr {$array_y1 - $array_y0}]]}]
set utilization [expr {($cell_area + $sram_area) / $free_area}]
if {$utilization > [dict get $targets $level utilization]} {
  fail [format "utilization %.1f%% above 52%%" [expr {100 * $utilization}]]
}
# The register that drives the tiles' hold pins is meant to sit in the row channel.
set hold_register ""
set net [[[dict get $tiles 0] findITerm hold] getNet]
while {$net ne "NULL" && $hold_register eq ""} {
  set driver ""
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      set driver [$pin getInst]
    }
  }
  if {$driver eq ""} {
    break
  } elseif {[string match SDFH* [[$driver getMaster] getName]]} {
    set hold_register $driver
  } else {
    set net [[$driver findITerm A] getNet]
  }
}
set south_top [expr {[dict get $row_y south 0] + [[[dict get $tiles 0] getBBox] getDY]}]
set north_bottom [dict get $row_y north 0]
set in_bands 0
set in_channel 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    continue
  }
  lassign [centre [$inst getBBox]] x y
  if {$x < $array_x0 || $x > $array_x1 || $y < $array_y0 || $y > $array_y1} {
    continue
  }
  if {$y < $south_top || $y > $north_bottom} {
    incr in_bands
  } elseif {![regexp {^(BUF|INV|CKINV|HB|TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]] && $inst ne $hold_register} {
    incr in_channel
  }
}
if {$in_bands} {
  fail "$in_bands cells lie in the tile rows or their column channels"
}
if {$in_channel} {
  fail "$in_channel cells other than buffers lie in the row channel"
}

# PORT SIDES
# Ray and vertex ports on the west edge below the SRAM stack, hit ports above it, the slave, clocks, resets
# and scan beside it; the return bus on the north and south edges as checked above.
foreach port [$block getBTerms] {
  set name [$port getName]
  if {[$port getSigType] in {POWER GROUND} || [string match lsu_* $name]} {
    continue
  }
  set box [pin_box $port]
  lassign [centre $box] x y
  if {[string match ray_* $name] || [string match vtx_* $name]} {
    set band [list [$core yMin] $sram_low]
  } elseif {[string match hit_* $name]} {
    set band [list $sram_high [$core yMax]]
  } else {
    set band [list [expr {$sram_low - 1000}] [expr {$sram_high + 1000}]]
  }
  if {[$box xMin] != 0 || $y < [lindex $band 0] || $y > [lindex $band 1] || [pin_layer $port] ni {M4 M6}} {
    fail "$name at ([um $x], [um $y]) on [pin_layer $port] is outside its band of the west edge"
  }
}

# ARRAY CHAINS
# scan_in[k] reaches tile 0, each tile's scan_out[k] the next tile's scan_in[k], and tile 15's the port
# scan_out[k]; scan_en runs the same way through scan_en_in and scan_en_out.
proc reaches {net} {
  set found {}
  foreach load [chain_loads $net] {
    lassign $load kind object
    if {$kind eq "macro"} {
      regexp {\[([0-9]+)\\?\]} [[$object getInst] getName] -> k
      lappend found "tile$k/[[$object getMTerm] getName]"
    } elseif {$kind eq "port"} {
      lappend found $object
    }
  }
  return $found
}
foreach chain {0 1 2 3 en} {
  set in [expr {$chain eq "en" ? "scan_en_in" : "scan_in\[$chain\]"}]
  set out [expr {$chain eq "en" ? "scan_en_out" : "scan_out\[$chain\]"}]
  set port [expr {$chain eq "en" ? "scan_en" : "scan_in\[$chain\]"}]
  set target [reaches [[$block findBTerm $port] getNet]]
  if {[lsearch -exact $target "tile0/$in"] < 0} {
    fail "$port does not reach tile 0's $in"
  }
  for {set k 0} {$k < 16} {incr k} {
    set net [[[dict get $tiles $k] findITerm $out] getNet]
    set expected [expr {$k < 15 ? "tile[expr {$k + 1}]/$in" : ($chain eq "en" ? "" : "scan_out\[$chain\]")}]
    if {$expected ne "" && ($net eq "NULL" || [lsearch -exact [reaches $net] $expected] < 0)} {
      fail "tile $k $out does not reach $expected"
    }
  }
}

append summary [format ", utilization %.1f%% of %.0f um2, outline %.3f x %.3f um, %d hop pins checked" \
  [expr {100 * $utilization}] $free_area [um [$die dx]] [um [$die dy]] $hop_pins]
