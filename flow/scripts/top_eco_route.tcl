# DETAILED ROUTE OF THE TOP'S ECO
# Routes 5_4_eco.odb (top_eco.tcl) in detail, the untouched wiring kept, then fill; writes 5_route.odb.
# The router can stop at the start with DRT-1231 (a pin without an access point) on a net that the ECO did not
# touch, as the kit's closing notes say of ECO routes; the first run of this stage stopped so on one scan-enable
# pin. Each such net is written to 5_4_eco_access.txt, and the next try destroys its wire too, so that it is
# routed again from its guides (RTI_TOP_ECO_ROUTE_TRIES in the Makefile). The list is kept from run to run.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
set results $::env(RESULTS_DIR)
read_db $results/5_4_eco.odb
set block [ord::get_db_block]
set access_file $results/5_4_eco_access.txt
set access_nets {}
if {[file exists $access_file]} {
  set file [open $access_file]
  set access_nets [split [string trim [read $file]] "\n"]
  close $file
}
foreach name $access_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::warn FLW 954 "top eco route: no net $name in this database"
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 955 "top eco route: [llength $access_nets] nets destroyed for pins without access points: $access_nets"

if {[catch {detailed_route -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt \
    -droute_end_iter $::env(RTI_TOP_ECO_ITERATIONS) -verbose 1} message]} {
  if {[regexp {Pin (\S+) does not have access point} $message - pin_name]} {
    set slash [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      utl::error FLW 956 "top eco route: no instance for $pin_name"
    }
    set net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
    set file [open $access_file a]
    puts $file [$net getName]
    close $file
    utl::error FLW 957 "top eco route: $pin_name has no access point; its net [$net getName] is listed for the next try"
  }
  error $message
}
filler_placement $::env(FILL_CELLS)
check_placement
orfs_write_db $results/5_route.odb
