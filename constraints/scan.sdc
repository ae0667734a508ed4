source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set reg_clk_outside [at_mean_arrival reg_clk]

# CLK CHAINS AND CONTROLS
# Scan ports take the core ports' budget, which is loose at the 25 MHz shift
# clock. Chains 0 to 6 shift on clk, chain 7 on reg_clk.
set scan_clk_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_en test_mode}]
set scan_clk_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$clk_outside -max 3.4 $scan_clk_in
set_input_delay {*}$clk_outside -min 0.0 $scan_clk_in
set_output_delay {*}$clk_outside -max 3.0 $scan_clk_out
set_output_delay {*}$clk_outside -min 0.0 $scan_clk_out

# REG_CLK CHAIN
set_input_delay {*}$reg_clk_outside -max 3.4 [get_ports {scan_in[7]}]
set_input_delay {*}$reg_clk_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$reg_clk_outside -max 3.0 [get_ports {scan_out[7]}]
set_output_delay {*}$reg_clk_outside -min 0.0 [get_ports {scan_out[7]}]
