# SETUP REPAIR
# Placed timing is judged here, with ideal clocks: sizing, Vt swaps and buffering on the violating paths.
estimate_parasitics -placement
repair_timing_helper -setup

# POWER RECOVERY
# Cells with slack to spare go back to higher Vt and smaller sizes, which holds the SLVT share down.
repair_timing -recover_power 100 -verbose
detailed_placement
estimate_parasitics -placement
report_tns
report_wns

# SUPPLIES
# Repair buffers from this stage are joined to the grid before the database is written.
global_connect
