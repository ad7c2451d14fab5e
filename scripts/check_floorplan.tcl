source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(RTI_CHECK_DB)

# A test case may patch the database before the checks.
if {[info exists ::env(RTI_CASE)] && $::env(RTI_CASE) ne ""} {
  source $::env(RTI_CASE)
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set units [$block getDbUnitsPerMicron]
set level $::env(DESIGN_NAME)
set die [$block getDieArea]
set core [$block getCoreArea]
set failures {}

proc fail {message} {
  lappend ::failures $message
}

proc um {value} {
  return [expr {$value / double($::units)}]
}

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_box {port} {
  return [[lindex [$port getBPins] 0] getBBox]
}

proc pin_layer {port} {
  return [[[lindex [[lindex [$port getBPins] 0] getBoxes] 0] getTechLayer] getName]
}

proc on_track {layer position} {
  if {![info exists ::tracks($layer)]} {
    set grid [$::block findTrackGrid [$::tech findLayer $layer]]
    set positions [expr {[[$::tech findLayer $layer] getDirection] eq "HORIZONTAL" ? [$grid getGridY] : [$grid getGridX]}]
    set ::tracks($layer) [lsort -integer $positions]
  }
  return [expr {[lsearch -sorted -integer $::tracks($layer) $position] >= 0}]
}

proc through_buffers {pin} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$pin getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} {
        return [$port getName]
      }
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set pin [[$driver getInst] findITerm A]
  }
  return ""
}

# The loads reached from a net through buffers: SI pins, macro pins and output ports
proc chain_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "OUTPUT"} {
        lappend found [list port [$port getName]]
      }
    }
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} {
        continue
      }
      set inst [$pin getInst]
      set master [$inst getMaster]
      set name [[$pin getMTerm] getName]
      if {[string match SDFH* [$master getName]] && $name eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[$master getType] eq "BLOCK"} {
        lappend found [list macro $pin]
      } elseif {[regexp {^(BUF|HB)} [$master getName]]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $found
}

# Walks one chain from its input port; returns the flops in order and the end it reached
proc walk_chain {scan_in} {
  set port [$::block findBTerm $scan_in]
  set flops {}
  set net [$port getNet]
  set end ""
  while {$net ne "NULL" && $net ne ""} {
    set next ""
    set ends {}
    foreach load [chain_loads $net] {
      lassign $load kind object
      if {$kind eq "flop"} {
        lappend ends $object
      } elseif {$kind eq "port" && [string match scan_out* $object]} {
        set end $object
      } elseif {$kind eq "macro" && [string match scan_in* [[$object getMTerm] getName]]} {
        set end $object
      }
    }
    if {[llength $ends] > 1} {
      fail "chain from $scan_in forks after [llength $flops] flops"
      break
    }
    if {![llength $ends]} {
      break
    }
    set flop [lindex $ends 0]
    if {[lsearch -exact $flops $flop] >= 0} {
      fail "chain from $scan_in loops"
      break
    }
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
  }
  return [list $flops $end]
}

# SETTINGS
# Tiles route M1 to M6 with supply pins on M6; the top routes M1 to M7, with M8 and M9 for power only.
set targets [dict create \
  rti_tile {top_layer M6 supply_layer M6 utilization 0.58} \
  rti_top {top_layer M7 supply_layer M9 utilization 0.52}]
set top_layer [dict get $targets $level top_layer]
if {$::env(MIN_ROUTING_LAYER) ne "M2" || $::env(MAX_ROUTING_LAYER) ne $top_layer} {
  fail "routing layers are $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER), not M2-$top_layer"
}
set top_number [[$tech findLayer $top_layer] getRoutingLevel]
foreach port [$block getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      if {[$port getSigType] in {POWER GROUND}} {
        if {[$layer getName] ne [dict get $targets $level supply_layer]} {
          fail "supply pin [$port getName] on [$layer getName]"
        }
      } elseif {[$layer getRoutingLevel] > $top_number} {
        fail "pin [$port getName] on [$layer getName], above $top_layer"
      }
    }
  }
}
# Each routed net's wire is decoded shape by shape; a database before routing has no wires and skips this.
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  set levels {}
  $decoder begin [$net getWire]
  while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL"} {
      lappend levels [$layer getRoutingLevel]
    }
  }
  foreach layer_number [lsort -unique $levels] {
    if {$layer_number > $top_number} {
      fail "net [$net getName] is routed above $top_layer"
    }
  }
}

# CELLS, UTILIZATION AND SLVT SHARE
set cell_area 0
set macro_area 0
set cells 0
set slvt 0
set outside_core 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    incr outside_core
  }
  # Filler and decap cells fill what is left after routing and count neither as cells nor as used area.
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^TAPCELL} [$master getName]]} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
if {$outside_core} {
  fail "$outside_core cells lie outside the core"
}
set slvt_share [expr {100.0 * $slvt / max($cells, 1)}]
if {$slvt_share > 28.0} {
  fail [format "SLVT share %.1f%% of %d cells, above 28%%" $slvt_share $cells]
}

# SCAN FLOPS AND ENABLES
set scan_en $::env(RTI_SCAN_EN)
set scan_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL|SDFL)} $master]} {
    fail "[$inst getName] is a $master, not a scan flop"
  } elseif {[string match SDFH* $master] || [string match ICG* $master]} {
    if {[through_buffers [$inst findITerm SE]] ne $scan_en} {
      fail "SE of [$inst getName] is not driven by $scan_en"
    }
    if {[string match SDFH* $master]} {
      lappend scan_flops $inst
    }
  }
}

# OWN CHAINS
set on_chain {}
set lengths {}
foreach chain $::env(RTI_SCAN_CHAINS) {
  lassign [split $chain :] clock scan_in scan_out
  lassign [walk_chain $scan_in] flops end
  if {$end ne $scan_out} {
    fail "chain $scan_in ends at '$end' after [llength $flops] flops, not at $scan_out"
  }
  foreach flop $flops {
    dict set on_chain [$flop getName] 1
  }
  foreach pattern [env_var_or_empty RTI_SCAN_NOT_LAST] {
    if {[llength $flops] && [string match $pattern [[lindex $flops end] getName]]} {
      fail "chain $scan_in ends on [[lindex $flops end] getName], a synchroniser's first stage"
    }
  }
  dict lappend lengths $clock [llength $flops]
}
foreach flop $scan_flops {
  if {![dict exists $on_chain [$flop getName]]} {
    fail "scan flop [$flop getName] is on no chain"
  }
}
dict for {clock counts} $lengths {
  if {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts] > 1} {
    fail "chains on $clock are unbalanced: $counts flops"
  }
}

set summary [format "%d cells, SLVT %.1f%%, %d scan flops on chains %s" $cells $slvt_share [llength $scan_flops] $lengths]
source [file dirname [info script]]/check_floorplan_$level.tcl

# VERDICT
set title "check_floorplan $level [file tail $::env(RTI_CHECK_DB)]"
puts "$title: $summary"
if {[llength $failures]} {
  foreach failure [lrange $failures 0 49] {
    puts "FAIL: $failure"
  }
  puts "$title: FAIL ([llength $failures])"
  exit 1
}
puts "$title: PASS"
