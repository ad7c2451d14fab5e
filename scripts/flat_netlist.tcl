source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RTI_CHECK_DB)
set block [ord::get_db_block]
set level $::env(DESIGN_NAME)
set stem [file rootname [file tail $::env(RTI_CHECK_DB)]]
set folder $::env(RESULTS_DIR)/flat
file mkdir $folder
if {[string index $stem 0] < 3} {
  utl::error FLW 971 "$stem is not placed, so its wires cannot be estimated"
}

# NET NAMES
# A net named like an instance, as the port clock delays are, makes the SPEF reader take the net's inner nodes
# for pins of that instance. Such nets are renamed in this session, before the netlist and the parasitics
# are written, so the flow's own SPEF is never used.
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
    incr renamed
  }
}

# NETLIST
write_verilog -remove_cells [find_physical_only_masters] $folder/$level.v

# PARASITICS
# Extraction of a routed database, otherwise the placement estimate with clock wires as the tree builder
# estimated them.
source $::env(PLATFORM_DIR)/setRC.tcl
if {[string index $stem 0] >= 5} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $folder/$level.spef
  set parasitics "extracted"
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement -spef_file $folder/$level.spef
  set parasitics "estimated from placement"
}

set channel [open $folder/$level.source w]
puts $channel "$level $stem $parasitics"
close $channel
puts "flat_netlist: $level from $stem, parasitics $parasitics, $renamed nets renamed"
