# The extractor rewrites the wires it reads, and the router then stopped on
# them (DRT-1010, non-orthogonal wires), so the layout is extracted in a
# session of its own that writes no database.
if { [[ord::get_db] getChip] eq "NULL" } {
  read_db $::env(LSC_DB)
}

# Each corner's copy takes the wires at sign-off's capacitance scaling (1.12
# slow, 0.88 fast).
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $::env(LSC_SPEF)_slow.spef
adjust_rc -cc_factor [expr { 0.88 / 1.12 }] -gndc_factor [expr { 0.88 / 1.12 }]
write_spef $::env(LSC_SPEF)_fast.spef
