# Revision B, read after the base files of each mode. The later command
# replaces the base value on the same object.

# CLK
set_clock_uncertainty -hold 0.06 [get_clocks clk]

# REG_CLK
set_clock_uncertainty -hold 0.06 [get_clocks reg_clk]

# DESIGN RULES
set_max_transition 0.8 [current_design]
set_max_transition -clock_path 0.8 [all_clocks]
