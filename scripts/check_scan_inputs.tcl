# check_scan_inputs: every path from a scan input port of a level ends at the scan input (SI) of a mux-D scan flop,
# or at a tile's scan_in pin at the top, through buffers, inverters and delay cells only. With scan_en low
# (functional mode) a mux-D scan flop takes D, so no register of the level takes a value from a scan input; the
# functional mode's setup exception on those ports rests on this (constraints, CORE SCAN PORTS). Each level is
# checked in a session of its own; the tile's check covers the paths inside the tiles from their scan_in pins.
# Fails on any other endpoint, on a scan input with no endpoint, and on a level with no scan input.
source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(RTI_CHECK_DB)

# A test case may patch the database before the check.
if {[info exists ::env(RTI_CASE)] && $::env(RTI_CASE) ne ""} {
  source $::env(RTI_CASE)
}
set block [ord::get_db_block]
set failures {}

proc fail {message} {
  lappend ::failures $message
}

set ports {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[\d+\]$} [$bterm getName]] && [$bterm getIoType] eq "INPUT"} {
    lappend ports $bterm
  }
}
if {[llength $ports] == 0} {
  fail "no scan input port"
}

set lines {}
foreach port $ports {
  set name [$port getName]
  set counts [dict create si 0 tile 0 port 0 cells 0]
  set frontier [list [$port getNet]]
  set seen [dict create]
  while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        if {[regexp {^scan_out\[\d+\]$} [$bterm getName]]} {
          dict incr counts port
        } else {
          fail "$name reaches output port [$bterm getName]"
        }
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      set where "[$inst getName]/$pin ([$master getName])"
      if {[$master getType] eq "BLOCK"} {
        if {[regexp {^scan_in\[\d+\]$} $pin]} {
          dict incr counts tile
        } else {
          fail "$name reaches macro pin $where"
        }
      } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
        dict incr counts cells
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal]} {
            lappend frontier [$out getNet]
          }
        }
      } elseif {[regexp {^SDF} [$master getName]] && $pin eq "SI"} {
        dict incr counts si
      } else {
        fail "$name reaches $where"
      }
    }
  }
  dict with counts {
    if {$si + $tile + $port == 0} {
      fail "$name reaches no scan input"
    }
    lappend lines [format "%-12s %3d scan flop SI pins, %3d tile scan_in pins, %2d scan_out ports, through %3d cells" \
      $name $si $tile $port $cells]
  }
}

# REPORT
set title "check_scan_inputs [file tail $::env(RTI_CHECK_DB)] ($::env(DESIGN_NAME))"
set report_name $::env(REPORTS_DIR)/check_scan_inputs.rpt
if {[info exists ::env(RTI_CASE)] && $::env(RTI_CASE) ne ""} {
  append title " with [file tail $::env(RTI_CASE)]"
  set report_name $::env(REPORTS_DIR)/[file rootname [file tail $::env(RTI_CASE)]].rpt
}
set report [open $report_name w]
puts $report $title
foreach line $lines {
  puts $report $line
}
foreach message [lrange $failures 0 19] {
  puts $report "FAIL: $message"
}
if {[llength $failures] > 20} {
  puts $report "FAIL: [expr {[llength $failures] - 20}] more"
}
puts $report "check_scan_inputs $::env(DESIGN_NAME): [expr {[llength $failures] ? "FAIL" : "PASS"}]"
close $report
puts [exec cat $report_name]
if {[llength $failures]} {
  exit 1
}
