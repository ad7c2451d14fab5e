source /opt/signoff/sdc.tcl

# CLOCKS
set period 10000.0
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

create_clock -name fabric_clk -period $period [get_ports fabric_clk]
set_clock_uncertainty -setup 60 [get_clocks fabric_clk]
set_clock_uncertainty -hold 10 [get_clocks fabric_clk]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# The SRAM model has a typical view only, so its delays get 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# CORE PORTS
# Scan enable is a timed input in this mode and runs through the whole tile array, so the ports get 40% of
# the shift period on each side.
set side [expr {0.4 * $period}]
set core_outside [at_mean_arrival core_clk]

set core_inputs [get_ports {ray_valid ray_data[*] vtx_valid vtx_data[*] hit_ready lsu_in[*] scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set_input_delay {*}$core_outside -max $side $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs

set core_outputs [get_ports {ray_ready vtx_ready hit_valid hit_data[*] lsu_out[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_output_delay {*}$core_outside -max $side $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# FABRIC PORTS
set fabric_outside [at_mean_arrival fabric_clk]

set fabric_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready scan_in[6]}]
set_input_delay {*}$fabric_outside -max $side $fabric_inputs
set_input_delay {*}$fabric_outside -min 0 $fabric_inputs

set fabric_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp scan_out[6]}]
set_output_delay {*}$fabric_outside -max $side $fabric_outputs
set_output_delay {*}$fabric_outside -min 0 $fabric_outputs

# RESETS
# Both resets are asynchronous at the port and enter only synchronisers. A zero input delay gives each an
# arrival; its paths are bounded by one functional core period and have no hold check.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock fabric_clk [get_ports fabric_rst_n]
set reset_ports [get_ports {core_rst_n fabric_rst_n}]
set_max_delay 888.9 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# CLOCK CROSSINGS
# The two shift clocks come from separate tester pins and chains stay within one clock, so paths between the
# clocks are bounded as in the functional mode and have no hold check.
# The bound from core_clk covers paths from its registers: scan_en, timed against core_clk, also reaches the
# fabric chain's scan-enable pins, and under a bound from the clock its 4 ns input delay counted into 888.9 ps
# (setup -4.79 ns at SS in run rti_top_v6's sign-off). Timed by the two shift clocks instead, it has their 10 ns.
set_max_delay 888.9 -ignore_clock_latency -from [all_registers -clock core_clk] -to [get_clocks fabric_clk]
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
