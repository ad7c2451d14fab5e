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
set root [tree_buffer scan_en_root $branch_master $enable $root_loads]
set box [$port getBBox]
$root setLocation [expr {min(max([$box xMin], [[$block getCoreArea] xMin]), [[$block getCoreArea] xMax] - 2 * $units)}] [expr {min(max([$box yMin], [[$block getCoreArea] yMin]), [[$block getCoreArea] yMax] - $units)}]
utl::info FLW 942 "scan enable: root, $branch_count branch and $count leaf buffers"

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
