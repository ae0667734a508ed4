# OUTLINE FROM THE PLAN
set floorplan_data $::env(OBJECTS_DIR)/floorplan
set plan_args [list --lef-dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef \
  --liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  --cell-area $::env(LSC_CELL_AREA) --place-density $::env(LSC_PLACE_DENSITY) \
  --synth-report $::env(REPORTS_DIR)/synth_stat.txt \
  --tcl $floorplan_data.tcl --json $floorplan_data.json]
puts [exec python3 $::env(LSC_ROOT)/flow/floorplan.py {*}$plan_args]
source $floorplan_data.tcl

set ::env(DIE_AREA) $::lsc_floorplan(die)
set ::env(CORE_AREA) $::lsc_floorplan(core)
