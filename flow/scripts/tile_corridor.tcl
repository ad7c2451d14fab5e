# M6 CORRIDOR OVER THE CLOCK AND HOLD PINS
# The top reaches the tile's clock and hold pins, at the tile's centre on M6, with M7 stubs from the row
# channel: from the north edge in the south row (R0) and from the south edge in the north row (MY). The top's
# global router takes M7 as blocked wherever the tile's abstract has an M6 obstruction, so the tile keeps a
# corridor free of its own M6 wiring along the vertical centre line, over the whole height, and the abstract
# leaves it out of the M6 obstruction (tile_abstract.tcl). Only a window around the two pins stays open, where
# the tile's own clock and hold nets reach the pins from below. M6 here runs east-west, so a net that crosses
# the corridor drops to M4 for its width.
# ORFS sources this file inside a procedure: the names below are made global.
global block units
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]
set m6 [$tech findLayer M6]
set die [$block getDieArea]
set half [expr {round($::env(RTI_CORRIDOR_WIDTH) / 2.0 * $units)}]
set margin [expr {round($::env(RTI_CORRIDOR_WINDOW) * $units)}]
set centre [expr {([$die xMin] + [$die xMax]) / 2}]
set x0 [expr {$centre - $half}]
set x1 [expr {$centre + $half}]

set window ""
foreach name {core_clk hold} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 905 "tile corridor: no port $name"
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] ne "M6"} {
        utl::error FLW 906 "tile corridor: port $name is not on M6"
      }
      if {[$box xMin] - $margin < $x0 || [$box xMax] + $margin > $x1} {
        utl::error FLW 907 "tile corridor: port $name does not lie inside the corridor"
      }
      if {$window eq ""} {
        set window [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      lassign $window wx0 wy0 wx1 wy1
      set window [list [expr {min($wx0, [$box xMin])}] [expr {min($wy0, [$box yMin])}] \
        [expr {max($wx1, [$box xMax])}] [expr {max($wy1, [$box yMax])}]]
    }
  }
}
lassign $window wx0 wy0 wx1 wy1
set wx0 [expr {$wx0 - $margin}]
set wy0 [expr {$wy0 - $margin}]
set wx1 [expr {$wx1 + $margin}]
set wy1 [expr {$wy1 + $margin}]

# Four routing blockages: below and above the window over the corridor's width, and either side of it.
set pieces [list \
  [list $x0 [$die yMin] $x1 $wy0] \
  [list $x0 $wy1 $x1 [$die yMax]] \
  [list $x0 $wy0 $wx0 $wy1] \
  [list $wx1 $wy0 $x1 $wy1]]
foreach piece $pieces {
  odb::dbObstruction_create $block $m6 {*}$piece
}
utl::info FLW 908 [format "tile corridor: M6 kept free over x %.3f to %.3f um, window %.3f to %.3f um high" \
  [expr {$x0 / double($units)}] [expr {$x1 / double($units)}] [expr {$wy0 / double($units)}] [expr {$wy1 / double($units)}]]
