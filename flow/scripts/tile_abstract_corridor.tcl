# THE CORRIDOR IN THE ABSTRACT
# The tile keeps M6 free of its own wiring along its vertical centre line (tile_corridor.tcl), so that the top's
# M7 stubs reach the clock and hold pins. The abstract's single M6 obstruction is cut in two either side of that
# corridor, after the database shows that the corridor holds no M6 shape but the supply straps and, in the
# window around the pins, the tile's own clock and hold nets. Sourced by tile_abstract.tcl with the database read
# and the LEF written.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set lef_file $views/$::env(DESIGN_NAME).lef
set die [$block getDieArea]

# The corridor is the bounding box of the tile's M6 routing blockages, the window the part of it that they
# leave open.
set pieces {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M6"} {
    lappend pieces [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {[llength $pieces] == 0} {
  utl::error FLW 912 "tile abstract: the database has no M6 corridor"
}
set cx0 [tcl::mathfunc::min {*}[lmap piece $pieces {lindex $piece 0}]]
set cy0 [tcl::mathfunc::min {*}[lmap piece $pieces {lindex $piece 1}]]
set cx1 [tcl::mathfunc::max {*}[lmap piece $pieces {lindex $piece 2}]]
set cy1 [tcl::mathfunc::max {*}[lmap piece $pieces {lindex $piece 3}]]
if {$cy0 != [$die yMin] || $cy1 != [$die yMax]} {
  utl::error FLW 913 "tile abstract: the M6 corridor does not span the tile's height"
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# Every M6 wire or via shape of a signal net inside the corridor
set corridor [list $cx0 $cy0 $cx1 $cy1]
set shapes 0
set offending {}
set itr [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  $itr begin [$net getWire]
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[[$path_shape cget -layer] getName] ne "M6"} {
        continue
      }
      set rect [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if {![overlaps $rect $corridor]} {
        continue
      }
      incr shapes
      set in_piece 0
      foreach piece $pieces {
        if {[overlaps $rect $piece]} {
          set in_piece 1
        }
      }
      if {$in_piece || [$net getName] ni {core_clk hold}} {
        lappend offending [$net getName]
      }
    }
  }
}
if {[llength $offending] > 0} {
  utl::error FLW 914 "tile abstract: M6 shapes of [llength [lsort -unique $offending]] nets in the corridor, first [lindex $offending 0]"
}

# The LEF's M6 obstruction, one rectangle over the whole tile, becomes the two parts beside the corridor.
set file [open $lef_file]
set text [read $file]
close $file
set um_w [format %.3f [expr {[$die dx] / double($units)}]]
set um_h [format %.3f [expr {[$die dy] / double($units)}]]
set pattern "    LAYER M6 ;\n     RECT  0 0 [string trimright [string trimright $um_w 0] .] [string trimright [string trimright $um_h 0] .] ;\n"
set at [string first $pattern $text]
if {$at < 0 || [string first $pattern $text [expr {$at + 1}]] >= 0} {
  utl::error FLW 915 "tile abstract: the LEF has no single M6 obstruction over the whole tile"
}
set left [string trimright [string trimright [format %.3f [expr {$cx0 / double($units)}]] 0] .]
set right [string trimright [string trimright [format %.3f [expr {$cx1 / double($units)}]] 0] .]
set w [string trimright [string trimright $um_w 0] .]
set h [string trimright [string trimright $um_h 0] .]
set replacement "    LAYER M6 ;\n     RECT  0 0 $left $h ;\n     RECT  $right 0 $w $h ;\n"
set text [string replace $text $at [expr {$at + [string length $pattern] - 1}] $replacement]
set file [open $lef_file w]
puts -nonewline $file $text
close $file
utl::info FLW 916 "tile abstract: M6 obstruction cut at x $left to $right um; $shapes M6 shapes in the corridor, all in the window"
