# ANTENNAS
# Diodes go in with a 30% margin on the ratio, because detailed routing moves
# wires off their guides and each repair after it costs another routing pass.
repair_antennas -iterations 5 -ratio_margin 30
global_connect
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

# The stock step wrote the guides before this hook, so write them again with
# the diode nets.
write_guides $::env(RESULTS_DIR)/route.guide
