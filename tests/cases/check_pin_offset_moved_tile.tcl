# Moves u_tile[4] one M4 track north, off the heights of tiles 3 and 5 in the south row.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rti_tile" && [regexp {\[4\\?\]} [$inst getName]]} {
    set tile $inst
  }
}
set tracks [[$block findTrackGrid [[[ord::get_db] getTech] findLayer M4]] getGridY]
set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
lassign [$tile getLocation] x y
$tile setPlacementStatus PLACED
$tile setLocation $x [expr {$y + $pitch}]
