# SETUP REPAIR AT PLACEMENT
# The stock flow repairs only slew and capacitance here; setup is repaired at
# both corners too, so placed slack at the slow corner can be judged.
repair_timing_helper -setup
report_worst_slack -max
report_tns -max
