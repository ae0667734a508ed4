# PORT BUDGETS ON THE BUILT TREE
# The SDC is read again with the tree in place, so at_mean_arrival gives every
# port delay a reference pin at the registers' mean clock arrival, and timing is
# then repaired against those budgets.
set ::clock_tree_built 1
read_sdc $::env(LSC_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
