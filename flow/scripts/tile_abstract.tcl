set corner $::env(RTI_CORNER)
set stem $::env(RTI_ABSTRACT_SOURCE)
set views $::env(RESULTS_DIR)/views
file mkdir $views

# ONE CORNER
# With several corners loaded, every view gets the slow clock-to-output, which hides hold at the top.
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$stem.odb

# CONSTRAINTS WITHOUT DRIVERS
# RTI_TIMING_VIEW leaves out the driving cells, which write_timing_model would count into every arc.
set ::env(RTI_TIMING_VIEW) 1
set stage [string index $stem 0]
if {$stage >= 4} {
  set ::clock_tree_built 1
}
read_sdc $::env(RTI_VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
if {$stage >= 6 && [file exists $::env(RESULTS_DIR)/$stem.spef]} {
  read_spef $::env(RESULTS_DIR)/$stem.spef
} else {
  estimate_parasitics -placement
}

# INSERTION DELAY
# The top matches its west end to the tiles' pins plus this mean arrival at the tile's registers.
if {$stage >= 4} {
  set_propagated_clock [all_clocks]
}
set late 0.0
set early 0.0
set registers [all_registers -clock_pins]
foreach pin $registers {
  set late [expr {$late + [get_property $pin arrival_max_rise]}]
  set early [expr {$early + [get_property $pin arrival_min_rise]}]
}
set count [llength $registers]
set file [open $views/$::env(DESIGN_NAME)_$corner.clock w]
puts $file [format "insertion_max_ps %.1f insertion_min_ps %.1f registers %d" [expr {$late / $count}] [expr {$early / $count}] $count]
close $file

# VIEWS
# The model includes the tile's own insertion delay; the top adds its tree from the pin.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(DESIGN_NAME)_$corner -cell_name $::env(DESIGN_NAME) $views/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
  # The corridor's blockages are made at global routing; an abstract of an earlier database keeps the whole M6
  # obstruction, and a top built on it has no way to the clock and hold pins on M7.
  if {$stage >= 5} {
    source $::env(RTI_FLOW)/tile_abstract_corridor.tcl
  } else {
    utl::warn FLW 917 "tile abstract: $stem is not routed, so the M6 obstruction covers the corridor"
  }
}
