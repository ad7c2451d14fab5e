# SCAN ENABLE TREE
# The scan enable reaches every scan flop and clock gate. Repair treats it as a constant in the functional mode
# and leaves it bare, so it gets a two-level tree here: one leaf buffer for each square of RTI_SCAN_EN_LEAF um
# that holds enable pins, and one branch buffer for each square of four leaves' side, all driven from a root
# buffer beside the port. No buffer drives more than RTI_SCAN_EN_FANOUT pins.
global block
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
set port [$block findBTerm $::env(RTI_SCAN_EN)]
set enable [$port getNet]
set leaf_size [expr {round($::env(RTI_SCAN_EN_LEAF) * $units)}]
set branch_size [expr {4 * $leaf_size}]
set leaf_master [$db findMaster $::env(RTI_SCAN_EN_LEAF_BUFFER)]
set branch_master [$db findMaster $::env(RTI_SCAN_EN_BRANCH_BUFFER)]
if {[llength [$enable getITerms]] <= 64} {
  utl::info FLW 943 "scan enable: [llength [$enable getITerms]] loads, no tree needed"
  return
}

proc centre {pins} {
  set x 0
  set y 0
  foreach pin $pins {
    set box [[$pin getInst] getBBox]
    incr x [$box xMin]
    incr y [$box yMin]
  }
  return [list [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]]
}

proc tree_buffer {name master input loads} {
  global block
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  foreach pin $loads {
    $pin disconnect
    $pin connect $net
  }
  lassign [centre $loads] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# LEAVES
# Every instance pin on the enable net but the port's own buffer, if any
set leaves {}
foreach pin [$enable getITerms] {
  if {![$pin isInputSignal]} {
    continue
  }
  set box [[$pin getInst] getBBox]
  dict lappend leaves "[expr {[$box xMin] / $leaf_size}] [expr {[$box yMin] / $leaf_size}]" $pin
}
if {[dict size $leaves] == 0} {
  utl::error FLW 941 "no load on the scan enable $::env(RTI_SCAN_EN)"
}
# A square with more pins than RTI_SCAN_EN_FANOUT is split into runs of pins ordered by x.
proc by_x {a b} {
  return [expr {[[[$a getInst] getBBox] xMin] - [[[$b getInst] getBBox] xMin]}]
}
proc groups {pins size} {
  set sorted [lsort -command by_x $pins]
  set result {}
  for {set i 0} {$i < [llength $sorted]} {incr i $size} {
    lappend result [lrange $sorted $i [expr {$i + $size - 1}]]
  }
  return $result
}
set fanout $::env(RTI_SCAN_EN_FANOUT)
set branches {}
set count 0
dict for {key pins} $leaves {
  lassign $key i j
  foreach group [groups $pins $fanout] {
    set inst [tree_buffer scan_en_leaf_$count $leaf_master $enable $group]
    dict lappend branches "[expr {$i / 4}] [expr {$j / 4}]" [$inst findITerm A]
    incr count
  }
}

# BRANCHES AND ROOT
set branch_count 0
set root_loads {}
dict for {key pins} $branches {
  foreach group [groups $pins $fanout] {
    set inst [tree_buffer scan_en_branch_$branch_count $branch_master $enable $group]
    lappend root_loads [$inst findITerm A]
    incr branch_count
  }
}
set box [$port getBBox]
set root_x [expr {min(max([$box xMin], [[$block getCoreArea] xMin]), [[$block getCoreArea] xMax] - 2 * $units)}]
set root_y [expr {min(max([$box yMin], [[$block getCoreArea] yMin]), [[$block getCoreArea] yMax] - $units)}]

# SPINE
# At the top the branches reach from the west edge to the turn at the east end, some 1,000 um; on one root net
# the farthest branch inputs saw 2.16 ns of slew at SS (run rti_top_v6). With RTI_SCAN_EN_SPINE (um) above 0, a
# branch more than that east of the root hangs on a line of spine buffers in the row channel between the tile
# rows, one every RTI_SCAN_EN_SPINE um, each driving the next one and the branches of its stretch.
set spine_count 0
if {[info exists ::env(RTI_SCAN_EN_SPINE)] && $::env(RTI_SCAN_EN_SPINE) > 0} {
  set step [expr {round($::env(RTI_SCAN_EN_SPINE) * $units)}]
  set stretches {}
  set near {}
  foreach pin $root_loads {
    set k [expr {max(0, ([[[$pin getInst] getBBox] xMin] - $root_x) / $step)}]
    if {$k == 0} {
      lappend near $pin
    } else {
      dict lappend stretches $k $pin
    }
  }
  if {[dict size $stretches] > 0} {
    set lower ""
    set upper ""
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getType] ne "BLOCK" || [[$inst getMaster] getName] ne "rti_tile"} {
        continue
      }
      set tile_box [$inst getBBox]
      if {$lower eq "" || [$tile_box yMin] < [lindex $lower 0]} {
        set lower [list [$tile_box yMin] [$tile_box yMax]]
      }
      if {$upper eq "" || [$tile_box yMin] > [lindex $upper 0]} {
        set upper [list [$tile_box yMin] [$tile_box yMax]]
      }
    }
    if {$lower eq "" || [lindex $upper 0] <= [lindex $lower 1]} {
      utl::error FLW 806 "scan enable: no row channel between two rows of tiles for the spine"
    }
    set spine_y [expr {([lindex $lower 1] + [lindex $upper 0]) / 2 + round($::env(RTI_SCAN_EN_SPINE_OFFSET) * $units)}]
    set last [tcl::mathfunc::max {*}[dict keys $stretches]]
    set next ""
    for {set k $last} {$k >= 1} {incr k -1} {
      set loads [expr {[dict exists $stretches $k] ? [dict get $stretches $k] : {}}]
      if {$next ne ""} {
        lappend loads [$next findITerm A]
      }
      set next [tree_buffer scan_en_spine_$k $branch_master $enable $loads]
      $next setLocation [expr {$root_x + $k * $step}] $spine_y
      incr spine_count
    }
    set root_loads [concat $near [list [$next findITerm A]]]
  }
}
set root [tree_buffer scan_en_root $branch_master $enable $root_loads]
$root setLocation $root_x $root_y
utl::info FLW 942 "scan enable: root, $spine_count spine, $branch_count branch and $count leaf buffers"

# PORT BUFFERS
# The stock port buffering skips an input under case analysis, and the tile passes its enable on to the next
# tile as an output. The input port gets a buffer of its own ahead of the root, and each output port on the
# enable a buffer beside it, so that no port meets logic or another port directly.
set port_master [$db findMaster $::env(RTI_SCAN_EN_PORT_BUFFER)]
proc port_side {bterm} {
  global block
  set units [$block getDbUnitsPerMicron]
  set box [$bterm getBBox]
  set core [$block getCoreArea]
  return [list [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - 2 * $units)}] \
    [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - $units)}]]
}
# The port's net takes the port's name and the buffered net inside a name of its own (see final_names.tcl).
set port_name [$port getName]
if {[$enable getName] eq $port_name} {
  $enable rename "${port_name}_int"
}
set port_net [odb::dbNet_create $block $port_name]
set input_buffer [odb::dbInst_create $block $port_master scan_en_input_buffer]
$port disconnect
$port connect $port_net
[$input_buffer findITerm A] connect $port_net
[$input_buffer findITerm Y] connect $enable
$input_buffer setLocation {*}[port_side $port]
$input_buffer setPlacementStatus PLACED
set outputs 0
foreach bterm [$enable getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  set name "scan_en_output_buffer_$outputs"
  set output_net [odb::dbNet_create $block "[$bterm getName]_port"]
  set output_buffer [odb::dbInst_create $block $port_master $name]
  $bterm disconnect
  $bterm connect $output_net
  [$output_buffer findITerm A] connect $enable
  [$output_buffer findITerm Y] connect $output_net
  $output_buffer setLocation {*}[port_side $bterm]
  $output_buffer setPlacementStatus PLACED
  incr outputs
}
utl::info FLW 944 "scan enable: port buffer on [$port getName], $outputs output port buffers"
detailed_placement

# ELECTRICAL REPAIR
# With RTI_SCAN_EN_REPAIR = 1 the enable's nets get the stock electrical repair, with the enable's case lifted
# meanwhile. At the top the root drives some 33 branch inputs over the west end's 290 um: 0.93 ns of slew at SS
# on placement estimates (trial v6k's placed database), 2.16 ns in routed v6's sign-off.
if {[info exists ::env(RTI_SCAN_EN_REPAIR)] && $::env(RTI_SCAN_EN_REPAIR)} {
  set_dont_use $::env(DONT_USE_CELLS)
  set enable_port [get_ports $::env(RTI_SCAN_EN)]
  unset_case_analysis $enable_port
  estimate_parasitics -placement
  repair_design
  set_case_analysis 0 $enable_port
  detailed_placement
}
