# CLOCK WIRES
# The platform estimates every clock wire at 51 ohm/um. The tree runs on M4 and above, so it is estimated as M5
# (19 ohm/um), which keeps the builder from inserting buffers against resistance that will not be there.
set_wire_rc -clock -layer M5

# CLOCK GATES
# The clock gates sit on the clock path of nearly every register, so they are swapped to the SLVT cell of the
# same footprint.
set gate_master [[ord::get_db] findMaster $::env(RTI_CTS_CLOCK_GATE)]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq $::env(RTI_CLOCK_GATE)} {
    $inst swapMaster $gate_master
  }
}

source $::env(RTI_FLOW)/tie_fanout.tcl
source $::env(RTI_FLOW)/scan_enable_tree.tcl
