# Revision B repair on the routed layout, one mode per session. The modes run
# in turn, each from the database that the one before wrote. With both modes
# in one session (OpenSTA's modes and scenes) the timer read func hold at
# -1.78 ns on run r17's layout, where sign-off reads it met.
source $::env(LSC_ROOT)/eco/cells.tcl
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set macros {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}
set mode $::env(ECO_MODE)

# CORNERS
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach macro $macros {
  read_liberty -corner slow $sram/${macro}_slow_1p08V_125C.lib
  read_liberty -corner fast $sram/${macro}_fast_1p32V_m55C.lib
}

# DESIGN
read_db $::env(ECO_DB)
set block [ord::get_db_block]
remove_fillers
set renamed [eco_plain_names $block]

# The first session reads the base layout, and its cells are the reference
# that every later session and the router compare with.
if { ![file exists $::env(ECO_BASE_CELLS)] } {
  eco_write_cells $block $::env(ECO_BASE_CELLS)
}
set base [eco_read_cells $::env(ECO_BASE_CELLS)]

# MODE
set ::clock_tree_built 1
foreach sdc [list clocks_$mode mode_$mode lsc scan revb] {
  read_sdc $::env(LSC_ROOT)/constraints/$sdc.sdc
}
set_propagated_clock [all_clocks]

# PARASITICS
# Sign-off's own extraction of the base layout, one file per corner with the
# corner's capacitance scaling in its units. Its names use | as the divider,
# so the timer's divider follows the file's header while it is read.
# Nets that a repair changes are estimated from placement until they are
# routed, with the flow's per-corner scaling. In the shift session a net that
# the func session changed but kept its name still carries the base layout's
# parasitics, so both modes are timed again on the routed result.
set ::env(PLATFORM_DIR) $platform
set ::env(CORNERS) {slow fast}
source $::env(LSC_ROOT)/flow/layer_rc.tcl
estimate_parasitics -placement
foreach {corner file} {slow slow_1p08V_125C.spef fast fast_1p32V_m40C.spef} {
  sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $::env(ECO_SPEF)/$file] 1]
  read_spef -corner $corner $::env(ECO_SPEF)/$file
}
sta::set_path_divider /

proc eco_report { label } {
  puts "== $label"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

eco_report "$mode before repair"

# FROZEN CELLS
set clock_nets [eco_freeze $block]

# REPAIR
# The slew margin of 10% (0.72 ns) covers the difference between the
# placement estimate of a changed net and its extraction after routing.
set skip {-skip_pin_swap -skip_gate_cloning -skip_buffer_removal}
repair_design -slew_margin 10 -cap_margin 10
if { $mode eq "func" } {
  repair_timing -setup -setup_margin 0.1 -repair_tns 100 {*}$skip
}
repair_timing -hold -hold_margin 0.03 {*}$skip

# LEGALIZE
# Only new and resized cells are free to move. A cell whose only change is a
# new net on a pin stays where it is, and its nets are routed again later.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [$inst getPlacementStatus] eq "PLACED" && [dict exists $base $name]
       && [lindex [dict get $base $name] 0] eq [[$inst getMaster] getName] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
utl::info FLW 970 "$mode: [llength [eco_changed $block $base]] cells new or changed against the base layout."

eco_report "$mode after repair, changed nets estimated"

# The flag is kept in the database, and repair_antennas then stopped on a
# diode for a clock net (ODB-0373).
foreach net $clock_nets {
  $net setDoNotTouch 0
}
eco_restore_names $renamed
write_db $::env(ECO_OUT)/revb_$mode.odb
