# Joins the D pin of one scan flop of the top's own chains to the net of scan input port scan_in[4], so that a
# register takes a value from a scan input in functional mode.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[$bterm getName] eq {scan_in[4]}} {
    set net [$bterm getNet]
  }
}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set d [$inst findITerm D]
    $d disconnect
    $d connect $net
    break
  }
}
