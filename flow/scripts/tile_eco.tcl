# ECO ON THE ROUTED TILE
# The routed tile v4 missed setup at SS by 5.3 ps on six endpoints of the distance divider (run
# rti_tile_v4_signoff), after the flow's last repair, which ran on global-route parasitics. This stage repairs
# setup on the routed database with extracted parasitics, and routes again only the nets that the repair
# touched. It reads the flow's routed database, 5_3_fillcell.odb, which the ECO's own route never writes (a copy
# kept from an earlier route made the ECO of a new route work on the old one, run rti_tile_v6), and writes
# 5_4_eco.odb for eco_route.tcl.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
# Repair keeps to the flow's cells, as in the top's ECO.
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

proc extracted_slack {label} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  utl::info FLW 964 [format "eco: %s, worst setup %.1f ps, worst hold %.1f ps (extracted)" $label \
    [expr {$setup * 1e12}] [expr {$hold * 1e12}]]
  return [list $setup $hold]
}
extracted_slack "before repair"

# CLOCK EDITS
# The clock edits that tile_eco_window.tcl chose on sign-off's SS parasitics (see there). A flavour swap keeps
# the cell's footprint and pins, so it is made before the incremental global route starts and no net of the
# clock tree is routed again for it. A resized driver and a delay-chain link taken out are made after, so that
# the nets whose pins they change are routed again.
source $::env(RTI_FLOW)/tile_clock_edits.tcl
set resizes {}
set swaps 0
foreach edit [eco_read_clock_edits $block $::env(RTI_ECO_CLOCK_LIST)] {
  if {[eco_is_flavour $block $edit]} {
    eco_make_clock_edit $block $edit
    incr swaps
  } else {
    lappend resizes $edit
  }
}
utl::info FLW 943 "eco: $swaps clock cells given another threshold-voltage flavour, [llength $resizes] resized or taken out"

# The repair needs room, so the fillers go and come back at the end.
# The incremental global route starts from the routed wires, as the kit's closing notes give an ECO round; a
# fresh global route here (the stage's first form) left 642 nets broken after the detailed route, which then
# crashed (run rti_tile_v5_signoff).
remove_fillers
source $::env(FASTROUTE_TCL)
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
global_route -start_incremental
set clock_nets {}
foreach edit $resizes {
  foreach net [eco_make_clock_edit $block $edit] {
    dict set clock_nets [$net getName] $net
  }
}
repair_timing -setup -setup_margin $::env(RTI_ECO_SETUP_MARGIN) -skip_gate_cloning -verbose

# SLEW
# The routed tile v5 broke the 320 ps slew limit at SS on two scan-enable branch buffers' inputs by up to 16 ps
# (run rti_tile_v5_signoff): the scan-enable root at the west edge drives fourteen branch buffers spread over the
# whole tile. repair_design stopped here on a net whose global route it could not rebuild (RSZ-0074), so each
# net named in RTI_ECO_SPLIT_NETS has its farther half of loads moved behind a new buffer of the driver's kind,
# placed at their centre.
foreach net_name $::env(RTI_ECO_SPLIT_NETS) {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    utl::error FLW 928 "eco: no net $net_name to split"
  }
  set driver ""
  set loads {}
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      set driver $pin
    } else {
      lappend loads $pin
    }
  }
  if {$driver eq "" || [llength $loads] < 2} {
    utl::error FLW 929 "eco: net $net_name has no driver or fewer than two loads"
  }
  lassign [$driver getAvgXY] - dx dy
  set ranked {}
  foreach pin $loads {
    lassign [$pin getAvgXY] - x y
    lappend ranked [list [expr {abs($x - $dx) + abs($y - $dy)}] $pin $x $y]
  }
  set far [lrange [lsort -real -decreasing -index 0 $ranked] 0 [expr {[llength $ranked] / 2 - 1}]]
  set sx 0
  set sy 0
  set pins {}
  foreach item $far {
    lassign $item - pin x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
    lappend pins [get_pins "[[$pin getInst] getName]/[[$pin getMTerm] getName]"]
  }
  set units [$block getDbUnitsPerMicron]
  set location [list [expr {$sx / double([llength $far]) / $units}] [expr {$sy / double([llength $far]) / $units}]]
  insert_buffer -buffer_cell [[[$driver getInst] getMaster] getName] -load_pins $pins -location $location \
    -buffer_name ${net_name}_split -net_name ${net_name}_far
  utl::info FLW 930 "eco: [llength $far] of [llength $loads] loads of $net_name moved behind a buffer at $location um"
}

# HOLD
# Each endpoint that tile_eco_hold.tcl found under the margin at FF alone gets delay buffers at its pin, one for
# every RTI_ECO_HOLD_STEP ps that it lacks. The flow's own two-corner view of hold is not used here (see there).
set hold_list [open $::env(RTI_ECO_HOLD_LIST)]
set hold_lines [split [string trim [read $hold_list]] "\n"]
close $hold_list
set hold_buffers 0
foreach line $hold_lines {
  if {[string trim $line] eq ""} {
    continue
  }
  if {[llength $line] != 2 || ![string is double -strict [lindex $line 1]]} {
    utl::error FLW 919 "eco: unreadable line in the hold list: $line"
  }
  lassign $line pin_name slack
  set pin [get_pins $pin_name]
  if {[llength $pin] != 1} {
    utl::error FLW 920 "eco: no pin $pin_name"
  }
  set stages [expr {int(ceil(($::env(RTI_ECO_HOLD_MARGIN) - $slack) / $::env(RTI_ECO_HOLD_STEP)))}]
  for {set i 0} {$i < $stages} {incr i} {
    insert_buffer -buffer_cell $::env(RTI_ECO_HOLD_BUFFER) -load_pins $pin -buffer_name eco_hold_$hold_buffers \
      -net_name eco_hold_${hold_buffers}_net
    incr hold_buffers
  }
}
utl::info FLW 926 "eco: $hold_buffers hold buffers at [llength $hold_lines] endpoints"
# Cells that the ECO did not change are locked while the new and resized ones are legalised, so that no net of
# the clock tree gains a moved pin and a new route.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [list [[$inst getMaster] getName] [$inst getLocation]] \
        && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
utl::info FLW 944 "eco: [llength $locked] unchanged cells held in place while the new ones were legalised"

# Every net on a cell that is new, resized or moved loses its wire before the incremental global route ends, and
# is routed again.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
set touched [dict merge $touched $clock_nets]
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
utl::info FLW 965 "eco: [dict size $touched] nets touched by the repair"

# FULL DETAILED ROUTE
# In both earlier forms of this stage the detailed router read some 640 untouched nets of the routed tile as
# broken (checkConnectivity) and then crashed (run rti_tile_v5_signoff). With RTI_ECO_REROUTE_ALL = 1 every
# signal wire is destroyed here and the tile is routed again from the kept guides, in a session of its own
# (eco_route.tcl).
if {$::env(RTI_ECO_REROUTE_ALL)} {
  set destroyed 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  utl::info FLW 967 "eco: every signal wire destroyed ($destroyed nets); the detailed route starts from the guides"
}
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
