source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RTI_CHECK_DB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set failures {}

# CONSTRAINTS THAT MATCH NOTHING
# Every query of the SDC that finds no object warns through sta_warn; each such warning is a failure here.
set unmatched {}
rename ::sta::sta_warn ::sta::rti_sta_warn
proc ::sta::sta_warn {id message} {
  if {[string match "*not found*" $message]} {
    lappend ::unmatched $message
  }
  ::sta::rti_sta_warn $id $message
}
read_sdc $::env(RTI_CHECK_SDC)
foreach message $unmatched {
  lappend failures "constraint matches nothing: $message"
}

# UNCONSTRAINED ENDPOINTS
# check_setup also reports unclocked registers, ports without delays, loops and clock faults.
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
if {![check_setup -verbose]} {
  lappend failures "check_setup found unconstrained endpoints or other setup faults (listed above)"
}

# MACROS
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  set box [$inst getBBox]
  set core [$block getCoreArea]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  set grid [expr {round($::env(RTI_MACRO_GRID) * $units)}]
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend failures "macro $name at ([expr {[$box xMin] / double($units)}], [expr {[$box yMin] / double($units)}]) is off the $::env(RTI_MACRO_GRID) um grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}

# SUPPLIES
# Every supply pin is on a supply net of its kind, and each supply net's grid is in one piece. Once the cells
# are legalized, each of them must also reach the grid.
set open_supplies 0
foreach inst [$block getInsts] {
  foreach pin [$inst getITerms] {
    set kind [[$pin getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      incr open_supplies
      if {$open_supplies <= 20} {
        lappend failures "supply pin [$inst getName]/[[$pin getMTerm] getName] is not on a $kind net"
      }
    }
  }
}
if {$open_supplies > 20} {
  lappend failures "[expr {$open_supplies - 20}] more supply pins are not on a supply net"
}
set legal [expr {![string match "3_3*" [file tail $::env(RTI_CHECK_DB)]] && ![string match "3_1*" [file tail $::env(RTI_CHECK_DB)]]}]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  set options [expr {$legal ? {} : {-floorplanning}}]
  if {[catch {check_power_grid -net [$net getName] {*}$options}]} {
    lappend failures "supply net [$net getName] is not connected in one piece"
  }
}
if {$legal && [check_placement -verbose] > 0} {
  lappend failures "check_placement reports illegal cells"
}

# VERDICT
set title "check_place [file tail $::env(RTI_CHECK_DB)] with [file tail $::env(RTI_CHECK_SDC)]"
if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL: $failure"
  }
  puts "$title: FAIL ([llength $failures])"
  exit 1
}
puts "$title: PASS ([llength $macros] macros)"
