# TIE CELL FANOUT
# The stock repair gives each tie cell's load its own copy at the floorplan, but global placement then removes
# the synthesized buffers behind the copies and joins their loads back onto one tie cell, so that one cell drove
# up to 289 inputs in the first routed tile (slew 1.9 ns at SS). Each tie net with more than RTI_TIE_FANOUT loads
# is split here, before the clock tree: loads are grouped by squares of RTI_TIE_SQUARE um, and each group of at
# most RTI_TIE_FANOUT loads gets a copy of the tie cell at the group's centre.
global block
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set square [expr {round($::env(RTI_TIE_SQUARE) * $units)}]
set limit $::env(RTI_TIE_FANOUT)

proc tie_by_x {a b} {
  return [expr {[[[$a getInst] getBBox] xMin] - [[[$b getInst] getBBox] xMin]}]
}

set split 0
set added 0
set worst 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match TIE* [$master getName]]} {
    continue
  }
  foreach out [$inst getITerms] {
    if {![$out isOutputSignal] || [$out getNet] eq "NULL"} {
      continue
    }
    set net [$out getNet]
    set loads {}
    foreach pin [$net getITerms] {
      if {[$pin isInputSignal]} {
        lappend loads $pin
      }
    }
    # A tie net that reaches a port (the top's reserved hit-record bits) keeps its cell where the placer put it,
    # for the ports, and every group of loads gets a copy.
    set ported [expr {[llength [$net getBTerms]] > 0}]
    if {[llength $loads] <= $limit} {
      continue
    }
    set worst [expr {max($worst, [llength $loads])}]
    set squares {}
    foreach pin $loads {
      set box [[$pin getInst] getBBox]
      dict lappend squares "[expr {[$box xMin] / $square}] [expr {[$box yMin] / $square}]" $pin
    }
    # The first group stays on the original cell, which moves to that group's centre, unless the net has ports.
    set first [expr {!$ported}]
    dict for {key pins} $squares {
      set sorted [lsort -command tie_by_x $pins]
      for {set i 0} {$i < [llength $sorted]} {incr i $limit} {
        set group [lrange $sorted $i [expr {$i + $limit - 1}]]
        set x 0
        set y 0
        foreach pin $group {
          set box [[$pin getInst] getBBox]
          incr x [$box xMin]
          incr y [$box yMin]
        }
        set x [expr {$x / [llength $group]}]
        set y [expr {$y / [llength $group]}]
        if {$first} {
          set first 0
          $inst setLocation $x $y
          continue
        }
        set name "[$inst getName]_split_$added"
        set copy [odb::dbInst_create $block $master $name]
        set copy_net [odb::dbNet_create $block ${name}_net]
        [$copy findITerm [[$out getMTerm] getName]] connect $copy_net
        foreach pin $group {
          $pin disconnect
          $pin connect $copy_net
        }
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        incr added
      }
    }
    incr split
  }
}
utl::info FLW 952 "tie cells: $split nets over $limit loads (worst $worst) split with $added new cells"
