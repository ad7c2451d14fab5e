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
foreach name [dict keys $inputs] {
  if {[dict exists $flops $name]} {
    dict unset flops $name
    dict unset inputs $name
  }
}

# INPUT PORT FLOPS EARLY
# Each input port flop moves from its leaf net to the net that drives the leaf buffer, one buffer earlier.
set moved 0
dict for {name inst} $inputs {
  set pin [$inst findITerm CLK]
  set leaf [$pin getNet]
  set driver ""
  foreach other [$leaf getITerms] {
    if {[$other isOutputSignal]} {
      set driver [$other getInst]
    }
  }
  if {$driver eq "" || ![regexp {^(BUF|CKBUF)} [[$driver getMaster] getName]]} {
    continue
  }
  set parent [[$driver findITerm A] getNet]
  if {[llength [$parent getBTerms]] > 0} {
    continue
  }
  $pin disconnect
  $pin connect $parent
  incr moved
}
utl::info FLW 987 "tile: $moved of [dict size $inputs] input port flops one buffer up the tree"

# OFFSET AT FF
# The offset is taken between the two groups' mean arrivals at FF, on the built tree.
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
proc mean_early_arrival {flops} {
  set sum 0.0
  dict for {name inst} $flops {
    set sum [expr {$sum + [get_property [get_pins -of_objects [get_cells $name] -filter "name == CLK"] arrival_min_rise]}]
  }
  return [expr {$sum / [dict size $flops]}]
}
proc port_offset {inputs outputs} {
  estimate_parasitics -placement
  return [expr {[mean_early_arrival $outputs] - [mean_early_arrival $inputs]}]
}

# One chain of delay buffers for each leaf net of the tree that clocks output port flops, grown a stage at a
# time until the output port flops are RTI_PORT_CLOCK_OFFSET ps after the input port flops at FF
set by_net {}
dict for {name inst} $flops {
  set pin [$inst findITerm CLK]
  dict lappend by_net [[$pin getNet] getName] $pin
}
set master [$db findMaster $::env(RTI_PORT_CLOCK_DELAY)]
set ends {}
dict for {net_name pins} $by_net {
  dict set ends $net_name [$block findNet $net_name]
}
set offset [port_offset $inputs $flops]
utl::info FLW 983 [format "tile: output port flops %.1f ps after input port flops at FF on the bare tree" $offset]
set stage 0
while {$offset < $::env(RTI_PORT_CLOCK_OFFSET)} {
  if {$stage == 8} {
    utl::error FLW 984 [format "output port flops only %.1f ps after input port flops after %d stages" $offset $stage]
  }
  set count 0
  dict for {net_name pins} $by_net {
    set x 0
    set y 0
    foreach pin $pins {
      set box [[$pin getInst] getBBox]
      incr x [$box xMin]
      incr y [$box yMin]
    }
    set buffer [odb::dbInst_create $block $master "port_clock_delay_${count}_$stage"]
    set net [odb::dbNet_create $block "port_clock_delay_${count}_${stage}_net"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [dict get $ends $net_name]
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]
    $buffer setPlacementStatus PLACED
    foreach pin $pins {
      $pin disconnect
      $pin connect $net
    }
    dict set ends $net_name $net
    incr count
  }
  incr stage
  detailed_placement
  set offset [port_offset $inputs $flops]
  utl::info FLW 985 [format "tile: %d delay stages on %d leaf nets, output port flops %.1f ps after input port flops at FF" $stage $count $offset]
}
utl::info FLW 982 "tile: [dict size $flops] output port flops and [dict size $inputs] input port flops, $stage delay stages"
detailed_placement
global_connect

source $::env(RTI_FLOW)/cts_repair.tcl
