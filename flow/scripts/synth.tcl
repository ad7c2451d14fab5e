source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# COARSE SYNTHESIS
# With SYNTH_HIERARCHICAL every module keeps its hierarchy through the coarse passes, so that cell names carry
# their unit and equal registers of different units are not merged.
set synth_args [concat [env_var_or_empty SYNTH_ARGS] -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
if {$::env(SYNTH_HIERARCHICAL)} {
  synth -run :fine
  keep_hierarchy
  synth -flatten -run coarse:fine {*}$synth_args
} else {
  synth -flatten -run :fine {*}$synth_args
}
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args

chformal -remove
delete t:\$print
renames -wire
opt -purge

# CLOCK GATES
# Each enable shared by enough flops gets one integrated clock gate. SE is tied low here, and the scan step
# joins it to the scan enable.
clockgate -pos $::env(RTI_CLOCK_GATE) ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(RTI_CLOCK_GATE_MIN_FLOPS)
tee -o $::env(REPORTS_DIR)/synth_clock_gates.txt select -count t:$::env(RTI_CLOCK_GATE)

# FLOPS AND LOGIC
# ABC maps the logic on the Vt flavours of RTI_SYNTH_VT only. Given SLVT it takes it for half of the cells,
# against a limit of 28%, so SLVT is left to timing repair on the paths that need it.
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero
set synth_vt [lmap vt $::env(RTI_SYNTH_VT) {string map {VT ""} $vt}]
set mapping_args {}
foreach {flag value} $abc_args {
  if {$flag eq "-liberty" && [regexp {_(L|R|SL)VT_} $value -> vt] && $vt ni $synth_vt} {
    continue
  }
  lappend mapping_args $flag $value
}
log_cmd abc {*}$mapping_args
splitnets
opt_clean -purge

# TIES AND FEEDTHROUGHS
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# REPORTS AND NETLIST
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
