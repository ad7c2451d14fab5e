# PORT WINDOW
# Sign-off holds every register on a port path of core_clk within 5% of the period (44.4 ps) of the mean clock
# arrival of all registers, at every corner. Run rti_top_v2_signoff found the vertex intake's beat registers up to
# 97.2 ps after that mean at SS. On the clock tree of run rti_top_v5 (placement estimates) the ray intake's query
# tags sit some 120 ps after it: the tree put a chain of its own delay buffers ahead of their clock gate.
#
# A late port register's clock node is the clock gate nearest to it on its clock path, or else its leaf buffer.
# The node's clock input is hung on an earlier net of its own clock path: the one whose driver's arrival at SS is
# nearest the node's input arrival less the shift. A leaf buffer's shift centres its port registers on the mean,
# and brings its latest one inside pw_target at least; a clock gate's shift brings the median of its port
# registers to the mean. Then each leaf buffer under that gate whose port registers are still later than
# pw_target is hung on an earlier net between it and the gate, the shift centring them. Every register under a
# moved node moves with it. On routed run rti_top_v5 the vertex intake's first gate had its leaves from +125 to
# +152 ps and one leaf at +244 ps (derated, sign-off's SS parasitics), which one shift for the whole gate cannot
# bring inside. Arrivals are the timer's late ones at SS, derates included, for the registers and their mean alike.
# Early port registers are reported only, unless the caller sets pw_early_master (a delay cell) and pw_early_ps
# (its delay at SS, ps): then each leaf buffer whose port registers are earlier than pw_target gets a chain of
# those cells ahead of its clock input, enough to centre them on the mean without taking its latest one past
# pw_target. On the clock trees of run rti_top_v6 the subtriangle table's tag comparison registers, which take the
# ray port's tag through 16 comparators, were clocked up to 128 ps before the ray intake's tag registers (trial
# v6h, placement estimates at SS) and missed setup by 90 to 99 ps after repair.
#
# In the tile the input port registers must stay at least 30 ps ahead of the output port registers at FF, so
# nothing there is centred on the mean. With pw_minimal set to 1, every node is the register's leaf buffer, a late
# leaf is hung on the latest net of its clock path that brings its latest port register inside pw_target, and an
# early leaf gets as many delay cells as bring its earliest one inside, if its latest stays inside too. The routed
# tile of run rti_tile_v8 had 3 input port registers up to 47.6 ps before the mean and 12 output port registers up
# to 47.5 ps after it at SS (placement estimates after its clock tree), out of 1,433.
#
# Needs: a loaded, timed design with propagated clocks, and from the caller pw_target (ps), pw_rounds (rounds of
# moves at most; one more reports) and pw_estimate (1: placement estimates again between rounds; 0 keeps the
# parasitics that were read, and a moved net is then timed without its new wire); pw_minimal is optional. Sets
# ::port_window_touched (net name -> net) to the nets whose pins changed.

proc pw_mean {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [expr {$sum / [llength $values]}]
}

# The registers on port paths, as sign-off finds them: the endpoints of paths from the inputs and the
# startpoints of paths to the outputs; only those clocked by core_clk, and no macro.
proc pw_port_registers {} {
  set core {}
  foreach pin [all_registers -clock core_clk -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] getType] ne "BLOCK"} {
      dict set core [$inst getName] $pin
    }
  }
  set names {}
  foreach {option ports side} [list -from [all_inputs -no_clocks] endpoint -to [all_outputs] startpoint] {
    foreach path [find_timing_paths $option $ports -path_delay max -group_path_count 1000000 \
                    -endpoint_path_count 1 -unique_paths_to_endpoint] {
      set cells [get_cells -quiet -of_objects [get_property $path $side]]
      if {[llength $cells] == 1} {
        set name [[sta::sta_to_db_inst $cells] getName]
        if {[dict exists $core $name]} {
          dict set names $name [dict get $core $name]
        }
      }
    }
  }
  return [list $core $names]
}

proc pw_clock_input {inst} {
  foreach name {CLK A} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  utl::error FLW 960 "port window: no clock input on [$inst getName] ([[$inst getMaster] getName])"
}

proc pw_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The clock path above a register's clock pin: a list of {instance input-iterm} from the leaf to the root.
proc pw_clock_path {db_pin} {
  set path {}
  set net [$db_pin getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [pw_driver $net]
    if {$driver eq ""} {
      return $path
    }
    set inst [$driver getInst]
    set input [pw_clock_input $inst]
    lappend path [list $inst $input]
    set net [$input getNet]
  }
  utl::error FLW 961 "port window: clock path above [[$db_pin getInst] getName] is deeper than 64"
}

proc pw_node {path} {
  if {$::pw_minimal} {
    return [lindex $path 0]
  }
  foreach entry $path {
    if {[string match ICG* [[[lindex $entry 0] getMaster] getName]]} {
      return $entry
    }
  }
  return [lindex $path 0]
}

proc pw_arrival {iterm} {
  set inst [$iterm getInst]
  return [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

proc pw_window {core ports} {
  set all {}
  dict for {name pin} $core {
    lappend all [get_property $pin arrival_max_rise]
  }
  set mean [pw_mean $all]
  set lateness {}
  dict for {name pin} $ports {
    dict set lateness $name [expr {[get_property $pin arrival_max_rise] - $mean}]
  }
  return [list $mean $lateness]
}

# Hangs a clock node's input on the net of its own clock path whose driver's arrival is nearest the input's
# arrival less shift; with stop, no net above stop's output is taken. With pw_minimal, only nets at least shift
# earlier are taken, the latest of them. Returns the shift at the driver, 0 if none.
proc pw_move {node shift stop what} {
  set input [pw_clock_input $node]
  set input_arrival [pw_arrival $input]
  set want [expr {$input_arrival - $shift}]
  set best ""
  set best_error [expr {$::pw_minimal ? 1e9 : abs($shift)}]
  set best_arrival $input_arrival
  foreach entry [pw_clock_path $input] {
    set inst [lindex $entry 0]
    set out_iterm ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set out_iterm $iterm
      }
    }
    if {$out_iterm ne "" && [$out_iterm getNet] ne [$input getNet]} {
      set arrival [pw_arrival $out_iterm]
      if {abs($arrival - $want) < $best_error && (!$::pw_minimal || $arrival <= $want)} {
        set best_error [expr {abs($arrival - $want)}]
        set best [$out_iterm getNet]
        set best_arrival $arrival
      }
    }
    if {$stop ne "" && $inst eq $stop} {
      break
    }
  }
  if {$best eq ""} {
    utl::info FLW 963 [format "port window: %s (%s), no earlier net nearer %.1f ps" [$node getName] $what $want]
    return 0
  }
  set old [$input getNet]
  $input disconnect
  $input connect $best
  dict set ::port_window_touched [$old getName] $old
  dict set ::port_window_touched [$best getName] $best
  utl::info FLW 964 [format "port window: %s (%s) moved from %s to %s, %.1f ps earlier at its driver" \
    [$node getName] $what [$old getName] [$best getName] [expr {$input_arrival - $best_arrival}]]
  return [expr {$input_arrival - $best_arrival}]
}

set ::port_window_touched {}
if {![info exists pw_minimal]} {
  set pw_minimal 0
}
set ::pw_minimal $pw_minimal
if {![info exists ::port_window_delays]} {
  set ::port_window_delays 0
}
lassign [pw_port_registers] pw_core pw_ports
set pw_block [ord::get_db_block]
for {set pw_round 0} {$pw_round <= $pw_rounds} {incr pw_round} {
  lassign [pw_window $pw_core $pw_ports] pw_mean_arrival pw_lateness
  set pw_values [dict values $pw_lateness]
  set pw_early [tcl::mathfunc::min {*}$pw_values]
  set pw_late [tcl::mathfunc::max {*}$pw_values]
  set pw_over 0
  foreach value $pw_values {
    if {abs($value) > $pw_target} {
      incr pw_over
    }
  }
  utl::info FLW 962 [format "port window: round %d, %d port registers of %d, from %.1f to %.1f ps of the mean %.1f\
    ps at SS; %d beyond %.1f ps" $pw_round [dict size $pw_ports] [dict size $pw_core] $pw_early $pw_late \
    $pw_mean_arrival $pw_over $pw_target]
  set pw_delay_early [expr {[info exists pw_early_master] && $pw_early_master ne ""}]
  if {$pw_round == $pw_rounds || ($pw_late <= $pw_target && !($pw_delay_early && $pw_early < -$pw_target))} {
    break
  }
  # Group every port register under its clock node, and under its leaf buffer within a clock gate's group.
  set pw_groups {}
  set pw_leaves {}
  dict for {name pin} $pw_ports {
    set db_pin [[$pw_block findInst $name] findITerm CLK]
    set path [pw_clock_path $db_pin]
    lassign [pw_node $path] node input
    set value [dict get $pw_lateness $name]
    dict lappend pw_groups [$node getName] $value
    set leaf [lindex $path 0 0]
    if {$leaf ne $node} {
      dict set pw_leaves [$node getName] [$leaf getName] \
        [concat [expr {[dict exists $pw_leaves [$node getName] [$leaf getName]] ? \
          [dict get $pw_leaves [$node getName] [$leaf getName]] : {}}] $value]
    }
  }
  set pw_moved 0
  dict for {node_name values} $pw_groups {
    set high [tcl::mathfunc::max {*}$values]
    set low [tcl::mathfunc::min {*}$values]
    if {$high <= $pw_target} {
      continue
    }
    set node [$pw_block findInst $node_name]
    set gate [string match ICG* [[$node getMaster] getName]]
    if {$pw_minimal} {
      set shift [expr {$high - $pw_target}]
    } elseif {$gate} {
      # A clock gate's group is centred on its median, and its leaves that stay out are moved next.
      set sorted [lsort -real $values]
      set shift [expr {max(0.0, [lindex $sorted [expr {[llength $sorted] / 2}]])}]
    } else {
      set shift [expr {max($high - $pw_target, ($high + $low) / 2.0)}]
    }
    set achieved [pw_move $node $shift "" [format "%d port registers, %.1f to %.1f ps" [llength $values] $low $high]]
    if {$achieved > 0} {
      incr pw_moved
    }
    if {!$gate || ![dict exists $pw_leaves $node_name]} {
      continue
    }
    dict for {leaf_name leaf_values} [dict get $pw_leaves $node_name] {
      set leaf_high [expr {[tcl::mathfunc::max {*}$leaf_values] - $achieved}]
      set leaf_low [expr {[tcl::mathfunc::min {*}$leaf_values] - $achieved}]
      if {$leaf_high <= $pw_target} {
        continue
      }
      if {[pw_move [$pw_block findInst $leaf_name] [expr {($leaf_high + $leaf_low) / 2.0}] $node \
            [format "leaf under %s, %d port registers, %.1f to %.1f ps after it" $node_name [llength $leaf_values] \
              $leaf_low $leaf_high]] > 0} {
        incr pw_moved
      }
    }
  }
  # Early leaves: delay cells ahead of the leaf's clock input.
  if {$pw_delay_early} {
    set pw_early_leaves {}
    dict for {name pin} $pw_ports {
      set db_pin [[$pw_block findInst $name] findITerm CLK]
      set leaf [lindex [pw_clock_path $db_pin] 0 0]
      dict lappend pw_early_leaves [$leaf getName] [dict get $pw_lateness $name]
    }
    set pw_early_master_db [[ord::get_db] findMaster $pw_early_master]
    dict for {leaf_name values} $pw_early_leaves {
      set high [tcl::mathfunc::max {*}$values]
      set low [tcl::mathfunc::min {*}$values]
      if {$low >= -$pw_target} {
        continue
      }
      if {$pw_minimal} {
        set count [expr {int(ceil((-$pw_target - $low) / $pw_early_ps))}]
        set delay [expr {$pw_target - $high}]
        if {$count * $pw_early_ps > $delay} {
          set count 0
        }
      } else {
        set delay [expr {min(-($high + $low) / 2.0, $pw_target - $high)}]
        set count [expr {int(round($delay / $pw_early_ps))}]
      }
      if {$count < 1} {
        utl::info FLW 966 [format "port window: %s (%d port registers, %.1f to %.1f ps) left early, %.1f ps of room" \
          $leaf_name [llength $values] $low $high $delay]
        continue
      }
      set leaf [$pw_block findInst $leaf_name]
      set input [pw_clock_input $leaf]
      set box [$leaf getBBox]
      set old [$input getNet]
      set net $old
      for {set i 0} {$i < $count} {incr i} {
        set name port_window_delay_[incr ::port_window_delays]
        set inst [odb::dbInst_create $pw_block $pw_early_master_db $name]
        set out [odb::dbNet_create $pw_block ${name}_net]
        $out setSigType CLOCK
        [$inst findITerm A] connect $net
        [$inst findITerm Y] connect $out
        $inst setLocation [$box xMin] [$box yMin]
        $inst setPlacementStatus PLACED
        set net $out
      }
      $input disconnect
      $input connect $net
      dict set ::port_window_touched [$old getName] $old
      dict set ::port_window_touched [$net getName] $net
      utl::info FLW 801 [format "port window: %s (%d port registers, %.1f to %.1f ps) delayed by %d cells of %.1f ps" \
        $leaf_name [llength $values] $low $high $count $pw_early_ps]
      incr pw_moved
    }
  }
  if {$pw_moved == 0} {
    break
  }
  if {$pw_estimate} {
    estimate_parasitics -placement
  }
}
