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
# built for those loads: clock-pin slew reached 268 ps at TT, and the flops came later, not earlier. Trial t2 of
# run rti_tile_clock_v7 gave each input leaf group a buffer of its own on the net above the leaf's driver, and
# the 53 buffers made that net slow enough to clock the input port flops 33 ps later at FF. The offset is
# therefore made with delay stages below the leaves, mostly on the output port flops.

# OFFSET AT FF, LEAF NET BY LEAF NET
# The offset is taken between the two groups' mean arrivals at FF, on the built tree. The tree is about twice
# as slow at SS as at FF, so every picosecond of spread at FF costs two in the SS window of 5% of the period
# around the port registers' mean. The first routed tile with a uniform chain on every output leaf net gave
# 38 ps at FF but a window of -54/+55 ps at SS: the leaf nets differ by more than a stage. Each leaf net is
# therefore handled on its own:
# - input leveling: an input port flop group whose mean at SS is more than RTI_PORT_CLOCK_LEVEL ps before the
#   input port flops' mean there gets one delay stage, which pulls the early end of the window in;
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
proc late_group_mean {pins} {
  set values {}
  foreach pin $pins {
    lappend values [get_property [get_pins -of_objects [get_cells [[$pin getInst] getName]] -filter "name == CLK"] \
                      arrival_max_rise]
  }
  return [mean_of $values]
}
proc late_flops_mean {flops} {
  set pins {}
  dict for {name inst} $flops {
    lappend pins [$inst findITerm CLK]
  }
  return [late_group_mean $pins]
}
# A leaf net's flops in runs of at most RTI_PORT_CLOCK_STAGE_PINS along x. A leaf now drives up to 30 flops,
# and one delay stage on all of them took 48 ps at SS (trial t1 of run rti_tile_clock_v7).
proc leaf_groups {flops} {
  set size $::env(RTI_PORT_CLOCK_STAGE_PINS)
  set nets {}
  dict for {name inst} $flops {
    set pin [$inst findITerm CLK]
    dict lappend nets [[$pin getNet] getName] [list [[$inst getBBox] xMin] $pin]
  }
  set groups {}
  dict for {net_name entries} $nets {
    set entries [lsort -integer -index 0 $entries]
    for {set first 0} {$first < [llength $entries]} {incr first $size} {
      set pins {}
      foreach entry [lrange $entries $first [expr {$first + $size - 1}]] {
        lappend pins [lindex $entry 1]
      }
      dict set groups "$net_name:$first" $pins
    }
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

# Leveling is judged at SS, where the window binds.
set leveled 0
set input_mean_late [late_flops_mean $inputs]
dict for {net_name pins} [leaf_groups $inputs] {
  if {[late_group_mean $pins] < $input_mean_late - $::env(RTI_PORT_CLOCK_LEVEL)} {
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
# A group may stop up to RTI_PORT_CLOCK_BAND ps short of the target, so that the groups end around it rather than
# all above it; the whole offset is brought up to the target afterwards, earliest groups first.
set band $::env(RTI_PORT_CLOCK_BAND)
for {set round 1} {$round <= 8} {incr round} {
  set late {}
  dict for {net_name pins} $output_groups {
    if {[group_mean $pins] < $target - $band} {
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
# The whole offset up to the target, one stage at a time on the output group that is earliest at SS
set offset [expr {[flops_mean $flops] - $input_mean}]
for {set extra 0} {$offset < $::env(RTI_PORT_CLOCK_OFFSET) + 1 && $extra < 60} {incr extra} {
  set earliest ""
  dict for {net_name pins} $output_groups {
    set mean [late_group_mean $pins]
    if {$earliest eq "" || $mean < $earliest_mean} {
      set earliest $net_name
      set earliest_mean $mean
    }
  }
  add_stage [dict get $output_groups $earliest]
  estimate_parasitics -placement
  set offset [expr {[flops_mean $flops] - $input_mean}]
}
if {$extra > 0} {
  detailed_placement
  estimate_parasitics -placement
  set input_mean [flops_mean $inputs]
  set offset [expr {[flops_mean $flops] - $input_mean}]
}
utl::info FLW 988 [format "tile: %d output port flop groups given a stage more for the whole offset" $extra]
set groups_late 0
dict for {net_name pins} $output_groups {
  if {[group_mean $pins] < $target - $band - 1} {
    incr groups_late
  }
}
if {$offset < $::env(RTI_PORT_CLOCK_OFFSET) || $groups_late > 0} {
  utl::error FLW 984 [format "output port flops only %.1f ps after input port flops at FF, %d groups short" \
    $offset $groups_late]
}
utl::info FLW 982 [format "tile: %d output port flops and %d input port flops, %d delay stages, offset %.1f ps at FF" \
  [dict size $flops] [dict size $inputs] $::rti_delay_added $offset]

# PORT WINDOW AROUND THE MEAN OF ALL REGISTERS
# Sign-off holds the registers on port paths within 5% of the period of the mean clock arrival of all registers,
# at every corner, and SS is the widest. Two thirds of the registers are internal. On the routed tile of run
# rti_tile_v5_eco (sta with sign-off's SS parasitics, run rti_top_v3), they sat 9.2 ps before that mean, and the
# port registers' span, from 25.6 ps before it to 66.6 ps after it, was centred 20.5 ps after it. The internal
# leaf groups that are earliest at SS therefore get a delay stage, RTI_PORT_CLOCK_CENTRE_CHUNK groups a step,
# while the centre of the port registers' span at SS lies more than 0.5 ps after the mean of all registers. The
# registers on port paths are found as sign-off finds them: the endpoints of paths from the inputs and the
# startpoints of paths to the outputs, in the functional SDC.
proc port_path_registers {} {
  set names {}
  foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 1000000 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set cells [get_cells -quiet -of_objects [get_property $path endpoint]]
    if {[llength $cells] == 1} {
      dict set names [[sta::sta_to_db_inst $cells] getName] 1
    }
  }
  foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1000000 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set cells [get_cells -quiet -of_objects [get_property $path startpoint]]
    if {[llength $cells] == 1} {
      dict set names [[sta::sta_to_db_inst $cells] getName] 1
    }
  }
  return $names
}
proc window_at_ss {port_names} {
  set all {}
  set port {}
  foreach pin [all_registers -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    lappend all $arrival
    if {[dict exists $port_names [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName]]} {
      lappend port $arrival
    }
  }
  set mean [mean_of $all]
  return [list [expr {[tcl::mathfunc::min {*}$port] - $mean}] [expr {[tcl::mathfunc::max {*}$port] - $mean}] \
            [llength $port] [llength $all]]
}
if {$::env(RTI_PORT_CLOCK_CENTRE_STEPS) > 0} {
  set port_names [port_path_registers]
  set internal {}
  foreach pin [all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set name [$inst getName]
    if {![dict exists $port_names $name] && [regexp {^(SDFH|DFFH)} [[$inst getMaster] getName]]} {
      dict set internal $name $inst
    }
  }
  lassign [window_at_ss $port_names] early late ports registers
  utl::info FLW 989 [format "tile: %d of %d registers on port paths, from %.1f to %.1f ps of the mean at SS; %d internal\
    flops in %d leaf groups" $ports $registers $early $late [dict size $internal] [dict size [leaf_groups $internal]]]
  # A step delays the RTI_PORT_CLOCK_CENTRE_CHUNK earliest internal leaf groups at SS by a stage each, which
  # also narrows the internal registers' own spread; steps go on while the window's centre is over 0.5 ps late.
  set step 0
  set delayed 0
  while {$step < $::env(RTI_PORT_CLOCK_CENTRE_STEPS) && ($early + $late) / 2.0 > 0.5} {
    set order {}
    dict for {net_name pins} [leaf_groups $internal] {
      lappend order [list $pins [late_group_mean $pins]]
    }
    foreach entry [lrange [lsort -real -index 1 $order] 0 [expr {$::env(RTI_PORT_CLOCK_CENTRE_CHUNK) - 1}]] {
      add_stage [lindex $entry 0]
      incr delayed
    }
    estimate_parasitics -placement
    lassign [window_at_ss $port_names] early late ports registers
    incr step
  }
  detailed_placement
  estimate_parasitics -placement
  lassign [window_at_ss $port_names] early late ports registers
  utl::info FLW 990 [format "tile: %d steps, %d internal leaf groups delayed a stage; port registers from %.1f to\
    %.1f ps of the mean at SS" $step $delayed $early $late]
}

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
