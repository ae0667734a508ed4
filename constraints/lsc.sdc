# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DESIGN RULES
# The tree is held to 0.8 ns so that revision B can cut data nets to 0.8 ns
# without touching it.
set_max_transition 1.2 [current_design]
set_max_transition -clock_path 0.8 [all_clocks]
set_max_fanout 8 [current_design]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk reg_clk}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs -no_clocks]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {a_rollback b_rollback sm_*}]

source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set reg_clk_outside [at_mean_arrival reg_clk]

# CORE A
set core_a_in [get_ports {a_rec_valid a_rec_data[*] a_ld_valid a_ld_addr[*]}]
set core_a_out [get_ports {a_rec_ready a_ld_ready a_ld_rvalid a_ld_rdata[*] a_ld_rerr}]
set_input_delay {*}$clk_outside -max 3.4 $core_a_in
set_input_delay {*}$clk_outside -min 0.0 $core_a_in
set_output_delay {*}$clk_outside -max 3.0 $core_a_out
set_output_delay {*}$clk_outside -min 0.0 $core_a_out

# CORE B
set core_b_in [get_ports {b_rec_valid b_rec_data[*] b_ld_valid b_ld_addr[*]}]
set core_b_out [get_ports {b_rec_ready b_ld_ready b_ld_rvalid b_ld_rdata[*] b_ld_rerr}]
set_input_delay {*}$clk_outside -max 3.4 $core_b_in
set_input_delay {*}$clk_outside -min 0.0 $core_b_in
set_output_delay {*}$clk_outside -max 3.0 $core_b_out
set_output_delay {*}$clk_outside -min 0.0 $core_b_out

# SAFETY MANAGER
set safety_out [get_ports {a_rollback b_rollback sm_commit sm_mismatch sm_corrected sm_uncorrectable sm_protocol}]
set_output_delay {*}$clk_outside -max 4.1 $safety_out
set_output_delay {*}$clk_outside -min 0.0 $safety_out

# REGISTER PORT
set register_in [get_ports {rp_req rp_we rp_addr[*] rp_wdata[*]}]
set register_out [get_ports {rp_ack rp_rdata[*]}]
set_input_delay {*}$reg_clk_outside -max 8.0 $register_in
set_input_delay {*}$reg_clk_outside -min 0.0 $register_in
set_output_delay {*}$reg_clk_outside -max 8.0 $register_out
set_output_delay {*}$reg_clk_outside -min 0.0 $register_out

# RESETS
# rst_n and reg_rst_n are asserted asynchronously and released through their
# reset synchronizers (or, in test mode, straight to the flops), so they carry
# no input delay. Their path to every reset pin is still held to one core clock
# period; removal is not checked against a clock that the source does not share.
set_max_delay 7.5 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# CROSSINGS BETWEEN CLK AND REG_CLK
# The clocks are asynchronous. The request level enters clk through a two-flop
# synchronizer while address, write data and write enable are held stable until
# acknowledged; the acknowledge level returns through a synchronizer with the
# read data held stable. Every crossing path is therefore bounded to one core
# clock period without clock latency, and hold across the clocks is meaningless.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
