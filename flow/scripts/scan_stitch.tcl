# ORFS sources this file inside a procedure, so the names that the procedures below use are made global.
global block units not_last
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
set buffer_master [$db findMaster $::env(RTI_SCAN_BUFFER)]

proc um {value} {
  global units
  return [expr {$value / double($units)}]
}

proc driver_of {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return $pin
    }
  }
  return ""
}

# The clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {pin} {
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
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set pin [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set pin [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

proc pin_location {port} {
  set box [[lindex [$port getBPins] 0] getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Columns of flops from the from_x side to the other, each column walked alternately up and down
proc snake {flops from_x to_x} {
  set column_width 4.0
  set keyed {}
  foreach flop $flops {
    lassign [centre $flop] x y
    set distance [expr {$to_x > $from_x ? $x - $from_x : $from_x - $x}]
    lappend keyed [list [expr {int(floor($distance / $column_width))}] $y $flop]
  }
  set order {}
  set column ""
  set run {}
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lassign $entry index y flop
    if {$index ne $column && $column ne ""} {
      lappend order {*}[expr {$column % 2 ? [lreverse $run] : $run}]
      set run {}
    }
    set column $index
    lappend run $flop
  }
  lappend order {*}[expr {$column % 2 ? [lreverse $run] : $run}]
  return $order
}

# A net with no load left: remove it and the buffer or tie that drove only it
proc remove_unloaded {net} {
  global block
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    foreach pin [$net getITerms] {
      if {[$pin isInputSignal]} {
        incr loads
      }
    }
    if {$loads > 0} {
      return
    }
    set driver [driver_of $net]
    set next "NULL"
    if {$driver ne ""} {
      set inst [$driver getInst]
      if {![regexp {^(BUF|TIE)} [[$inst getMaster] getName]]} {
        return
      }
      set input [$inst findITerm A]
      if {$input ne "NULL"} {
        set next [$input getNet]
      }
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    set net $next
  }
}

proc place_beside {inst port} {
  global block units
  lassign [pin_location $port] x y
  set core [$block getCoreArea]
  set x [expr {min(max($x * $units, [$core xMin]), [$core xMax] - 1000)}]
  set y [expr {min(max($y * $units, [$core yMin]), [$core yMax] - 1000)}]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

# SCAN FLOPS BY CLOCK
set by_clock {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict lappend by_clock [clock_port [$inst findITerm CLK]] $inst
  }
}
if {[dict exists $by_clock ""]} {
  utl::error FLW 921 "[llength [dict get $by_clock {}]] scan flops have no clock port behind them"
}

# Flops whose chain may not end on them: first stages of synchronisers
set not_last [env_var_or_empty RTI_SCAN_NOT_LAST]
proc may_end {flop} {
  global not_last
  foreach pattern $not_last {
    if {[string match $pattern [$flop getName]]} {
      return 0
    }
  }
  return 1
}

# CHAINS
# The flops of each clock go to its chains in bands of equal count, from the bottom up, in the order of the
# chains' input pins. A chain whose pins face each other across the block snakes from one to the other; one
# with both pins on one edge goes out along the lower half of its band and back along the upper half.
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
set width [um [[$block getDieArea] dx]]
dict for {clock flops} $by_clock {
  set chains {}
  foreach chain $::env(RTI_SCAN_CHAINS) {
    lassign [split $chain :] chain_clock scan_in scan_out
    if {$chain_clock eq $clock} {
      lappend chains [list [lindex [pin_location [$block findBTerm $scan_in]] 1] $scan_in $scan_out]
    }
  }
  if {![llength $chains]} {
    utl::error FLW 922 "no scan chain is listed for the [llength $flops] flops on $clock"
  }
  set chains [lsort -real -index 0 $chains]
  set flops [lsort -real -command {apply {{a b} {
    expr {[lindex [centre $a] 1] < [lindex [centre $b] 1] ? -1 : 1}
  }}} $flops]
  set count [llength $flops]

  for {set k 0} {$k < [llength $chains]} {incr k} {
    lassign [lindex $chains $k] - scan_in scan_out
    set band [lrange $flops [expr {$k * $count / [llength $chains]}] [expr {($k + 1) * $count / [llength $chains] - 1}]]
    set in_port [$block findBTerm $scan_in]
    set out_port [$block findBTerm $scan_out]
    lassign [pin_location $in_port] in_x in_y
    lassign [pin_location $out_port] out_x out_y
    if {abs($out_x - $in_x) > $width / 2} {
      set order [snake $band $in_x $out_x]
    } else {
      set half [expr {[llength $band] / 2}]
      set far [expr {$in_x < $width / 2 ? $width : 0.0}]
      set order [concat [snake [lrange $band 0 [expr {$half - 1}]] $in_x $far] [snake [lrange $band $half end] $far $in_x]]
    }

    # The chain must not end on a synchroniser's first stage.
    set last [expr {[llength $order] - 1}]
    while {$last > 0 && ![may_end [lindex $order $last]]} {
      set order [lreplace $order $last-1 $last [lindex $order $last] [lindex $order $last-1]]
      incr last -1
    }

    # Input buffer beside the pin, then flop to flop from QN to SI
    set in_net [$in_port getNet]
    if {$in_net eq "NULL"} {
      set in_net [odb::dbNet_create $block $scan_in]
      $in_port connect $in_net
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$k\_$clock"]
    place_beside $buffer $in_port
    [$buffer findITerm A] connect $in_net
    set net [odb::dbNet_create $block "scan_in_net_$k\_$clock"]
    [$buffer findITerm Y] connect $net
    foreach flop $order {
      set si [$flop findITerm SI]
      if {[$si getNet] ne "NULL"} {
        $si disconnect
      }
      $si connect $net
      set qn [$flop findITerm QN]
      set net [$qn getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$flop getName]_scan_qn"]
        $qn connect $net
      }
    }

    # Output buffer beside the pin; the tie that held the port low goes
    set old [$out_port getNet]
    if {$old ne "NULL"} {
      $out_port disconnect
      remove_unloaded $old
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$k\_$clock"]
    place_beside $buffer $out_port
    [$buffer findITerm A] connect $net
    set out_net [odb::dbNet_create $block "scan_out_net_$k\_$clock"]
    [$buffer findITerm Y] connect $out_net
    $out_port connect $out_net

    puts $report "$scan_in -> $scan_out ($clock): [llength $order] flops, last [[lindex $order end] getName]"
    utl::info FLW 923 "scan chain $scan_in -> $scan_out on $clock: [llength $order] flops"
  }
}
close $report

# SUPPLIES
# Port buffers, timing-driven rebuffering and the chain buffers all came after the grid.
global_connect
