# ECO ON THE ROUTED TOP
# One round on the routed database, in this order:
# - TIMING: electrical, setup and hold repair with sign-off's own parasitics of the routed top (RTI_TOP_ECO_SPEF_DIR,
#   SS and FF), the SDC read after them as sign-off reads it. Sign-off of run rti_top_v2 found scan-enable branch
#   inputs at 1.41 ns of slew, setup -131.9 ps at SS into the SRAMs' write data, and hold -94.2 ps on input ports
#   into the vertex intake, none of which the flow's own sessions had left.
# - RAIL FEEDS: pdngen puts no via stack from an M7 strap to an M2 rail inside an SRAM's grid halo, so the rows
#   under each SRAM's halo were fed only from beyond it: sign-off read 37.5 mV of drop there (run rti_top_v2). Each
#   missing stack is added, as a copy of one of the grid's own stacks of the same net.
# - ROUTING: detailed routing of run rti_top_v2 stopped after its seventh pass with 39 violations, from its own
#   report (RTI_TOP_ECO_DRC). A violation on M3 between a supply and a signal lies at the M3 landing of a via stack
#   from an M7 strap to the M2 rail: that one stack is taken out, and the strap stays joined to the rail on every
#   other row. Every other violation names signal nets, whose wires are destroyed and routed again.
# - PORT WINDOW (between the clock rematch and timing repair): late port registers' clock nodes hung on earlier
#   nets of their clock paths (port_window.tcl).
# - CLOCK-PIN SLEW (before timing repair): a buffer at the middle of the sinks of each leaf clock net over the
#   limit (top_clock_slew.tcl).
# Then the global route: incremental, or whole with RTI_TOP_ECO_REROUTE_ALL. It reads the flow's routed
# database, 5_3_fillcell.odb, which the ECO's own route never writes (a kept copy of an earlier route made the
# tile's ECO work on the old one, run rti_tile_v6), and writes 5_4_eco.odb, which eco_route.tcl routes in detail.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
set results $::env(RESULTS_DIR)

# LOADING
# Both corners in one session serve repair; the block's views are written elsewhere, one corner a session.
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $results/5_3_fillcell.odb
# The session reads its own Liberty, so the flow's don't-use list is set here. Without it the repair below buffered
# long wires with HB1xp67 delay cells: in routed v7 after its ECO one drove four input-port loads with a 0.71 ns
# slew, and vtx_data[1] missed setup by 396.5 ps at SS (run rti_top_v7).
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
# The clock-tree builder names its nets and buffers after the nets that they drive and escapes the '/' in those
# names (clknet_3_6_0_u_table\/_06004_), while synthesis leaves its own flat names plain (u_table/_06004_).
# Sign-off writes its layout and SPEF with every '\/' made plain, so the same names are made plain here, or the
# SPEF's clock nets are not found: in run rti_top_v8 1,036 of them were not (STA-1650) before this step.
set plain_names 0
foreach {kind objects} [list Inst [$block getInsts] Net [$block getNets]] {
  foreach one $objects {
    if {[regsub -all {\\/} [$one getName] / plain]} {
      if {[$block find$kind $plain] ne "NULL"} {
        utl::error FLW 981 "top eco: [$one getName] made plain would take the name of another object"
      }
      $one rename $plain
      incr plain_names
    }
  }
}
utl::info FLW 982 "top eco: $plain_names names with an escaped '/' made plain, as sign-off names them"
source $::env(PLATFORM_DIR)/setRC.tcl
set spef_dir $::env(RTI_TOP_ECO_SPEF_DIR)
foreach {corner file} {slow SS.spef fast FF.spef} {
  if {![file exists $spef_dir/$file]} {
    utl::error FLW 945 "top eco: no parasitics at $spef_dir/$file"
  }
  # The SPEF names its hierarchy divider; net names that hold a '/' are only found with it set.
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef_dir/$file] 1]
  read_spef -corner $corner $spef_dir/$file
  sta::set_path_divider /
}
# The SDC counts the port budgets from the register nearest the mean clock arrival, which it picks when it is read,
# so it is read after the parasitics, as sign-off reads it.
set ::clock_tree_built 1
read_sdc $::env(RTI_SDC_FILE)
set_propagated_clock [all_clocks]

proc eco_slack {label} {
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  utl::info FLW 946 [format "top eco: %s, worst setup %.1f ps, worst hold %.1f ps" $label [expr {$setup * 1e12}] \
    [expr {$hold * 1e12}]]
}
eco_slack "before repair"

remove_fillers
source $::env(FASTROUTE_TCL)
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
# With RTI_TOP_ECO_REROUTE_ALL = 1 the global route is made whole again at the end (FULL ROUTE below); otherwise
# the changed nets are routed incrementally.
if {!$::env(RTI_TOP_ECO_REROUTE_ALL)} {
  global_route -start_incremental
}

# CLOCK REMATCH
# The tree matched the west end to the tile's clock-tree views (run rti_top_v2 was balanced to the tile of run
# v4): delay buffers clock_west_delay_* stand between the clock port and the west end's registers. On the routed
# tile's views, with sign-off's parasitics, the west end's registers arrive 95.1 ps after the tiles' at SS (1,042.1
# ps against 664.6 ps at the tile pins plus the tile's own 282.4 ps), which costs the paths from the west end into
# the tiles their setup. The last buffers of that chain are taken out, as many as bring the west end nearest the
# array at SS; the west end's loads then hang on the output of the last buffer kept.
set clock_touched {}
if {$::env(RTI_TOP_ECO_CLOCK_REMATCH)} {
  set tile_insertion [dict get [read [open $::env(RTI_TILE_CLOCK)]] insertion_max_ps]
  set tile_pins [get_pins -of_objects [get_cells -filter "ref_name == rti_tile" *] -filter "name == core_clk"]
  if {[llength $tile_pins] != 16} {
    utl::error FLW 968 "top eco: found [llength $tile_pins] tile clock pins in the timer"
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
  set chain {}
  for {set i 0} {[$block findInst clock_west_delay_$i] ne "NULL"} {incr i} {
    lappend chain [$block findInst clock_west_delay_$i]
  }
  # With the west end fed from the trunk, the chain stands ahead of the west line and may be short or missing;
  # a single buffer is taken at RTI_CLOCK_DELAY_PS, and every buffer may go.
  set array [expr {[mean_arrival $tile_pins] + $tile_insertion}]
  set west [mean_arrival $register_pins]
  set fed_from_trunk [expr {[$block findInst clock_west_line_1] ne "NULL"}]
  if {[llength $chain] == 0 || ([llength $chain] < 2 && !$fed_from_trunk)} {
    utl::warn FLW 969 [format "top eco: the west end's delay chain has %d buffers; west end %.1f ps, array %.1f ps at SS, not rematched" \
      [llength $chain] $west $array]
    set chain {}
  }
  if {[llength $chain] >= 2} {
    set first_y [get_pins [[lindex $chain 0] getName]/Y]
    set last_y [get_pins [[lindex $chain end] getName]/Y]
    set stage [expr {([get_property $last_y arrival_max_rise] - [get_property $first_y arrival_max_rise]) / \
      ([llength $chain] - 1)}]
  } else {
    set stage $::env(RTI_CLOCK_DELAY_PS)
  }
  set keep_one [expr {$fed_from_trunk ? 0 : 1}]
  set remove [expr {[llength $chain] == 0 ? 0 : min([llength $chain] - $keep_one, max(0, round(($west - $array) / $stage)))}]
  utl::info FLW 970 [format "top eco: west end %.1f ps, array %.1f ps at SS, %.1f ps a delay buffer: %d of %d taken out" \
    $west $array $stage $remove [llength $chain]]
  if {$remove > 0} {
    # The loads of the last buffer go to the output of the last one kept, or to the first one's input when all go.
    if {$remove < [llength $chain]} {
      set kept_net [[[lindex $chain end-$remove] findITerm Y] getNet]
    } else {
      set kept_net [[[lindex $chain 0] findITerm A] getNet]
    }
    set last_net [[[lindex $chain end] findITerm Y] getNet]
    foreach pin [$last_net getITerms] {
      if {[$pin getInst] ne [lindex $chain end]} {
        $pin disconnect
        $pin connect $kept_net
      }
    }
    foreach inst [lrange $chain end-[expr {$remove - 1}] end] {
      set net [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
    dict set clock_touched [$kept_net getName] $kept_net
    lassign [list [mean_arrival $register_pins] [expr {[mean_arrival $tile_pins] + $tile_insertion}]] west array
    utl::info FLW 971 [format "top eco: west end %.1f ps, array %.1f ps at SS after the rematch" $west $array]
  }
}
eco_slack "after the clock rematch"

# PORT WINDOW
# Late port registers' clock gates or leaf buffers hung on earlier nets of their own clock paths
# (port_window.tcl). With sign-off's parasitics read, a moved net is timed without its new wire, so one round
# of moves is made and one report follows.
if {$::env(RTI_TOP_ECO_PORT_WINDOW_PS) > 0} {
  set pw_target $::env(RTI_TOP_ECO_PORT_WINDOW_PS)
  set pw_rounds 1
  set pw_estimate 0
  source $::env(RTI_FLOW)/port_window.tcl
  dict for {name net} $::port_window_touched {
    dict set clock_touched $name $net
  }
  # IDLE DELAY CELLS
  # A delay cell of the port window whose every load has moved to an earlier net drives nothing; the global route
  # gives its output no guide, and the detailed route stops on that pin (DRT-0222, run rti_top_v7). Such cells
  # go, and again while a cell drove only cells that went.
  set idle 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [$block getInsts] {
      if {![string match port_window_delay_* [$inst getName]]} {
        continue
      }
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL" && [llength [$out getITerms]] + [llength [$out getBTerms]] > 1} {
        continue
      }
      if {$out ne "NULL"} {
        set clock_touched [dict remove $clock_touched [$out getName]]
      }
      odb::dbInst_destroy $inst
      if {$out ne "NULL"} {
        odb::dbNet_destroy $out
      }
      incr idle
      set found 1
    }
  }
  utl::info FLW 909 "top eco: $idle idle delay cells of the port window taken out"
  eco_slack "after the port window"
}

# CLOCK-PIN SLEW
# Leaf clock nets whose register clock pins are over RTI_TOP_ECO_CLOCK_SLEW_PS at SS get a buffer at the middle of
# their sinks (top_clock_slew.tcl).
if {$::env(RTI_TOP_ECO_CLOCK_SLEW_PS) > 0} {
  set cs_limit $::env(RTI_TOP_ECO_CLOCK_SLEW_PS)
  source $::env(RTI_FLOW)/top_clock_slew.tcl
  dict for {name net} $::clock_slew_touched {
    dict set clock_touched $name $net
  }
}

# TIMING
# The functional SDC holds scan_en at 0, so repair would leave the enable's tree bare; its case is lifted for the
# electrical repair only.
unset_case_analysis [get_ports $::env(RTI_SCAN_EN)]
repair_design -verbose
set_case_analysis 0 [get_ports $::env(RTI_SCAN_EN)]
repair_timing -setup -setup_margin $::env(RTI_TOP_ECO_SETUP_MARGIN) -skip_gate_cloning -verbose
if {$::env(RTI_TOP_ECO_HOLD_REPAIR)} {
  repair_timing -hold -hold_margin $::env(RTI_TOP_ECO_HOLD_MARGIN) -verbose
}
eco_slack "after repair (placement estimates on the new nets)"

# HOLD AT THE PIN
# With RTI_TOP_ECO_HOLD_REPAIR = 0 this step makes every hold repair, so that no delay cell lands on a shared net.
# repair_timing -hold judges a buffer by the setup slack of the whole driver net: it left the vertex data ports'
# hold at -94.4 ps, though their endpoints had +197.5 ps of setup at SS, since each port's input buffer also
# drives paths with no setup to spare (run rti_top_eco). So each endpoint still under the margin gets
# delay buffers at its own D pin, one at a time while its setup slack keeps RTI_TOP_ECO_HOLD_GUARD ps, at most
# RTI_TOP_ECO_HOLD_STAGES of them.
proc pin_slack {pin kind} {
  set paths [find_timing_paths -to $pin -path_delay $kind -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    return 1.0
  }
  return [get_property [lindex $paths 0] slack]
}
# Slack and -slack_max are in the libraries' time unit (ps) here, not in seconds as worst_slack_cmd gives it.
# A tile's input pin lies inside the tile, so its delay buffers go at the net's driver, outside it. Where the
# driver is another tile's output pin, inside that tile, they go half way between the two pins, in the channel
# between the tiles. At u_tile[12]/index_in[0], driven by tile 11, the resizer refused the buffer both at the
# driving pin and half way (RSZ-3017, run rti_top_v8); that endpoint stayed at +2.4 ps of hold at FF, under the
# margin of 5 ps but met, and the refusal is reported (FLW-0989).
proc eco_driver_location {net load} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] - x y
      if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
        lassign [$load getAvgXY] - lx ly
        set x [expr {($x + $lx) / 2.0}]
        set y [expr {($y + $ly) / 2.0}]
      }
      return [list -location [list [expr {$x / double($units)}] [expr {$y / double($units)}]]]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]]
  }
  utl::error FLW 973 "top eco: net [$net getName] has no driver"
}
set margin $::env(RTI_TOP_ECO_HOLD_MARGIN)
set guard $::env(RTI_TOP_ECO_HOLD_GUARD)
set pin_buffers 0
set pin_endpoints 0
set pin_left 0
# The endpoints are taken first: a path found before an insert_buffer is stale after it.
set hold_endpoints {}
foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 -endpoint_path_count 1 \
    -sort_by_slack] {
  lappend hold_endpoints [get_property $path endpoint]
}
foreach pin $hold_endpoints {
  if {[catch {sta::sta_to_db_pin $pin} db_pin] || $db_pin eq "NULL" || [$db_pin getInst] eq "NULL"} {
    incr pin_left
    continue
  }
  set tile_pin [expr {[[[$db_pin getInst] getMaster] getType] eq "BLOCK"}]
  incr pin_endpoints
  for {set i 0} {$i < $::env(RTI_TOP_ECO_HOLD_STAGES)} {incr i} {
    if {[pin_slack $pin min] >= $margin || [pin_slack $pin max] < $guard} {
      break
    }
    set location {}
    if {$tile_pin} {
      set location [eco_driver_location [$db_pin getNet] $db_pin]
    }
    # A refused buffer leaves the endpoint as it is, and it is reported with the endpoints left below.
    if {[catch {insert_buffer -buffer_cell $::env(RTI_TOP_ECO_HOLD_BUFFER) -load_pins $pin {*}$location \
        -buffer_name eco_hold_$pin_buffers -net_name eco_hold_${pin_buffers}_net} refusal]} {
      utl::warn FLW 989 "top eco: no delay buffer at [get_full_name $pin] $location: $refusal"
      break
    }
    incr pin_buffers
  }
  set hold_slack [pin_slack $pin min]
  if {$hold_slack < $margin} {
    incr pin_left
    if {$pin_left <= 40} {
      utl::info FLW 974 [format "top eco: %s left at hold %.1f ps, setup %.1f ps, after %d stages" [get_full_name $pin] \
        $hold_slack [pin_slack $pin max] $i]
    }
  }
}
utl::info FLW 972 "top eco: $pin_buffers delay buffers at $pin_endpoints endpoints; $pin_left endpoints left under the hold margin"
eco_slack "after hold at the pin"
detailed_placement
check_placement

# GRID VIAS
# The grid's generated V6 arrays take the DRC deck's 45 nm cut spacing (grid_via_spacing.tcl); the rail feeds
# below copy the same vias.
set gv_spacing {V6 0.045}
source $::env(RTI_FLOW)/grid_via_spacing.tcl

# RAIL FEEDS
# Added in the floorplan stage since run rti_top_v6 (rail_feeds.tcl); a database built before it gets them here.
set rf_max $::env(RTI_TOP_ECO_MAX_FEEDS)
source $::env(RTI_FLOW)/rail_feeds.tcl

# ROUTING MARKERS
if {![file exists $::env(RTI_TOP_ECO_DRC)]} {
  utl::error FLW 933 "top eco: no routing report at $::env(RTI_TOP_ECO_DRC)"
}
set report [open $::env(RTI_TOP_ECO_DRC)]
set markers {}
set type ""
set sources {}
foreach line [split [read $report] "\n"] {
  if {[regexp {^violation type: (.*)$} $line - type]} {
    set sources {}
  } elseif {[regexp {^\s*srcs: (.*)$} $line - text]} {
    set sources [regexp -all -inline {(?:net|inst|pin|obs):\S+} $text]
  } elseif {[regexp {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)$} $line - \
      x0 y0 x1 y1 layer]} {
    lappend markers [list $type $sources [list $x0 $y0 $x1 $y1] $layer]
  } elseif {[string trim $line] ne ""} {
    utl::error FLW 934 "top eco: unread line in the routing report: $line"
  }
}
close $report
utl::info FLW 935 "top eco: [llength $markers] violations in $::env(RTI_TOP_ECO_DRC)"

# The stack under a marker is found from its M3 landing: the supply's M3 shape within RTI_TOP_ECO_REACH um of the
# marker. Every via and landing of that net in the strap's width over that landing's rows goes; the strap and the
# rails (wire shapes longer than one row) stay.
proc near {box x0 y0 x1 y1 reach} {
  expr {[$box xMax] >= $x0 - $reach && [$box xMin] <= $x1 + $reach && [$box yMax] >= $y0 - $reach &&
        [$box yMin] <= $y1 + $reach}
}
set reach [expr {round($::env(RTI_TOP_ECO_REACH) * $units)}]
set row [expr {round(0.27 * $units)}]
set stacks {}
set reroute {}
foreach marker $markers {
  lassign $marker type sources box layer
  lassign [lmap v $box {expr {round($v * $units)}}] x0 y0 x1 y1
  set supply ""
  set signals {}
  foreach source $sources {
    lassign [split $source :] kind name
    if {$kind ne "net"} {
      continue
    }
    set net [$block findNet $name]
    # The report escapes the hierarchy separator (clknet_0_u_vtx_intake\/_1363_); the database does not.
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ ""} $name]]
    }
    if {$net eq "NULL"} {
      utl::error FLW 936 "top eco: no net $name in the database"
    }
    if {[$net getSigType] in {POWER GROUND}} {
      set supply $net
    } else {
      lappend signals $net
    }
  }
  if {$supply ne "" && $layer eq "M3"} {
    set landing ""
    foreach swire [$supply getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "M3"} {
          continue
        }
        if {[near $sbox $x0 $y0 $x1 $y1 $reach]} {
          set landing $sbox
        }
      }
    }
    if {$landing eq ""} {
      utl::error FLW 937 "top eco: no M3 landing of [$supply getName] near the $type at $box"
    }
    dict set stacks [list [$supply getName] [$landing xMin] [$landing yMin] [$landing xMax] [$landing yMax]] $supply
  } elseif {[llength $signals] > 0} {
    foreach net $signals {
      dict set reroute [$net getName] $net
    }
  } else {
    utl::error FLW 938 "top eco: no net to mend for the $type at $box on $layer"
  }
}

set removed 0
dict for {key supply} $stacks {
  lassign $key - lx0 ly0 lx1 ly1
  foreach swire [$supply getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox xMin] < $lx0 - $row || [$sbox xMax] > $lx1 + $row || [$sbox yMin] < $ly0 - $row / 2 ||
          [$sbox yMax] > $ly1 + $row / 2} {
        continue
      }
      if {![$sbox isVia] && [$sbox getWireShapeType] ne "DRCFILL"} {
        continue
      }
      odb::dbSBox_destroy $sbox
      incr removed
    }
  }
}
utl::info FLW 939 "top eco: [dict size $stacks] supply via stacks taken out ($removed shapes)"

# NETS ROUTED AGAIN
# Every net on a cell that is new, resized or moved, and every signal net that a violation names, loses its wire.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $reroute {
  dict set touched $name $net
}
dict for {name net} $clock_touched {
  dict set touched $name $net
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 940 "top eco: [dict size $touched] signal nets routed again, [dict size $reroute] of them named by violations"
# FULL ROUTE
# With RTI_TOP_ECO_REROUTE_ALL = 1 every signal wire is destroyed and the whole design is routed globally again, on
# all threads, and the detailed route starts from those guides, as in the tile's ECO: with the other wiring kept,
# the router found no access point at pins whose neighbours' wires stayed (DRT-1231, run rti_top_eco). The
# incremental global route works on one thread: with the wires destroyed before it ended it had not ended after
# 28 minutes (run rti_top_v3), and on the 24,407 nets that the ECO of run rti_top_v5 changed it had not ended
# after 70 minutes, when it was stopped.
if {$::env(RTI_TOP_ECO_REROUTE_ALL)} {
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
  utl::info FLW 975 "top eco: every signal wire destroyed ($destroyed nets); global route of the whole design"
  pin_access
  global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
} else {
  global_route -end_incremental
}
# The detailed route needs the whole machine's memory at the top (some 40 GB), so it runs in a session of its own
# (top_eco_route.tcl) from this database and its guides.
orfs_write_db $results/5_4_eco.odb
