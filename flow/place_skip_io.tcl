# SCAN CHAINS
source $::env(LSC_ROOT)/flow/scan_stitch.tcl

# ENTRY CLOCK GATES
source $::env(LSC_ROOT)/flow/gate_split.tcl
