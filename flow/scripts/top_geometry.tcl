# TOP GEOMETRY
# Sizes of the arrangement, from the tile and SRAM masters: two rows of eight tiles at a column pitch and a row
# pitch on the 0.192 um grid with channels of at most RTI_TILE_GAP, and two SRAM columns of two.
set grid 0.192
set db_units [[ord::get_db_block] getDbUnitsPerMicron]
set tile_master [[ord::get_db] findMaster rti_tile]
set sram_master [[ord::get_db] findMaster fakeram7_64x256]
set tile_w [expr {[$tile_master getWidth] / double($db_units)}]
set tile_h [expr {[$tile_master getHeight] / double($db_units)}]
set sram_w [expr {[$sram_master getWidth] / double($db_units)}]
set sram_h [expr {[$sram_master getHeight] / double($db_units)}]
set pitch_x [expr {$grid * floor(($tile_w + $::env(RTI_TILE_GAP)) / $grid)}]
set pitch_y [expr {$grid * floor(($tile_h + $::env(RTI_TILE_GAP)) / $grid)}]
set array_w [expr {7 * $pitch_x + $tile_w}]
set array_h [expr {$pitch_y + $tile_h}]
set turn_w [expr {$grid * ceil($::env(RTI_TURN_WIDTH) / $grid)}]
set sram_halo [expr {11 * $grid}]
set sram_gap [expr {$grid * ceil(($sram_h + 1.0) / $grid)}]

# The core starts on a row boundary. Six rows below the south row and six above the north row hold the
# return bus's port buffers straight under and over its pins; the tiles start on the next 0.192 um step.
set die_margin [expr {15 * $grid}]
set row_h 0.270
set strip [expr {6 * $row_h}]
set core_y0 [expr {12 * $row_h}]
set tile_y0 [expr {$grid * ceil(($core_y0 + $strip) / $grid)}]
set core_y1 [expr {$core_y0 + $row_h * ceil(($tile_y0 + $array_h + $strip - $core_y0) / $row_h - 1e-6)}]
