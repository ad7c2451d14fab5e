source /opt/signoff/sdc.tcl

# CORE CLOCK
set period 10000.0
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# DRIVERS AND LOADS
if {![info exists ::env(RTI_TIMING_VIEW)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 3.0 [all_outputs]

# PORTS
# Scan enable is a timed input in this mode. It runs through every tile as a feedthrough, so each side of a
# hop gets 40% of the shift period.
set outside [at_mean_arrival core_clk]
set side [expr {0.4 * $period}]

set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max $side $inputs
set_input_delay {*}$outside -min 0 $inputs

set outputs [all_outputs]
set_output_delay {*}$outside -max $side $outputs
set_output_delay {*}$outside -min 0 $outputs
