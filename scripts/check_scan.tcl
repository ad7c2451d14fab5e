read_db $::env(RTI_SCAN_DB)
set block [ord::get_db_block]
set design [$block getName]
set work $::env(RTI_SCAN_WORK)

# NETLIST
# Cells without a function (taps, fillers, decaps) stay in, and the simulation gives them empty models.
write_verilog $work/$design.v

# TILE CHAINS
# At the top, a chain that enters a tile takes that tile chain's length and inversion.
set tile_chains {}
if {[info exists ::env(RTI_SCAN_TILE_CHAINS)] && $::env(RTI_SCAN_TILE_CHAINS) ne ""} {
  set file [open $::env(RTI_SCAN_TILE_CHAINS)]
  foreach line [split [read $file] \n] {
    if {[lindex $line 0] eq "chain"} {
      lassign $line - index - - flops inverted
      dict set tile_chains $index [list $flops $inverted]
    }
  }
  close $file
}

# The chain's next stop from a net: an SI pin, a tile's scan input or a scan output port, reached through
# buffers and inverters. Returns a list of {kind object inverted}.
proc next_stops {net inverted} {
  set stops {}
  set visited {}
  set pending [list [list $net $inverted]]
  while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry net inverted
    if {[dict exists $visited [$net getId]]} {
      continue
    }
    dict set visited [$net getId] 1
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "OUTPUT" && [regexp {^scan_out\[[0-9]+\]$} [$port getName]]} {
        lappend stops [list port [$port getName] $inverted]
      }
    }
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} {
        continue
      }
      set inst [$pin getInst]
      set master [[$inst getMaster] getName]
      set name [[$pin getMTerm] getName]
      if {[string match SDF* $master] && $name eq "SI"} {
        lappend stops [list flop $inst $inverted]
      } elseif {[[$inst getMaster] getType] eq "BLOCK" && [regexp {^scan_in\[[0-9]+\]$} $name]} {
        lappend stops [list tile $pin $inverted]
      } elseif {[regexp {^(BUF|HB)} $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending [list $output $inverted]
        }
      } elseif {[regexp {^(INV|CKINV)} $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending [list $output [expr {!$inverted}]]
        }
      }
    }
  }
  return $stops
}

# CHAINS
set failures 0
set chained 0
set chains {}
foreach port [$block getBTerms] {
  if {[regexp {^scan_in\[([0-9]+)\]$} [$port getName] -> index]} {
    lappend chains $index
  }
}
if {![llength $chains]} {
  puts "check_scan: $design has no scan_in port"
  exit 1
}

set report [open $work/$design.chains w]
foreach index [lsort -integer $chains] {
  set scan_in "scan_in\[$index\]"
  set scan_out "scan_out\[$index\]"
  set net [[$block findBTerm $scan_in] getNet]
  set flops 0
  set own 0
  set inverted 0
  set seen {}
  set end ""
  while {$net ne "NULL"} {
    set stops [next_stops $net $inverted]
    if {[llength $stops] != 1} {
      puts "check_scan: chain $index has [llength $stops] next stops after $flops flops: [lmap stop $stops {lindex $stop 0}]"
      break
    }
    lassign [lindex $stops 0] kind object inverted
    if {$kind eq "port"} {
      set end $object
      break
    }
    if {$kind eq "tile"} {
      regexp {\[([0-9]+)\]} [[$object getMTerm] getName] -> tile_index
      if {![dict exists $tile_chains $tile_index]} {
        puts "check_scan: chain $index enters [[$object getInst] getName], and tile chain $tile_index is not known"
        break
      }
      lassign [dict get $tile_chains $tile_index] tile_flops tile_inverted
      incr flops $tile_flops
      set inverted [expr {$inverted ^ $tile_inverted}]
      set net [[[$object getInst] findITerm "scan_out\[$tile_index\]"] getNet]
      continue
    }
    if {[dict exists $seen [$object getId]]} {
      puts "check_scan: chain $index reaches [$object getName] twice"
      break
    }
    dict set seen [$object getId] 1
    incr flops
    incr own
    set inverted [expr {!$inverted}]
    set net [[$object findITerm QN] getNet]
  }
  if {$end ne $scan_out || $flops == 0} {
    puts "check_scan: chain $index from $scan_in ends at '$end' after $flops flops"
    incr failures
    continue
  }
  incr chained $own
  puts $report "chain $index $scan_in $scan_out $flops $inverted"
  puts "check_scan: $design chain $index $scan_in -> $scan_out, $flops flops, [expr {$inverted ? {inverted} : {not inverted}}]"
}
close $report

# FLOPS OFF EVERY CHAIN
set scan_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    incr scan_flops
  } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
    puts "check_scan: [$inst getName] is a $master, which has no scan input"
    incr failures
  }
}
if {$chained != $scan_flops} {
  puts "check_scan: $design has $scan_flops scan flops, and its chains hold $chained"
  incr failures
}

if {$failures} {
  puts "check_scan: $design netlist FAIL ($failures)"
  exit 1
}
puts "check_scan: $design netlist written, $scan_flops scan flops on [llength $chains] chains"
