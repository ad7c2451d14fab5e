# ROWS AND BLOCKAGES
# The tile rows and their column channels keep no rows and a hard blockage, so no rails, taps or grid vias sit
# where the hops cross. The row channel keeps its rows under a soft blockage: the placer leaves it empty, and
# the clock tree and the repeaters of the hold distribution may use it. The strips above and below the array
# stay open for the return bus's port buffers.
set block [ord::get_db_block]
set bands {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rti_tile"} {
    set box [$inst getBBox]
    set row [expr {[$inst getOrient] eq "R0" ? "south" : "north"}]
    if {![dict exists $bands $row]} {
      dict set bands $row [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lassign [dict get $bands $row] x0 y0 x1 y1
    dict set bands $row [list [expr {min($x0, [$box xMin])}] $y0 [expr {max($x1, [$box xMax])}] $y1]
  }
}
dict for {row band} $bands {
  odb::dbBlockage_create $block {*}$band
}
lassign [dict get $bands south] x0 - x1 channel_y0
lassign [dict get $bands north] - channel_y1
set soft [odb::dbBlockage_create $block $x0 $channel_y0 $x1 $channel_y1]
$soft setSoft

# The turn region holds no logic of its own, so it gets a soft blockage too. Without one the placer's routability
# passes diverged once the turn was 60 um wide.
set core [$block getCoreArea]
set turn [odb::dbBlockage_create $block $x1 [$core yMin] [$core xMax] [$core yMax]]
$turn setSoft

set halo [expr {round($::env(MACRO_ROWS_HALO_X) * [$block getDbUnitsPerMicron])}]
foreach row [$block getRows] {
  set box [$row getBBox]
  set in_band 0
  dict for {name band} $bands {
    lassign $band band_x0 band_y0 band_x1 band_y1
    if {[$box yMax] > $band_y0 && [$box yMin] < $band_y1 && [$box xMax] > $band_x0 - $halo && [$box xMin] < $band_x1 + $halo} {
      set in_band 1
    }
  }
  if {!$in_band} {
    continue
  }
  set name [$row getName]
  set site [$row getSite]
  set site_w [$site getWidth]
  set orient [$row getOrient]
  set y [$box yMin]
  set row_x0 [$box xMin]
  set row_x1 [$box xMax]
  odb::dbRow_destroy $row
  set west_sites [expr {($x0 - $halo - $row_x0) / $site_w}]
  if {$west_sites > 0} {
    odb::dbRow_create $block ${name}_west $site $row_x0 $y $orient HORIZONTAL $west_sites $site_w
  }
  set east_start [expr {$row_x0 + $site_w * int(ceil(($x1 + $halo - $row_x0) / double($site_w)))}]
  set east_sites [expr {($row_x1 - $east_start) / $site_w}]
  if {$east_sites > 0} {
    odb::dbRow_create $block ${name}_east $site $east_start $y $orient HORIZONTAL $east_sites $site_w
  }
}

# TAPS
tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# HOLD REGISTER
# The register that drives every tile's hold pin sits at the middle of the row channel, with its output
# inverter, so that the farthest tile is half the array away (about 540 um, not 1,000 um from the west end).
# The request reaches it from the result stage in the same cycle.
proc driver_of {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return [$pin getInst]
    }
  }
  return ""
}
set chain {}
set pin ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rti_tile"} {
    set pin [$inst findITerm hold]
    break
  }
}
set driver [driver_of [$pin getNet]]
while {$driver ne "" && [regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
  lappend chain $driver
  set driver [driver_of [[$driver findITerm A] getNet]]
}
if {$driver eq "" || ![string match SDFH* [[$driver getMaster] getName]]} {
  utl::error FLW 971 "no register drives the tiles' hold pins"
}
lappend chain $driver

set centre_x [expr {($x0 + $x1) / 2}]
set centre_y [expr {($channel_y0 + $channel_y1) / 2}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] <= $centre_y && [$box yMax] > $centre_y && [$box xMin] < $centre_x && [$box xMax] > $centre_x} {
    set hold_row $row
  }
}
set row_box [$hold_row getBBox]
set site_w [[$hold_row getSite] getWidth]
set taken {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box yMin] == [$row_box yMin] && [$inst isPlaced]} {
    lappend taken [list [$box xMin] [$box xMax]]
  }
}
set x [expr {[$row_box xMin] + $site_w * (($centre_x - [$row_box xMin]) / $site_w)}]
# Repair may upsize the fixed cells in place, so each keeps 3 um free beside it.
set units [$block getDbUnitsPerMicron]
foreach inst $chain {
  set cell_w [[$inst getMaster] getWidth]
  set free 0
  while {!$free} {
    set free 1
    foreach span $taken {
      if {$x < [lindex $span 1] && $x + $cell_w > [lindex $span 0]} {
        set free 0
        set x [expr {[$row_box xMin] + $site_w * int(ceil(([lindex $span 1] - [$row_box xMin]) / double($site_w)))}]
      }
    }
  }
  $inst setOrient [$hold_row getOrient]
  $inst setLocation $x [$row_box yMin]
  $inst setPlacementStatus FIRM
  lappend taken [list $x [expr {$x + $cell_w + 3 * $units}]]
  utl::info FLW 972 [format "top: %s fixed at (%.3f, %.3f)" [$inst getName] [expr {$x / double($units)}] [expr {[$row_box yMin] / double($units)}]]
}
