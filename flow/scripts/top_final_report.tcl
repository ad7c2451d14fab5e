# FINAL REPORT AT THE TOP
# The platform gives M8 and M9 no resistance, and the top's straps are there, so the final report's drop analysis
# stops (PSM-0021, run rti_top_v2). They take the extraction rules' values, as the kit's closing notes give.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
source $::env(RTI_FLOW)/final_names.tcl
