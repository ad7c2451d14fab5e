# PORT FLOP OFFSET
# Every hop runs from an output port flop of one tile to an input port flop of the next across a channel that
# holds no cells, so hold there cannot be repaired at the top. The input port flops of the chain are therefore
# clocked a little early and the output port flops a little late, within the window that port registers have
# around the mean arrival.
global block
set block [ord::get_db_block]
set db [ord::get_db]

proc driver_of {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return [$pin getInst]
    }
  }
  return ""
}

set flops {}
foreach port [$block getBTerms] {
  if {[$port getIoType] ne "OUTPUT" || ![regexp {^(lead_out|trail_out|index_out|reset_out)} [$port getName]]} {
    continue
  }
  set inst [driver_of [$port getNet]]
  while {$inst ne "" && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
    set inst [driver_of [[$inst findITerm A] getNet]]
  }
  if {$inst eq "" || ![string match SDFH* [[$inst getMaster] getName]]} {
    utl::error FLW 981 "output port [$port getName] is not driven by a port flop"
  }
  dict set flops [$inst getName] $inst
}

# INPUT PORT FLOPS
# The flops that each chain input reaches through buffers and inverters
set inputs {}
foreach port [$block getBTerms] {
  if {[$port getIoType] ne "INPUT" || ![regexp {^(lead_in|trail_in|index_in|reset_in)} [$port getName]]} {
    continue
  }
  set nets [list [$port getNet]]
  for {set depth 0} {$depth < 6 && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach net $nets {
      foreach pin [$net getITerms] {
        set inst [$pin getInst]
        set master [[$inst getMaster] getName]
        if {![$pin isInputSignal]} {
          continue
        } elseif {[string match SDFH* $master]} {
          dict set inputs [$inst getName] $inst
        } elseif {[regexp {^(BUF|INV)} $master]} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set nets $next
  }
}

# A flop that is an input and an output port flop at once (reset, index) stays on the tree, as the bus flops do.
set both {}
foreach name [dict keys $inputs] {
  if {[dict exists $flops $name]} {
    dict set both $name [dict get $flops $name]
    dict unset flops $name
    dict unset inputs $name
  }
}

# INPUT PORT FLOPS STAY ON THEIR LEAVES
# The first routed tile moved the input port flops one buffer up the tree. The nets above the leaves were not
# built for those loads: clock-pin slew reached 268 ps at TT, and the flops came later, not earlier. The offset
# is therefore made with delay stages below the leaves, mostly on the output port flops.

# OFFSET AT FF, LEAF NET BY LEAF NET
# The offset is taken between the two groups' mean arrivals at FF, on the built tree. The tree is about twice
# as slow at SS as at FF, so every picosecond of spread at FF costs two in the SS window of 5% of the period
# around the port registers' mean. The first routed tile with a uniform chain on every output leaf net gave
# 38 ps at FF but a window of -54/+55 ps at SS: the leaf nets differ by more than a stage. Each leaf net is
# therefore handled on its own:
# - input leveling: an input port flop group whose mean at FF is more than RTI_PORT_CLOCK_LEVEL ps before the
#   input port flops' mean gets one delay stage, which pulls the early end of the window in;
# - output targeting: each output port flop group gets stages one at a time until its own mean is at least
#   RTI_PORT_CLOCK_OFFSET + 1 ps after the input port flops' mean, at most eight.
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
proc early_arrival {inst} {
  return [get_property [get_pins -of_objects [get_cells [$inst getName]] -filter "name == CLK"] arrival_min_rise]
}
proc mean_of {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}
proc group_mean {pins} {
  set values {}
  foreach pin $pins {
    lappend values [early_arrival [$pin getInst]]
  }
  return [mean_of $values]
}
proc flops_mean {flops} {
  set values {}
  dict for {name inst} $flops {
    lappend values [early_arrival $inst]
  }
  return [mean_of $values]
}
proc leaf_groups {flops} {
  set groups {}
  dict for {name inst} $flops {
    set pin [$inst findITerm CLK]
    dict lappend groups [[$pin getNet] getName] $pin
  }
  return $groups
}

# One more delay stage between a group's present clock net and its clock pins, at the pins' centre
# The hook is sourced inside a procedure, so the procedure's state is kept in the global namespace.
set ::rti_delay_master [$db findMaster $::env(RTI_PORT_CLOCK_DELAY)]
set ::rti_delay_added 0
proc add_stage {pins} {
  set block $::block
  set master $::rti_delay_master
  set added $::rti_delay_added
  set x 0
  set y 0
  foreach pin $pins {
    set box [[$pin getInst] getBBox]
    incr x [$box xMin]
    incr y [$box yMin]
  }
  set from [[lindex $pins 0] getNet]
  set buffer [odb::dbInst_create $block $master "port_clock_delay_$added"]
  set net [odb::dbNet_create $block "port_clock_delay_${added}_net"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $from
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]
  $buffer setPlacementStatus PLACED
  foreach pin $pins {
    $pin disconnect
    $pin connect $net
  }
  incr ::rti_delay_added
}

estimate_parasitics -placement
set input_mean [flops_mean $inputs]
set offset [expr {[flops_mean $flops] - $input_mean}]
utl::info FLW 983 [format "tile: output port flops %.1f ps after input port flops at FF on the bare tree" $offset]

set leveled 0
dict for {net_name pins} [leaf_groups $inputs] {
  if {[group_mean $pins] < $input_mean - $::env(RTI_PORT_CLOCK_LEVEL)} {
    add_stage $pins
    incr leveled
  }
}
if {$leveled > 0} {
  detailed_placement
  estimate_parasitics -placement
  set input_mean [flops_mean $inputs]
}
utl::info FLW 987 [format "tile: %d input port flop groups delayed by a stage, input port flops' mean %.1f ps at FF" \
  $leveled $input_mean]

set output_groups [leaf_groups $flops]
set target [expr {$input_mean + $::env(RTI_PORT_CLOCK_OFFSET) + 1}]
for {set round 1} {$round <= 8} {incr round} {
  set late {}
  dict for {net_name pins} $output_groups {
    if {[group_mean $pins] < $target} {
      lappend late $net_name
    }
  }
  if {[llength $late] == 0} {
    break
  }
  foreach net_name $late {
    add_stage [dict get $output_groups $net_name]
  }
  detailed_placement
  estimate_parasitics -placement
  set input_mean [flops_mean $inputs]
  set target [expr {$input_mean + $::env(RTI_PORT_CLOCK_OFFSET) + 1}]
  utl::info FLW 985 [format "tile: round %d delayed %d of %d output port flop groups, target %.1f ps at FF" \
    $round [llength $late] [dict size $output_groups] $target]
}
set offset [expr {[flops_mean $flops] - $input_mean}]
set groups_late 0
dict for {net_name pins} $output_groups {
  if {[group_mean $pins] < $target} {
    incr groups_late
  }
}
if {$offset < $::env(RTI_PORT_CLOCK_OFFSET) || $groups_late > 0} {
  utl::error FLW 984 [format "output port flops only %.1f ps after input port flops at FF, %d groups short" \
    $offset $groups_late]
}
utl::info FLW 982 [format "tile: %d output port flops and %d input port flops, %d delay stages, offset %.1f ps at FF" \
  [dict size $flops] [dict size $inputs] $::rti_delay_added $offset]

# WINDOW
# Every port register's arrival against the mean of all of them, at FF (early) and SS (late), for the log; the
# sign-off window is 5% of the period at every corner.
set port_registers [dict merge $inputs $flops $both]
foreach {corner property} {FF arrival_min_rise SS arrival_max_rise} {
  set arrivals {}
  dict for {name inst} $port_registers {
    lappend arrivals [get_property [get_pins -of_objects [get_cells $name] -filter "name == CLK"] $property]
  }
  set mean [mean_of $arrivals]
  set early [expr {$mean - [tcl::mathfunc::min {*}$arrivals]}]
  set late [expr {[tcl::mathfunc::max {*}$arrivals] - $mean}]
  utl::info FLW 986 [format "tile: port registers at %s from %.1f ps before to %.1f ps after their mean of %.1f ps" \
    $corner $early $late $mean]
}
detailed_placement
global_connect

source $::env(RTI_FLOW)/cts_repair.tcl
