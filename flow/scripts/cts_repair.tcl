# PORT BUDGETS ON THE BUILT TREE
# The SDC is read again with the tree in place, so the port delays count from the registers' mean clock arrival.
set ::clock_tree_built 1
source $::env(RTI_SDC_FILE)
set_wire_rc -clock -layer $::env(RTI_CLOCK_WIRE_LAYER)
estimate_parasitics -placement

# SLEW, CAPACITANCE AND FANOUT
repair_design_helper

# SETUP AND HOLD REPAIR
# The platform bars the HB delay cells with every other *xp* cell. At the top they are freed for the hold pass:
# with plain buffers alone, hold repair after the tree took 15,864 buffers, most of them at the north tiles' bus
# inputs from lsu_in (run rti_top_v6).
if {[info exists ::env(RTI_HOLD_DELAY_CELLS)] && $::env(RTI_HOLD_DELAY_CELLS) ne ""} {
  repair_timing_helper -setup
  unset_dont_use [get_lib_cells $::env(RTI_HOLD_DELAY_CELLS)]
  repair_timing_helper -hold
} else {
  repair_timing_helper
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# SUPPLIES
global_connect
