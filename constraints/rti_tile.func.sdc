source /opt/signoff/sdc.tcl

# CORE CLOCK
set period 888.9
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# SCAN ENABLE
# Scan enable is low in functional operation. The shift paths into SI stay timed here, since those checks have
# no condition on SE.
set_case_analysis 0 [get_ports scan_en_in]

# DRIVERS AND LOADS
# The timing views of the tile are written with RTI_TIMING_VIEW set, without a driving cell: the top drives
# each pin itself, and a driving cell here would be counted into every arc of the view.
if {![info exists ::env(RTI_TIMING_VIEW)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 3.0 [all_outputs]

# CHAIN, BUS AND SCAN PORTS
# A hop between neighbours is one period less the setup uncertainty. Each tile keeps 300 ps of it for its port
# paths, and the channel or the turn gets the remaining 261.9 ps.
set outside [at_mean_arrival core_clk]
set hop_outside [expr {$period - 27.0 - 300.0}]

set chain_inputs [get_ports {reset_in index_in[*] lead_in[*] trail_in[*] bus_in[*] scan_in[*] scan_en_in}]
set_input_delay {*}$outside -max $hop_outside $chain_inputs
set_input_delay {*}$outside -min 0 $chain_inputs

set chain_outputs [get_ports {reset_out index_out[*] lead_out[*] trail_out[*] bus_out[*] scan_out[*] scan_en_out}]
set_output_delay {*}$outside -max $hop_outside $chain_outputs
set_output_delay {*}$outside -min 0 $chain_outputs

# HOLD REQUEST
# The top's hold register reaches the farthest tile in about 630 ps. The hold flop sits beside the pin.
set_input_delay {*}$outside -max 650 [get_ports hold]
set_input_delay {*}$outside -min 0 [get_ports hold]
