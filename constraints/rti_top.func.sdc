source /opt/signoff/sdc.tcl

# CLOCKS
set core_period 888.9
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

set fabric_period 2000.0
create_clock -name fabric_clk -period $fabric_period [get_ports fabric_clk]
set_clock_uncertainty -setup 60 [get_clocks fabric_clk]
set_clock_uncertainty -hold 10 [get_clocks fabric_clk]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# The SRAM model has a typical view only, so its delays get 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# SCAN ENABLE
# Scan enable is low in functional operation. The shift paths into SI stay timed here, since those checks have
# no condition on SE.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
# The block's timing views are written with RTI_TIMING_VIEW set, without a driving cell, which write_timing_model
# would count into every arc of the views.
if {![info exists ::env(RTI_TIMING_VIEW)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4.0 [all_outputs]

# RAY AND VERTEX PORTS
set core_outside [at_mean_arrival core_clk]

set intake_inputs [get_ports {ray_valid ray_data[*] vtx_valid vtx_data[*]}]
set_input_delay {*}$core_outside -max 400 $intake_inputs
set_input_delay {*}$core_outside -min 0 $intake_inputs

set intake_outputs [get_ports {ray_ready vtx_ready}]
set_output_delay {*}$core_outside -max 400 $intake_outputs
set_output_delay {*}$core_outside -min 0 $intake_outputs

# HIT PORT
set_input_delay {*}$core_outside -max 445 [get_ports hit_ready]
set_input_delay {*}$core_outside -min 0 [get_ports hit_ready]

set hit_outputs [get_ports {hit_valid hit_data[*]}]
set_output_delay {*}$core_outside -max 445 $hit_outputs
set_output_delay {*}$core_outside -min 0 $hit_outputs

# RETURN BUS
set_input_delay {*}$core_outside -max 355 [get_ports {lsu_in[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {lsu_in[*]}]
set_output_delay {*}$core_outside -max 355 [get_ports {lsu_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {lsu_out[*]}]

# CORE SCAN PORTS
# The array chains and the two core chains, with the intake ports' budget.
set core_scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set_input_delay {*}$core_outside -max 400 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs

# With scan_en low the scan inputs reach only the scan inputs (SI) of mux-D scan flops, here and inside the tiles
# (make check-scan-inputs), and such a flop then takes D, so no register takes a value from them in this mode.
# Their setup is timed in the shift mode, against the shift clock; their hold stays timed here. In run rti_top_v8
# the delay buffers that hold at FF needed from scan_in[0] into tile 0 did not fit this mode's 400 ps budget.
set_false_path -setup -from [get_ports {scan_in[*]}]

set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_output_delay {*}$core_outside -max 400 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs

# AHB-LITE PORTS
set fabric_outside [at_mean_arrival fabric_clk]

set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set_input_delay {*}$fabric_outside -max 800 $ahb_inputs
set_input_delay {*}$fabric_outside -min 0 $ahb_inputs

set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_output_delay {*}$fabric_outside -max 800 $ahb_outputs
set_output_delay {*}$fabric_outside -min 0 $ahb_outputs

# FABRIC SCAN PORTS
set_input_delay {*}$fabric_outside -max 800 [get_ports {scan_in[6]}]
set_input_delay {*}$fabric_outside -min 0 [get_ports {scan_in[6]}]
set_output_delay {*}$fabric_outside -max 800 [get_ports {scan_out[6]}]
set_output_delay {*}$fabric_outside -min 0 [get_ports {scan_out[6]}]

# RESETS
# Both resets are asynchronous at the port and enter only reset synchronisers and the core-in-reset flag's
# synchroniser. A zero input delay gives each an arrival; its paths are bounded by one core period and have no
# hold check.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock fabric_clk [get_ports fabric_rst_n]
set reset_ports [get_ports {core_rst_n fabric_rst_n}]
set_max_delay $core_period -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# CLOCK CROSSINGS
# The two clocks are asynchronous. Control crosses through synchronisers and data is held by the four-phase
# handshake, so every path between them is bounded by one core period and has no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
