source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(RTI_CHECK_DB)

# A test case may patch the database before the check.
if {[info exists ::env(RTI_CASE)] && $::env(RTI_CASE) ne ""} {
  source $::env(RTI_CASE)
}
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set failures {}

proc fail {message} {
  lappend ::failures $message
}

# Pin centres are kept doubled, in database units, so that every comparison is exact.
proc um {doubled} {
  return [format %.3f [expr {$doubled / 2.0 / $::units}]]
}

proc centre {object} {
  set box [$object getBBox]
  return [list [expr {[$box xMin] + [$box xMax]}] [expr {[$box yMin] + [$box yMax]}]]
}

proc tile_pin {k name} {
  set pin [[dict get $::tiles $k] findITerm $name]
  if {$pin eq "NULL"} {
    fail "u_tile\[$k\] has no pin $name"
  }
  return $pin
}

proc port {name} {
  set port [$::block findBTerm $name]
  if {$port eq "NULL" || ![llength [$port getBPins]]} {
    fail "port $name is missing or has no pin"
    return NULL
  }
  return $port
}

# Tile pins and output ports that a net reaches, through buffers and inverters
proc loads {net} {
  set found {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "OUTPUT"} {
        lappend found $port
      }
    }
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} {
        continue
      }
      set inst [$pin getInst]
      set master [$inst getMaster]
      if {[$master getName] eq "rti_tile"} {
        lappend found $pin
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

proc name_of {object} {
  if {[string match *dbITerm* $object]} {
    return [string map {\\ {}} "[[$object getInst] getName]/[[$object getMTerm] getName]"]
  }
  return [$object getName]
}

proc layer_of {object} {
  if {[string match *dbITerm* $object]} {
    set box [lindex [[lindex [[$object getMTerm] getMPins] 0] getGeometry] 0]
  } else {
    set box [lindex [[lindex [$object getBPins] 0] getBoxes] 0]
  }
  return [[$box getTechLayer] getName]
}

# Records one connection. Along is the coordinate that must match, less the planned step between the two
# pins (the row pitch across the turn); across is the distance the wire spans.
proc connection {class from to axis {step 0}} {
  if {$from eq "NULL" || $to eq "NULL"} {
    return
  }
  if {[lsearch -exact [loads [$from getNet]] $to] < 0} {
    fail "[name_of $from] does not reach [name_of $to]"
    return
  }
  lassign [centre $from] from_x from_y
  lassign [centre $to] to_x to_y
  if {$class eq "turn"} {
    set offset [expr {$to_y - $from_y - $step}]
    set across [expr {abs($to_y - $from_y)}]
  } elseif {$axis eq "y"} {
    set offset [expr {$to_y - $from_y - $step}]
    set across [expr {abs($to_x - $from_x)}]
  } else {
    set offset [expr {$to_x - $from_x}]
    set across [expr {abs($to_y - $from_y)}]
  }
  set extra ""
  # Both ends of the turn face east, so they must also share an x position.
  if {$class eq "turn"} {
    set across_offset [expr {$to_x - $from_x}]
    set extra " x offset [um $across_offset] um"
    if {$across_offset != 0} {
      fail "turn [name_of $from] and [name_of $to] are [um $across_offset] um apart in x"
    }
    dict set ::totals $class total [expr {[dict get $::totals $class total] + abs($across_offset)}]
  }
  puts [format "%-5s %-28s %s (%s, %s) -> %-28s %s (%s, %s) across %s um offset %s um%s" $class \
    [name_of $from] [layer_of $from] [um $from_x] [um $from_y] \
    [name_of $to] [layer_of $to] [um $to_x] [um $to_y] [um $across] [um $offset] $extra]
  dict with ::totals $class {
    incr count
    set total [expr {$total + abs($offset)}]
    set worst [expr {max($worst, abs($offset))}]
    if {$offset != 0} {
      incr misses
    }
  }
  if {$offset != 0} {
    fail "$class [name_of $from] and [name_of $to] are [um $offset] um apart along the channel"
  }
}

# TILES
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rti_tile"} {
    regexp {\[([0-9]+)\\?\]} [$inst getName] -> k
    dict set tiles $k $inst
  }
}
for {set k 0} {$k < 16} {incr k} {
  if {![dict exists $tiles $k]} {
    fail "u_tile\[$k\] is missing"
  }
}
set classes {hop turn bus lsu_in lsu_out}
set totals {}
foreach class $classes {
  dict set totals $class {count 0 total 0 worst 0 misses 0}
}

if {[dict size $tiles] == 16} {
  # HOPS AND TURN
  # Every output of tile k but the bus goes to the input of the same name on tile k+1, across a column
  # channel at the same height, or across the turn at the same height in the other row.
  set row_pitch [expr {2 * ([[[dict get $tiles 8] getBBox] yMin] - [[[dict get $tiles 7] getBBox] yMin])}]
  for {set k 0} {$k < 15} {incr k} {
    set from_tile [dict get $tiles $k]
    set outputs 0
    foreach pin [$from_tile getITerms] {
      set name [[$pin getMTerm] getName]
      if {![$pin isOutputSignal] || [string match bus_out* $name]} {
        continue
      }
      regsub {_out} $name {_in} partner
      if {$k == 7} {
        connection turn $pin [tile_pin 8 $partner] y $row_pitch
      } else {
        connection hop $pin [tile_pin [expr {$k + 1}] $partner] y
      }
      incr outputs
    }
    if {!$outputs} {
      fail "u_tile\[$k\] has no chain outputs"
    }
  }

  # RETURN BUS
  # lsu_in[c*64+j] enters north tile 15-c at bus_in[63-j]; that tile's bus_out[63-j] goes down to bus_in[j]
  # of south tile c, whose bus_out[j] leaves as lsu_out[c*64+j].
  for {set c 0} {$c < 8} {incr c} {
    set north [expr {15 - $c}]
    for {set j 0} {$j < 64} {incr j} {
      set bit [expr {$c * 64 + $j}]
      set mirror [expr {63 - $j}]
      connection lsu_in [port "lsu_in\[$bit\]"] [tile_pin $north "bus_in\[$mirror\]"] x
      connection bus [tile_pin $north "bus_out\[$mirror\]"] [tile_pin $c "bus_in\[$j\]"] x
      set out_port [port "lsu_out\[$bit\]"]
      if {$out_port ne "NULL"} {
        connection lsu_out [tile_pin $c "bus_out\[$j\]"] $out_port x
      }
    }
  }
}

# REPORT
set title "check_pin_offset [file tail $::env(RTI_CHECK_DB)]"
set report_name $::env(REPORTS_DIR)/check_pin_offset.rpt
if {[info exists ::env(RTI_CASE)] && $::env(RTI_CASE) ne ""} {
  append title " with [file tail $::env(RTI_CASE)]"
  set report_name $::env(REPORTS_DIR)/[file rootname [file tail $::env(RTI_CASE)]].rpt
}
set expected {hop 14 turn 1 bus 512 lsu_in 512 lsu_out 512}
set report [open $report_name w]
puts $report $title
set all_total 0
set all_count 0
foreach class $classes {
  dict with totals $class {
    puts $report [format "%-8s %5d connections  offset total %s um  worst %s um  non-zero %d" $class $count [um $total] [um $worst] $misses]
    set all_total [expr {$all_total + $total}]
    incr all_count $count
  }
  if {[dict get $totals $class count] < [dict get $expected $class]} {
    fail "only [dict get $totals $class count] $class connections checked"
  }
}
puts $report [format "%-8s %5d connections  offset total %s um" total $all_count [um $all_total]]
close $report
puts [exec cat $report_name]

# VERDICT
if {[llength $failures]} {
  foreach failure [lrange $failures 0 49] {
    puts "FAIL: $failure"
  }
  puts "$title: FAIL ([llength $failures])"
  exit 1
}
puts "$title: PASS"
