# GRID VIA CUT SPACING
# The kit's DRC deck asks 45 nm between V6 cuts; the technology file's M7_M6 rule generates them 34 nm apart.
# On routed top v5 the deck found 149,126 such pairs (rule V6.S.1-2-3, run rti_top_v5), all in one generated
# via of the top grid's M2 to M7 stacks, via6_7_544_36_1_8_66_66 (one row of eight cuts). Each generated via
# whose cuts on a listed layer sit closer than the deck's spacing takes that spacing, and as many cuts along each
# row and column as still fit inside its old cut array plus the difference of the new spacing; every wire that
# uses the via changes with it.
#
# Needs: a loaded database, and from the caller gv_spacing, a dict of cut layer -> minimum spacing in um.
# Sets ::grid_via_changed to the number of vias changed.
set ::grid_via_changed 0
set gv_block [ord::get_db_block]
set gv_units [$gv_block getDbUnitsPerMicron]
foreach via [$gv_block getVias] {
  if {![$via hasParams]} {
    continue
  }
  set params [$via getViaParams]
  set layer [[$params getCutLayer] getName]
  if {![dict exists $gv_spacing $layer]} {
    continue
  }
  set need [expr {round([dict get $gv_spacing $layer] * $gv_units)}]
  set x_space [$params getXCutSpacing]
  set y_space [$params getYCutSpacing]
  set cols [$params getNumCutCols]
  set rows [$params getNumCutRows]
  if {($cols < 2 || $x_space >= $need) && ($rows < 2 || $y_space >= $need)} {
    continue
  }
  set x_size [$params getXCutSize]
  set y_size [$params getYCutSize]
  # The old array's extent, which the new one must not pass by more than the added spacing
  set x_span [expr {$cols * $x_size + ($cols - 1) * $x_space}]
  set y_span [expr {$rows * $y_size + ($rows - 1) * $y_space}]
  set new_cols $cols
  if {$cols > 1 && $x_space < $need} {
    set new_cols [expr {max(1, ($x_span + $need) / ($x_size + $need))}]
    $params setXCutSpacing $need
  }
  set new_rows $rows
  if {$rows > 1 && $y_space < $need} {
    set new_rows [expr {max(1, ($y_span + $need) / ($y_size + $need))}]
    $params setYCutSpacing $need
  }
  $params setNumCutCols $new_cols
  $params setNumCutRows $new_rows
  $via setViaParams $params
  incr ::grid_via_changed
  utl::info FLW 951 [format "grid via %s: %s cut spacing %d x %d to %d nm, cuts %d x %d to %d x %d" \
    [$via getName] $layer $x_space $y_space $need $rows $cols $new_rows $new_cols]
}
utl::info FLW 952 "grid via spacing: $::grid_via_changed generated vias changed"
