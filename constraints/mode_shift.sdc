# Scan shift: every flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# Scan shift: resets bypass their synchronizers.
set_case_analysis 1 [get_ports test_mode]
