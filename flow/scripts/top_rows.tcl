# ROWS OUTSIDE THE ARRAY
# The tile array and its channels carry routing only. They keep no rows, so no rails, taps or grid vias sit in
# the channels where the hops cross, and a hard blockage keeps the placer out. Every row is cut back to its
# parts west and east of the array.
set block [ord::get_db_block]
set array_x0 ""
set array_x1 ""
set array_y0 ""
set array_y1 ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rti_tile"} {
    set box [$inst getBBox]
    set array_x0 [expr {$array_x0 eq "" ? [$box xMin] : min($array_x0, [$box xMin])}]
    set array_x1 [expr {$array_x1 eq "" ? [$box xMax] : max($array_x1, [$box xMax])}]
    set array_y0 [expr {$array_y0 eq "" ? [$box yMin] : min($array_y0, [$box yMin])}]
    set array_y1 [expr {$array_y1 eq "" ? [$box yMax] : max($array_y1, [$box yMax])}]
  }
}
odb::dbBlockage_create $block $array_x0 $array_y0 $array_x1 $array_y1
set halo [expr {round($::env(MACRO_ROWS_HALO_X) * [$block getDbUnitsPerMicron])}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] <= $array_x0 - $halo || [$box xMin] >= $array_x1 + $halo} {
    continue
  }
  set name [$row getName]
  set site [$row getSite]
  set site_w [$site getWidth]
  set orient [$row getOrient]
  set y [$box yMin]
  set x0 [$box xMin]
  set x1 [$box xMax]
  odb::dbRow_destroy $row
  set west_sites [expr {($array_x0 - $halo - $x0) / $site_w}]
  if {$west_sites > 0} {
    odb::dbRow_create $block ${name}_west $site $x0 $y $orient HORIZONTAL $west_sites $site_w
  }
  set east_start [expr {$x0 + $site_w * int(ceil(($array_x1 + $halo - $x0) / double($site_w)))}]
  set east_sites [expr {($x1 - $east_start) / $site_w}]
  if {$east_sites > 0} {
    odb::dbRow_create $block ${name}_east $site $east_start $y $orient HORIZONTAL $east_sites $site_w
  }
}

# TAPS
tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)
