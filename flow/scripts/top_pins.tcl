# ORFS sources this file inside a procedure, so the names that the procedures below use are made global.
global block tech units depth
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set units [$block getDbUnitsPerMicron]
set width [expr {[[$block getDieArea] dx] / double($units)}]
set height [expr {[[$block getDieArea] dy] / double($units)}]
set depth 0.240

proc tracks {layer low high} {
  global block tech units
  set grid [$block findTrackGrid [$tech findLayer $layer]]
  set found {}
  foreach position [$grid getGridY] {
    set y [expr {$position / double($units)}]
    if {$y > $low && $y < $high} {
      lappend found $y
    }
  }
  return $found
}

# Places ports evenly over the west edge's tracks of one layer between two heights
proc west_edge {ports layer low high size} {
  global depth
  set free [tracks $layer $low $high]
  set count [llength $ports]
  if {$count > [llength $free]} {
    utl::error FLW 961 "$count pins do not fit on the west edge's $layer tracks between $low and $high um"
  }
  set last [expr {[llength $free] - 1}]
  for {set i 0} {$i < $count} {incr i} {
    set y [lindex $free [expr {$count > 1 ? round($i * $last / double($count - 1)) : $last / 2}]]
    place_pin -pin_name [lindex $ports $i] -layer $layer -location [list [expr {$depth / 2}] $y] -pin_size $size
  }
}

proc bus {name count} {
  set ports {}
  for {set i 0} {$i < $count} {incr i} {
    lappend ports "$name\[$i\]"
  }
  return $ports
}

# RETURN BUS
# lsu_in[c*64+j] enters on the north edge straight above bus_in[63-j] of north tile 15-c, and lsu_out[c*64+j]
# leaves on the south edge straight below bus_out[j] of south tile c, both on M5.
set tiles {}
set sram_low ""
set sram_high ""
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "rti_tile"} {
    regexp {\[([0-9]+)\\?\]} [$inst getName] -> k
    dict set tiles $k $inst
  } elseif {$master eq "fakeram7_64x256"} {
    set box [$inst getBBox]
    set sram_low [expr {$sram_low eq "" ? [$box yMin] : min($sram_low, [$box yMin])}]
    set sram_high [expr {$sram_high eq "" ? [$box yMax] : max($sram_high, [$box yMax])}]
  }
}
for {set c 0} {$c < 8} {incr c} {
  for {set j 0} {$j < 64} {incr j} {
    set north [[dict get $tiles [expr {15 - $c}]] findITerm "bus_in\[[expr {63 - $j}]\]"]
    set south [[dict get $tiles $c] findITerm "bus_out\[$j\]"]
    set north_box [$north getBBox]
    set south_box [$south getBBox]
    set north_x [expr {([$north_box xMin] + [$north_box xMax]) / 2.0 / $units}]
    set south_x [expr {([$south_box xMin] + [$south_box xMax]) / 2.0 / $units}]
    set bit [expr {$c * 64 + $j}]
    place_pin -pin_name "lsu_in\[$bit\]" -layer M5 -location [list $north_x [expr {$height - $depth / 2}]] -pin_size [list 0.024 $depth]
    place_pin -pin_name "lsu_out\[$bit\]" -layer M5 -location [list $south_x [expr {$depth / 2}]] -pin_size [list 0.024 $depth]
  }
}

# WEST EDGE
# Ray and vertex ports below the SRAM stack, hit ports above it, and the AHB-Lite slave, clocks, resets and
# scan over its height, with the clocks at its middle.
set core [$block getCoreArea]
set core_low [expr {[$core yMin] / double($units) + 1.0}]
set core_high [expr {[$core yMax] / double($units) - 1.0}]
set sram_low [expr {$sram_low / double($units) - 1.0}]
set sram_high [expr {$sram_high / double($units) + 1.0}]
set m4_pin [list $depth 0.024]
set m6_pin [list $depth 0.032]

west_edge [concat ray_valid ray_ready [bus ray_data 256]] M4 $core_low $sram_low $m4_pin
west_edge [concat vtx_valid vtx_ready [bus vtx_data 256]] M6 $core_low $sram_low $m6_pin
west_edge [concat hit_valid hit_ready [bus hit_data 128]] M4 $sram_high $core_high $m4_pin

set ahb [concat ahb_hsel [bus ahb_haddr 8] [bus ahb_htrans 2] ahb_hwrite [bus ahb_hsize 3] [bus ahb_hwdata 32] \
  ahb_hready [bus ahb_hrdata 32] ahb_hreadyout ahb_hresp]
set scan [concat scan_en [bus scan_in 7] [bus scan_out 7]]
set half [expr {[llength $ahb] / 2}]
set middle [concat [lrange $ahb 0 $half-1] fabric_rst_n fabric_clk core_clk core_rst_n $scan [lrange $ahb $half end]]
west_edge $middle M4 $sram_low $sram_high $m4_pin

# GRID VIAS
# The grid's generated V6 arrays take the DRC deck's 45 nm cut spacing (grid_via_spacing.tcl).
global gv_spacing
set gv_spacing {V6 0.045}
source $::env(RTI_FLOW)/grid_via_spacing.tcl

# RAIL FEEDS
# Via stacks from the M7 straps to the M2 rails under the SRAMs' grid halos (rail_feeds.tcl).
global rf_max
set rf_max 400
source $::env(RTI_FLOW)/rail_feeds.tcl
