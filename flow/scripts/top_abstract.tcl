set corner $::env(RTI_CORNER)
set views $::env(RESULTS_DIR)/views
file mkdir $views

# ONE CORNER
# With several corners loaded, every view would get the slow clock-to-output. The corner's list holds the standard
# cells, the tile's view of that corner and the SRAM's only view, and their LEF masters come with the database.
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb

# A macro without a Liberty cell would be timed as a black box, and the model would lose every path through it.
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock] && [get_lib_cells -quiet */[$master getName]] eq ""} {
      utl::error FLW 924 "top abstract: no $corner Liberty cell for macro [$master getName]"
    }
  }
}

# CONSTRAINTS WITHOUT DRIVERS
# RTI_TIMING_VIEW leaves out the driving cells, which write_timing_model would count into every arc.
set ::env(RTI_TIMING_VIEW) 1
set ::clock_tree_built 1
read_sdc $::env(RTI_VIEW_SDC)
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]

# VIEWS
# The model includes the block's insertion delay from each clock port.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(DESIGN_NAME)_$corner -cell_name $::env(DESIGN_NAME) $views/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
}
