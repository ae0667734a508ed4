# Only nets on new or changed cells lose their wires. Every other net keeps its
# routing from the base layout, and the router completes the changed ones
# along new guides.
source $::env(LSC_ROOT)/eco/cells.tcl
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
  read_liberty $sram/${macro}_slow_1p08V_125C.lib
}
read_db $::env(ECO_DB)
set block [ord::get_db_block]
set renamed [eco_plain_names $block]

# TOUCHED NETS
set base [eco_read_cells $::env(ECO_BASE_CELLS)]
set touched [dict create]
foreach inst [eco_changed $block $base] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] } {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 971 "Rerouting [dict size $touched] nets."

# GLOBAL ROUTE
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2-Metal5 0.25
pin_access
global_route -allow_congestion -congestion_iterations 30

# DETAILED ROUTE
set route_args [list -output_drc $::env(ECO_OUT)/route_drc.rpt -or_seed 1 -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args

# Rerouted long nets can break the antenna rule again, so antennas are
# repaired and routed again, up to three rounds. Without -allow_congestion
# the diodes' incremental global route left guides that the router refused
# (DRT-0352) on run r17's layout, whose global route is congested.
set round 0
while { [check_antennas] && $round < 3 } {
  repair_antennas -ratio_margin 30 -allow_congestion
  detailed_route {*}$route_args
  incr round
}
if { [check_antennas -report_file $::env(ECO_OUT)/antennas.rpt] } {
  utl::error FLW 972 "Antenna violations remain after $round rounds of repair."
}

# FILL
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect

# RESULT
# The final report of the flow times the functional mode with the revision's
# own limits.
set ::clock_tree_built 1
foreach sdc {clocks_func mode_func lsc scan revb} {
  read_sdc $::env(LSC_ROOT)/constraints/$sdc.sdc
}
eco_restore_names $renamed
write_db $::env(ECO_OUT)/6_1_fill.odb
write_sdc $::env(ECO_OUT)/6_1_fill.sdc
