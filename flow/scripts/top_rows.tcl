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
