source $::env(RTI_FLOW)/scan_stitch.tcl

# HOLD REGISTER RELEASE
# The hold register and its drivers stay fixed at the channel's middle through global placement only. Repair
# resizes them afterwards, and fixed cells that grow cannot be legalised (DPL-0033), so they are placed cells
# from here on and detailed placement moves them by a few sites at most.
set block [ord::get_db_block]
set released 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && [[$inst getMaster] getType] ne "BLOCK" && ![string match TAPCELL* [[$inst getMaster] getName]]} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
utl::info FLW 973 "top: $released fixed standard cells released for legalisation"
