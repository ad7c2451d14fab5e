# Moves one scan flop of the top's own logic into the row channel between the two tile rows, between tiles 0 and
# 15, as a placement that let logic into the channel would show. check-floorplan-top must then fail.
set block [ord::get_db_block]
set south [[$block findInst {u_tile\[0\]}] getBBox]
set north [[$block findInst {u_tile\[15\]}] getBBox]
set x [expr {([$south xMin] + [$south xMax]) / 2}]
set y [expr {([$south yMax] + [$north yMin]) / 2}]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    $inst setLocation $x $y
    break
  }
}
