# The flow runs with func clocks and leaves scan_en and test_mode free, so
# that shift paths are repaired for hold as well.
source constraints/clocks_func.sdc
source constraints/lsc.sdc
source constraints/scan.sdc
