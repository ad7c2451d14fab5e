# Adds a net with a 10 um wire on M8 over the tile, above its top routing layer M6, as a routed database would
# show a net that the router took too high.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set net [odb::dbNet_create $block case_high_net]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath [[[ord::get_db] getTech] findLayer M8] ROUTED
$encoder addPoint [expr {20 * $units}] [expr {20 * $units}]
$encoder addPoint [expr {30 * $units}] [expr {20 * $units}]
$encoder end
