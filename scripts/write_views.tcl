# One corner is loaded per session, because with several corners loaded the
# fast timing model takes the slow corner's clock-to-output and hides hold
# misses at the chip level.
set corner $::env(LSC_CORNER)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set corner_libs [dict create \
  slow {lib/sg13g2_stdcell_slow_1p08V_125C.lib slow_1p08V_125C} \
  typ {lib/sg13g2_stdcell_typ_1p20V_25C.lib typ_1p20V_25C} \
  fast {lib/sg13g2_stdcell_fast_1p32V_m40C.lib fast_1p32V_m55C}]
lassign [dict get $corner_libs $corner] cell_lib sram_suffix

read_liberty $platform/$cell_lib
foreach macro {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
  read_liberty $sram/${macro}_${sram_suffix}.lib
}
read_db $::env(LSC_DB)
set ::clock_tree_built 1
read_sdc $::env(LSC_VIEW_SDC)
read_spef $::env(LSC_SPEF)

# TIMING MODEL
write_timing_model -library_name lsc_$corner $::env(LSC_VIEWS)/lsc_$corner.lib

# ABSTRACT AND NETLIST
if { $corner eq "slow" } {
  write_abstract_lef $::env(LSC_VIEWS)/lsc.lef
  write_verilog $::env(LSC_VIEWS)/lsc.v
}
