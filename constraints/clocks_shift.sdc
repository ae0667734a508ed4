# CLK
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.225 [get_clocks clk]
set_clock_uncertainty -hold 0.04 [get_clocks clk]

# REG_CLK
create_clock -name reg_clk -period 40.0 [get_ports reg_clk]
set_clock_uncertainty -setup 0.225 [get_clocks reg_clk]
set_clock_uncertainty -hold 0.04 [get_clocks reg_clk]

if { [info exists ::clock_tree_built] && $::clock_tree_built } {
  set_propagated_clock [all_clocks]
}
