# The grid's V6 cut spacing (grid_via_spacing.tcl) given in place to a saved database, RTI_GRID_VIA_DB, which is
# written back.
read_db $::env(RTI_GRID_VIA_DB)
set gv_spacing {V6 0.045}
source $::env(RTI_FLOW)/grid_via_spacing.tcl
write_db $::env(RTI_GRID_VIA_DB)
