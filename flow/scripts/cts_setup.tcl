# CLOCK WIRES
# The platform estimates every clock wire at 51 ohm/um. The tree runs on M4 and above, so it is estimated as M5
# (19 ohm/um), which keeps the builder from inserting buffers against resistance that will not be there.
set_wire_rc -clock -layer M5

source $::env(RTI_FLOW)/tie_fanout.tcl
source $::env(RTI_FLOW)/scan_enable_tree.tcl
