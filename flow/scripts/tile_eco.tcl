# ECO ON THE ROUTED TILE
# The routed tile v4 missed setup at SS by 5.3 ps on six endpoints of the distance divider (run
# rti_tile_v4_signoff), after the flow's last repair, which ran on global-route parasitics. This stage repairs
# setup on the routed database with extracted parasitics, and routes again only the nets that the repair
# touched. It reads and writes 5_route.odb; the database before it is kept as 5_route_pre_eco.odb.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
file copy -force $::env(RESULTS_DIR)/5_route.odb $::env(RESULTS_DIR)/5_route_pre_eco.odb
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

proc extracted_slack {label} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  utl::info FLW 964 [format "eco: %s, worst setup %.1f ps, worst hold %.1f ps (extracted)" $label \
    [expr {$setup * 1e12}] [expr {$hold * 1e12}]]
  return [list $setup $hold]
}
extracted_slack "before repair"

# The repair needs room, so the fillers go and come back at the end.
remove_fillers
source $::env(FASTROUTE_TCL)
global_route {*}[env_var_or_empty GLOBAL_ROUTE_ARGS]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
global_route -start_incremental
repair_timing -setup -setup_margin $::env(RTI_ECO_SETUP_MARGIN) -skip_gate_cloning -verbose
detailed_placement
global_route -end_incremental

# Every net on a cell that is new, resized or moved loses its wire and is routed again.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 965 "eco: [dict size $touched] nets routed again"
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
check_placement
lassign [extracted_slack "after repair"] setup hold
if {$hold < 0} {
  utl::warn FLW 966 [format "eco: hold %.1f ps after the setup repair" [expr {$hold * 1e12}]]
}
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
