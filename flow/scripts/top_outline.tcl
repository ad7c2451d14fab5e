# TOP OUTLINE
# The core is as tall as the tile array and the two strips of port buffers, so the bus runs from the die edge
# through its buffer straight onto the tiles' pins. Its west end holds the SRAM columns either side of the logic channel; it widens if the top's cells and SRAMs
# would fill more than 52% of the west end and the turn region together (the cells at synthesized area times
# 1.07 for scan and 1.2 for repair).
source $::env(RTI_FLOW)/top_geometry.tcl
set block [ord::get_db_block]
set db [ord::get_db]

set cell_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($db_units * $db_units)}]
  if {[$master getName] eq "fakeram7_64x256"} {
    set sram_area [expr {$sram_area + $area}]
  } elseif {[$master getType] ne "BLOCK"} {
    if {[regexp {^SDFHx([123])_ASAP7_75t_(.*)$} [$master getName] -> drive vt]} {
      set master [$db findMaster DFFHQNx${drive}_ASAP7_75t_$vt]
      set area [expr {[$master getWidth] * [$master getHeight] / double($db_units * $db_units)}]
    }
    set cell_area [expr {$cell_area + $area}]
  }
}

set sram_west [expr {2 * $sram_halo + 2 * $sram_w + $::env(RTI_SRAM_CHANNEL) + 6.0}]
set fill_west [expr {($cell_area * 1.07 * 1.2 + $sram_area) / (0.52 * $array_h) - $turn_w}]
set west_w [expr {$grid * ceil(max($sram_west, $fill_west) / $grid)}]
set width [expr {$grid * ceil((2 * $die_margin + $west_w + $array_w + $turn_w) / $grid)}]
set height [expr {$grid * ceil(($core_y1 + $core_y0) / $grid)}]
utl::info FLW 941 [format "top: cells %.1f um2, SRAMs %.1f um2, west end %.3f um (SRAM columns %.3f, 52%% fill %.3f)" \
  $cell_area $sram_area $west_w $sram_west $fill_west]
utl::info FLW 942 [format "top: tiles %.3f x %.3f um at pitch %.3f x %.3f, outline %.3f x %.3f um (%.2f:1)" \
  $tile_w $tile_h $pitch_x $pitch_y $width $height [expr {$width / $height}]]

if {[info exists ::env(RTI_DIE_AREA)] && $::env(RTI_DIE_AREA) ne ""} {
  lassign $::env(RTI_DIE_AREA) - - width height
  utl::info FLW 943 "top: frozen outline $width x $height um"
}
set ::env(DIE_AREA) [list 0 0 $width $height]
set ::env(CORE_AREA) [list $die_margin $core_y0 [expr {$width - $die_margin}] $core_y1]
