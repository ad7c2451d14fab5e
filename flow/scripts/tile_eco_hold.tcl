# HOLD ENDPOINTS FOR THE ECO, AT FF ALONE
# The flow's sessions read the SDC before the parasitics, so its port budgets count from another reference
# register: the routed tile v5 read -68 ps of hold at index_out[3] there, where sign-off read -8.5 ps (run
# rti_tile_v5_signoff). So the endpoints to mend are taken here from a session with the fast libraries alone,
# sign-off's FF parasitics of the routed database, and the committed SDC read after them as sign-off reads it. Every endpoint whose hold
# slack is under RTI_ECO_HOLD_MARGIN is written with its slack to RTI_ECO_HOLD_LIST for tile_eco.tcl.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty $lib
}
# The routed database before any ECO round, which the ECO also starts from: 5_3_fillcell.odb, which the flow's
# route stage writes and the ECO's route never does. A copy kept from an earlier route (5_route_pre_eco.odb, made
# on the first ECO) made the ECO of a new route work on the old one (run rti_tile_v6).
read_db $::env(RESULTS_DIR)/5_3_fillcell.odb
# The clock edits that tile_eco_window.tcl chose, in place before the hold slack is read, since they move
# the clock of the registers behind them. A flavour swap keeps every wire; a resized driver keeps its old wires
# here, and a net that a delay-chain link left keeps its own, without the new load.
source $::env(RTI_FLOW)/tile_clock_edits.tcl
set block [ord::get_db_block]
foreach edit [eco_read_clock_edits $block $::env(RTI_ECO_CLOCK_LIST)] {
  eco_make_clock_edit $block $edit
}
# Sign-off's own FF parasitics of the same database, as its ECO rounds are read (RTI_ECO_SPEF_DIR).
set spef $::env(RTI_ECO_SPEF_DIR)/FF.spef
if {![file exists $spef]} {
  utl::error FLW 927 "eco: no parasitics at $spef"
}
# The SPEF names its hierarchy divider; net names that hold a '/' are only found with it set.
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
set ::clock_tree_built 1
read_sdc $::env(RTI_SDC_FILE)
set_propagated_clock [all_clocks]

set margin [expr {$::env(RTI_ECO_HOLD_MARGIN) * 1e-12}]
set count 0
set file [open $::env(RTI_ECO_HOLD_LIST) w]
foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
  set pin [get_property $path endpoint]
  set slack [get_property $path slack]
  puts $file [format "%s %.2f" [get_full_name $pin] $slack]
  incr count
}
close $file
utl::info FLW 918 [format "eco: %d endpoints under %.1f ps of hold at FF alone, worst %.1f ps" $count \
  $::env(RTI_ECO_HOLD_MARGIN) [expr {[sta::worst_slack_cmd min] * 1e12}]]
