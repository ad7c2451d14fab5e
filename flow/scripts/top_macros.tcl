source $::env(RTI_FLOW)/top_geometry.tcl
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($db_units)}]
set core_x1 [expr {[$core xMax] / double($db_units)}]

# TILE ARRAY
# The array ends one turn region short of the core's east edge. Tiles 0 to 7 run east along the south row in
# R0, and tiles 8 to 15 run back west along the north row in MY, so tile 15 - c sits above tile c and every
# hop and bus pin meets its partner at the same height or x across a channel.
set array_x0 [expr {$grid * floor(($core_x1 - $turn_w - $array_w) / $grid)}]
set north_y [expr {$tile_y0 + $pitch_y}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rti_tile"} {
    continue
  }
  regexp {\[([0-9]+)\\?\]} [$inst getName] -> k
  if {$k < 8} {
    set x [expr {$array_x0 + $k * $pitch_x}]
    place_macro -macro_name [$inst getName] -location [list $x $tile_y0] -orientation R0
  } else {
    set x [expr {$array_x0 + (15 - $k) * $pitch_x}]
    place_macro -macro_name [$inst getName] -location [list $x $north_y] -orientation MY
  }
}

# SRAM COLUMNS
# Vertex banks in the west column, mirrored so that their pins face east; ray banks in the east column in R0,
# pins facing west. The logic channel between them holds the intakes and bank control. Each column is two
# high, centred on the row channel.
set channel_y [expr {$tile_y0 + $tile_h + ($pitch_y - $tile_h) / 2}]
set low_y [expr {$grid * round(($channel_y - ($sram_gap + $sram_h) / 2) / $grid)}]
set west_x [expr {$grid * ceil(($core_x0 + $sram_halo) / $grid)}]
set east_x [expr {$grid * ceil(($west_x + $sram_w + $::env(RTI_SRAM_CHANNEL)) / $grid)}]
set places [dict create \
  u_vbank0 [list $west_x $low_y MY] \
  u_vbank1 [list $west_x [expr {$low_y + $sram_gap}] MY] \
  u_rbank0 [list $east_x $low_y R0] \
  u_rbank1 [list $east_x [expr {$low_y + $sram_gap}] R0]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_64x256"} {
    continue
  }
  set bank [lindex [split [$inst getName] ./] 0]
  if {![dict exists $places $bank]} {
    utl::error FLW 951 "SRAM [$inst getName] belongs to no planned bank"
  }
  lassign [dict get $places $bank] x y orientation
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
}
utl::info FLW 952 [format "top: array from x %.3f, SRAM columns at x %.3f and %.3f from y %.3f" $array_x0 $west_x $east_x $low_y]

# CHANNEL NETS
# Hops and bus bits between neighbouring tiles are wires only, 10 um across a channel that holds no cells, so
# repair leaves them alone. The turn from tile 7 to tile 8 may take repeaters in the turn region, except on
# the scan enable: it is constant in the functional mode, and repair fails on a constant net that a macro
# drives (RSZ-2007).
set channel_nets 0
foreach net [$block getNets] {
  set tiles_on_net {}
  set scan_enable 0
  foreach pin [$net getITerms] {
    if {[[[$pin getInst] getMaster] getName] ne "rti_tile"} {
      set tiles_on_net {}
      break
    }
    regexp {\[([0-9]+)\\?\]} [[$pin getInst] getName] -> k
    lappend tiles_on_net $k
    if {[string match scan_en_* [[$pin getMTerm] getName]]} {
      set scan_enable 1
    }
  }
  if {[llength $tiles_on_net] == 2 && [llength [$net getBTerms]] == 0 && ([lsort -integer $tiles_on_net] ne {7 8} || $scan_enable)} {
    $net setDoNotTouch 1
    incr channel_nets
  }
}
utl::info FLW 953 "top: $channel_nets channel nets kept as wires"
