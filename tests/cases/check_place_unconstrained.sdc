# The tile's clock and port budgets with bus_out left out, and a delay on a port the tile does not have.
create_clock -name core_clk -period 888.9 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]
set_case_analysis 0 [get_ports scan_en_in]

set inputs [get_ports {hold reset_in index_in[*] lead_in[*] trail_in[*] bus_in[*] scan_in[*] scan_en_in}]
set_input_delay -clock core_clk -max 561.9 $inputs
set_input_delay -clock core_clk -min 0 $inputs

set outputs [get_ports {reset_out index_out[*] lead_out[*] trail_out[*] scan_out[*] scan_en_out}]
set_output_delay -clock core_clk -max 561.9 $outputs
set_output_delay -clock core_clk -min 0 $outputs

set_input_delay -clock core_clk -max 561.9 [get_ports hold_in]
