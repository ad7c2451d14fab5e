# PORT BUDGETS ON THE BUILT TREE
# The SDC is read again with the tree in place, so the port delays count from the registers' mean clock arrival.
set ::clock_tree_built 1
source $::env(RTI_SDC_FILE)
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# SLEW, CAPACITANCE AND FANOUT
repair_design_helper

# SETUP AND HOLD REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# SUPPLIES
global_connect
