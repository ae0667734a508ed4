# Functional mode: scan shift is off.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: resets go through their synchronizers and clock gates follow their enables.
set_case_analysis 0 [get_ports test_mode]
