global block db units buffer_master tile_pins tile_insertion register_pins hold_sta_pin
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
set buffer_master [$db findMaster $::env(RTI_CLOCK_BUFFER)]
set delay_master [$db findMaster $::env(RTI_CLOCK_DELAY)]

proc um {value} {
  global units
  return [expr {$value / double($units)}]
}

proc dbu {value} {
  global units
  return [expr {round($value * $units)}]
}

# A clock buffer at (x, y) in um, on the nearest site of the nearest row segment at that height
proc clock_buffer {name master input x y} {
  global block
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  set best ""
  set best_distance 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] > [dbu $y] || [$box yMax] <= [dbu $y]} {
      continue
    }
    set distance [expr {max(0, [$box xMin] - [dbu $x], [dbu $x] - [$box xMax] + [$master getWidth])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $row
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 992 "no row at y $y um for clock buffer $name"
  }
  set box [$best getBBox]
  set site [[$best getSite] getWidth]
  set x_site [expr {[$box xMin] + $site * round(([dbu $x] - [$box xMin]) / double($site))}]
  $inst setOrient [$best getOrient]
  $inst setLocation [expr {min(max($x_site, [$box xMin]), [$box xMax] - [$master getWidth])}] [$box yMin]
  $inst setPlacementStatus PLACED
  return $net
}

proc inside_macro {x y} {
  global block
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      set box [$inst getBBox]
      if {[dbu $x] >= [$box xMin] - [dbu 2.0] && [dbu $x] <= [$box xMax] + [dbu 2.0] && [dbu $y] >= [$box yMin] && [dbu $y] <= [$box yMax]} {
        return 1
      }
    }
  }
  return 0
}

# ARRAY GEOMETRY
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rti_tile"} {
    regexp {\[([0-9]+)\\?\]} [$inst getName] -> k
    dict set tiles $k $inst
  }
}
set south_top [[[dict get $tiles 0] getBBox] yMax]
set north_bottom [[[dict get $tiles 15] getBBox] yMin]
set channel_y [um [expr {($south_top + $north_bottom) / 2}]]
set pair_x {}
for {set pair 0} {$pair < 4} {incr pair} {
  set left [[[dict get $tiles [expr {2 * $pair}]] getBBox] xMax]
  set right [[[dict get $tiles [expr {2 * $pair + 1}]] getBBox] xMin]
  lappend pair_x [um [expr {($left + $right) / 2}]]
}
set half_x [list [expr {([lindex $pair_x 0] + [lindex $pair_x 1]) / 2}] [expr {([lindex $pair_x 2] + [lindex $pair_x 3]) / 2}]]
set middle_x [expr {([lindex $half_x 0] + [lindex $half_x 1]) / 2}]

# A run of clock buffers from the driver of a net at (x0, y) to a last buffer at (x1, y), at most
# RTI_CLOCK_STEP um apart; it returns the last buffer's net.
proc clock_line {name input x0 x1 y} {
  global buffer_master
  set count [expr {max(1, int(ceil(abs($x1 - $x0) / $::env(RTI_CLOCK_STEP))))}]
  set net $input
  for {set i 1} {$i <= $count} {incr i} {
    set x [expr {$x0 + ($x1 - $x0) * $i / double($count)}]
    while {[inside_macro $x $y]} {
      set x [expr {$x + 1.0}]
    }
    set net [clock_buffer ${name}_$i $buffer_master $net $x $y]
  }
  return $net
}

# TRUNK
# From the clock port to the row channel, then east along it to the middle of the array, stepping past the
# SRAM columns.
set port [$block findBTerm core_clk]
set port_net [$port getNet]
set port_box [$port getBBox]
set port_y [um [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]
set core_x0 [um [[$block getCoreArea] xMin]]
set net [clock_buffer clock_trunk_0 $buffer_master $port_net [expr {$core_x0 + 1.0}] $port_y]
set net [clock_line clock_trunk $net [expr {$core_x0 + 1.0}] $middle_x $channel_y]

# H-TREE
# The trunk's last buffer, at the middle, drives a line to each half of the array, each half a line to each of
# its column pairs, and each pair a line to each of its two columns. A column's last buffer sits in the row
# channel at the column's centre and drives the clock pins of its south and north tile, at the tiles' centres,
# with two stubs of half a row pitch each. Lines of one level have one length, so every tile sees the same delay.
set root $net
set column_nets {}
set taps 0
foreach half {0 1} {
  set half_net [clock_line clock_half_$half $root $middle_x [lindex $half_x $half] $channel_y]
  foreach pair [list [expr {2 * $half}] [expr {2 * $half + 1}]] {
    set pair_net [clock_line clock_pair_$pair $half_net [lindex $half_x $half] [lindex $pair_x $pair] $channel_y]
    foreach column [list [expr {2 * $pair}] [expr {2 * $pair + 1}]] {
      set box [[dict get $tiles $column] getBBox]
      set column_x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
      set column_net [clock_line clock_column_$column $pair_net [lindex $pair_x $pair] $column_x $channel_y]
      dict set column_nets $column $column_net
      foreach k [list $column [expr {15 - $column}]] {
        set pin [[dict get $tiles $k] findITerm core_clk]
        $pin disconnect
        $pin connect $column_net
        incr taps
      }
    }
  }
}
if {$taps != 16 || [llength [[$block findNet clock_array] getITerms]] != 0} {
  utl::error FLW 993 "the H-tree reaches $taps tiles"
}
odb::dbNet_destroy [$block findNet clock_array]

# HOLD REGISTER
# It takes the clock of the column beside it, and delay buffers added below bring it level with the tiles'
# registers.
set hold_pins [[$block findNet clock_hold] getITerms]
if {[llength $hold_pins] != 1} {
  utl::error FLW 988 "[llength $hold_pins] pins wait for the hold register's clock"
}
set hold_pin [lindex $hold_pins 0]
set hold_box [[$hold_pin getInst] getBBox]
set hold_column [expr {min(7, max(0, int(([$hold_box xMin] - [[[dict get $tiles 0] getBBox] xMin]) / ([[[dict get $tiles 1] getBBox] xMin] - [[[dict get $tiles 0] getBBox] xMin]))))}]
$hold_pin disconnect
$hold_pin connect [dict get $column_nets $hold_column]
odb::dbNet_destroy [$block findNet clock_hold]

# HOLD DISTRIBUTION
# Placement's repair buffers the hold net as it likes: in run rti_top_v6 one buffer drove the hold pins of four
# north tiles, whose pins sit at the tiles' centres, and global routing ran that net's trunk over the tiles,
# where the top has no horizontal track (49,759 overflow, 1,089 of 1,091 markers on two such nets). The net is
# rebuilt like the H-tree: a buffer in the row channel at each column's centre drives the hold pins of that
# column's south and north tile straight up and down the corridor, and the column buffers form a line east and
# a line west from the hold source, RTI_HOLD_LINE_OFFSET um below the clock line.
proc hold_driver {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return [$pin getInst]
    }
  }
  return ""
}
set hold_source ""
set hold_old {}
for {set k 0} {$k < 16} {incr k} {
  set net [[[dict get $tiles $k] findITerm hold] getNet]
  while {1} {
    set inst [hold_driver $net]
    if {$inst eq "" || ![string match BUF* [[$inst getMaster] getName]]} {
      break
    }
    dict set hold_old [$inst getName] $inst
    set net [[$inst findITerm A] getNet]
  }
  if {$hold_source eq ""} {
    set hold_source $net
  } elseif {$net ne $hold_source} {
    utl::error FLW 980 "tile $k's hold pin comes from [$net getName], tile 0's from [$hold_source getName]"
  }
}
for {set k 0} {$k < 16} {incr k} {
  [[dict get $tiles $k] findITerm hold] disconnect
}
# Old buffers go from the leaves up, each once nothing but other old buffers hangs on it.
set removed 0
while {[dict size $hold_old] > 0} {
  set progress 0
  dict for {name inst} $hold_old {
    set out [[$inst findITerm Y] getNet]
    if {$out ne "NULL" && ([llength [$out getITerms]] > 1 || [llength [$out getBTerms]] > 0)} {
      continue
    }
    odb::dbInst_destroy $inst
    if {$out ne "NULL"} {
      odb::dbNet_destroy $out
    }
    dict unset hold_old $name
    incr removed
    set progress 1
  }
  if {!$progress} {
    utl::error FLW 805 "buffers [dict keys $hold_old] of the old hold net drive more than the tiles' hold pins"
  }
}
set hold_master [$db findMaster $::env(RTI_HOLD_BUFFER)]
set hold_y [expr {$channel_y - $::env(RTI_HOLD_LINE_OFFSET)}]
set hold_buffers 0
foreach columns {{3 2 1 0} {4 5 6 7}} {
  set net $hold_source
  foreach column $columns {
    set box [[dict get $tiles $column] getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set net [clock_buffer hold_column_$column $hold_master $net $x $hold_y]
    $net setSigType SIGNAL
    foreach k [list $column [expr {15 - $column}]] {
      [[dict get $tiles $k] findITerm hold] connect $net
    }
    incr hold_buffers
  }
}
utl::info FLW 979 "top: hold net rebuilt from [$hold_source getName], $removed placement buffers removed, $hold_buffers column buffers in the row channel"

# SRAMS ON LEAVES
# Each SRAM takes the leaf of the registers' tree that clocks the flop nearest its clock pin, among leaves with
# no clock gate above them.
proc ungated {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|CKINV|INV)} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}
set sram_net [$block findNet clock_sram]
foreach pin [$sram_net getITerms] {
  set box [$pin getBBox]
  set best ""
  set best_distance 0
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set clock [$inst findITerm CLK]
    set flop_box [$inst getBBox]
    set distance [expr {abs([$flop_box xMin] - [$box xMin]) + abs([$flop_box yMin] - [$box yMin])}]
    if {($best eq "" || $distance < $best_distance) && [ungated [$clock getNet]]} {
      set best [$clock getNet]
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 994 "no ungated leaf for [[$pin getInst] getName]"
  }
  $pin disconnect
  $pin connect $best
  utl::info FLW 995 "top: [[$pin getInst] getName] clocked by [$best getName], [format %.1f [um $best_distance]] um away"
}
odb::dbNet_destroy $sram_net
detailed_placement
global_connect

# DELAY MATCHING
# The west end's registers and the hold register must see the clock when the tiles' registers do: at the
# tiles' pins plus the tiles' own insertion delay, which the tile's slow view records. Delay buffers go ahead
# of whichever side is early until they are within RTI_CLOCK_MATCH_PS.
set_propagated_clock [all_clocks]

# Clock wires are estimated on RTI_CLOCK_WIRE_LAYER, whose resistance times the routed trunk and H-tree best. With
# M5 the estimate put the tiles' clock pins some 100 ps late (745 to 748 ps at SS, against 638 to 657 ps in
# sign-off's extraction of routed v5; M7 gives 645 to 648 ps). The west end was then matched to an array that
# was too late, and hold repair buffered the tiles' bus inputs against capture clocks that were too late.
set_wire_rc -clock -layer $::env(RTI_CLOCK_WIRE_LAYER)
set tile_insertion [dict get [read [open $::env(RTI_TILE_CLOCK)]] insertion_max_ps]
set tile_pins [get_pins -of_objects [get_cells -filter "ref_name == rti_tile" *] -filter "name == core_clk"]
if {[llength $tile_pins] != 16} {
  utl::error FLW 998 "found [llength $tile_pins] tile clock pins in the timer"
}
set register_pins {}
foreach pin [all_registers -clock core_clk -clock_pins] {
  if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] getType] ne "BLOCK"} {
    lappend register_pins $pin
  }
}
proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}
set west_loads {}
foreach pin [$port_net getITerms] {
  if {[[$pin getInst] getName] ne "clock_trunk_0"} {
    lappend west_loads $pin
  }
}
set hold_sta_pin [get_pins -of_objects [get_cells [[$hold_pin getInst] getName]] -filter "name == CLK"]
set register_pins [lsearch -all -inline -not -exact $register_pins $hold_sta_pin]
set west_net $port_net
set west_first NULL
set array_first clock_trunk_0
set added 0
set step $::env(RTI_CLOCK_DELAY_PS)
set match $::env(RTI_CLOCK_MATCH_PS)
proc arrivals {} {
  global tile_pins tile_insertion register_pins hold_sta_pin
  estimate_parasitics -placement
  set array [expr {[mean_arrival $tile_pins] + $tile_insertion}]
  set west [mean_arrival $register_pins]
  set hold [get_property $hold_sta_pin arrival_max_rise]
  utl::info FLW 996 [format "top: west end %.1f ps, hold register %.1f ps, array %.1f ps (%.1f at the pins and %.1f inside)" $west $hold $array [expr {$array - $tile_insertion}] $tile_insertion]
  return [list $west $hold $array]
}

# WEST BRANCH
# The west end takes its clock from the trunk buffer whose arrival, plus a line of the same buffers back to the
# west end, comes nearest the array's but not after it. Most of the west end's delay is then repeated wire, like
# the array's, and follows it from corner to corner. A chain of delay cells from the port, which served alone
# before, speeds up more at FF: in routed v5 the west end was matched at SS and some 85 ps early at FF.
if {$::env(RTI_CLOCK_WEST_BRANCH)} {
  lassign [arrivals] west hold array
  set box [[[lindex $west_loads 0] getInst] getBBox]
  set west_x [um [$box xMin]]
  set own [expr {$west - [get_property [get_pins [[[lindex $west_loads 0] getInst] getName]/[[[lindex $west_loads 0] getMTerm] getName]] arrival_max_rise]}]
  set taps {}
  # The last trunk buffer is the H-tree's root, so a tap there would leave no place for the array's delay.
  for {set i 1} {[$block findInst clock_trunk_[expr {$i + 1}]] ne "NULL"} {incr i} {
    set inst [$block findInst clock_trunk_$i]
    lappend taps [list $i [um [[$inst getBBox] xMin]] [get_property [get_pins clock_trunk_$i/Y] arrival_max_rise]]
  }
  lassign [lindex $taps 0] -> first_x first_arrival
  lassign [lindex $taps end] -> last_x last_arrival
  set rate [expr {($last_arrival - $first_arrival) / ($last_x - $first_x)}]
  set best ""
  foreach tap $taps {
    lassign $tap i x arrival
    set estimate [expr {$arrival + $rate * ($x - $west_x) + $own}]
    if {$estimate <= $array + $match} {
      set best $tap
      set best_estimate $estimate
    }
  }
  if {$best ne ""} {
    lassign $best i x arrival
    set west_net [clock_line clock_west_line [[[$block findInst clock_trunk_$i] findITerm Y] getNet] $x $west_x [expr {$channel_y + 1.0}]]
    foreach pin $west_loads {
      $pin disconnect
      $pin connect $west_net
    }
    # Delay for the west end goes in ahead of the line, where each cell drives one line buffer: after the line it
    # drove the whole west tree, and in trial v6e one cell there gave 95 ps where 30 were asked for, and the array
    # was then delayed by 72 ps to meet it. Delay for the array goes in after the tap, where it leaves the west end
    # alone.
    set west_first [$block findInst clock_west_line_1]
    set array_first clock_trunk_[expr {$i + 1}]
    utl::info FLW 978 [format "top: west end fed from clock_trunk_%d at x %.1f um, %.2f ps/um along the trunk, %.1f ps expected against the array's %.1f ps" $i $x $rate $best_estimate $array]
  }
}

# West end against the array first; a delay buffer gives about RTI_CLOCK_DELAY_PS at SS, so a wide gap
# takes several in one round. A round fills four fifths of the gap at most: in run rti_top_v4 a whole gap of
# 592 ps in one round took 19 buffers that gave 680 ps, and the array was then delayed by 113 ps to meet them.
for {set round 0} {$round < 8} {incr round} {
  lassign [arrivals] west hold array
  set gap [expr {$array - $west}]
  if {abs($gap) < $match} {
    break
  }
  set count [expr {max(1, int(0.8 * abs($gap) / $step))}]
  for {set i 0} {$i < $count} {incr i} {
    if {$gap > 0 && $west_first ne "NULL"} {
      set box [$west_first getBBox]
      set pin [$west_first findITerm A]
      set net [clock_buffer clock_west_delay_$added $delay_master [$pin getNet] [um [$box xMin]] [um [$box yMin]]]
      $pin disconnect
      $pin connect $net
    } elseif {$gap > 0} {
      set box [[[lindex $west_loads 0] getInst] getBBox]
      set west_net [clock_buffer clock_west_delay_$added $delay_master $west_net [um [$box xMin]] [um [$box yMin]]]
      foreach pin $west_loads {
        $pin disconnect
        $pin connect $west_net
      }
    } else {
      set first [$block findInst $array_first]
      set box [$first getBBox]
      set array_net [clock_buffer clock_array_delay_$added $delay_master [[$first findITerm A] getNet] [um [$box xMin]] [um [$box yMin]]]
      set pin [$first findITerm A]
      $pin disconnect
      $pin connect $array_net
    }
    incr added
  }
}

# Then the hold register, which can only be delayed
for {set round 0} {$round < 8} {incr round} {
  lassign [arrivals] west hold array
  set hold_gap [expr {$array - $hold}]
  if {$hold_gap < $match} {
    break
  }
  set count [expr {max(1, int($hold_gap / $step - 0.5))}]
  for {set i 0} {$i < $count} {incr i} {
    set net [clock_buffer clock_hold_delay_$added $delay_master [$hold_pin getNet] [um [$hold_box xMin]] [um [$hold_box yMin]]]
    $hold_pin disconnect
    $hold_pin connect $net
    incr added
  }
}
lassign [arrivals] west hold array
if {abs($array - $west) >= $match || abs($array - $hold) >= 2 * $match} {
  utl::error FLW 997 [format "west end %.1f ps and hold register %.1f ps from the array after %d delay buffers" [expr {$array - $west}] [expr {$array - $hold}] $added]
}
utl::info FLW 999 "top: $added delay buffers match the west end and the hold register to the array"

# PORT WINDOW
# Late port registers' clock gates or leaf buffers hung on earlier nets of their own clock paths
# (port_window.tcl), with placement estimates again after each round.
if {$::env(RTI_CTS_PORT_WINDOW_PS) > 0} {
  set pw_target $::env(RTI_CTS_PORT_WINDOW_PS)
  set pw_rounds 3
  set pw_estimate 1
  # Early port registers' leaves get delay cells too.
  set pw_early_master $::env(RTI_CLOCK_DELAY)
  set pw_early_ps $::env(RTI_CLOCK_DELAY_PS)
  source $::env(RTI_FLOW)/port_window.tcl
}
detailed_placement
global_connect

source $::env(RTI_FLOW)/cts_repair.tcl
