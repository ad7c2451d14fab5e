# DETAILED ROUTE OF AN ECO
# Routes 5_4_eco.odb (tile_eco.tcl or top_eco.tcl) in detail, in a session of its own, with whatever wiring the
# ECO kept, then fill; writes 5_route.odb. The tile's ECO first routed inside its repair session and then
# extracted parasitics there: that database held no patch at all (no RECT in its DEF), and sign-off read 14,147
# M2 minimum-area violations (run rti_tile_v5_eco). The same route in this session of its own, with no
# extraction after it, kept its 90,030 patches. Nothing here extracts.
# The router can stop at the start with DRT-1231 (a pin without an access point) on a net that the ECO did not
# touch, as the kit's closing notes say of ECO routes; the first run of this stage stopped so on one scan-enable
# pin of the top, and a second try stopped so in its second pass, on another. Each such pin is added to
# 5_4_eco_access.txt by the Makefile's loop, and the next try destroys the wires of every net on its instance, so
# that they are routed again from their guides (RTI_ECO_ROUTE_TRIES). The list is kept from run to run. At the top
# this did not converge within the session: each try costs from ten minutes to an hour (run rti_top_eco).
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
set results $::env(RESULTS_DIR)
read_db $results/5_4_eco.odb
set block [ord::get_db_block]
set access_file $results/5_4_eco_access.txt
set access_pins {}
if {[file exists $access_file]} {
  set file [open $access_file]
  set access_pins [split [string trim [read $file]] "\n"]
  close $file
}
# Each listed pin's instance loses the wires of every net on it, the pin's own included.
set access_nets {}
foreach pin_name $access_pins {
  set slash [string last / $pin_name]
  set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    utl::warn FLW 954 "eco route: no instance for $pin_name in this database"
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend access_nets [$net getName]
  }
}
utl::info FLW 955 "eco route: [llength $access_nets] nets destroyed at [llength $access_pins] pins without access points"

# The router reports the pin only in its log (DRT-1231); the Makefile's loop copies it into the list.
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -droute_end_iter $::env(RTI_ECO_ROUTE_ITERATIONS) \
  -verbose 1
filler_placement $::env(FILL_CELLS)
check_placement
orfs_write_db $results/5_route.odb
