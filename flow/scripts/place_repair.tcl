# SETUP REPAIR
# Placed timing is judged here, with ideal clocks: sizing, Vt swaps and buffering on the violating paths.
# Synthesis maps no SLVT: the SLVT cells come from the Vt swaps of this repair and the floorplan's.
estimate_parasitics -placement
repair_timing_helper -setup

detailed_placement
estimate_parasitics -placement
report_tns
report_wns

# SUPPLIES
# Repair buffers from this stage are joined to the grid before the database is written.
global_connect
