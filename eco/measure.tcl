# One mode at one corner, as sign-off times it: the corner's Liberty, the
# layout's extracted parasitics and the mode's SDC files in order.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set corner $::env(ECO_CORNER)
set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set macro_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]

read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
foreach macro {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
  read_liberty $sram/${macro}_$macro_corner.lib
}
read_db $::env(ECO_DB)
source [file join [file dirname [info script]] cells.tcl]
eco_plain_names [ord::get_db_block]
sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $::env(ECO_SPEF)] 1]
read_spef $::env(ECO_SPEF)
sta::set_path_divider /

set ::clock_tree_built 1
foreach sdc $::env(ECO_SDCS) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# SLACK
set out [open $::env(ECO_OUT) w]
puts $out [format "SETUP %.4f" [sta::worst_slack -max]]
puts $out [format "HOLD %.4f" [sta::worst_slack -min]]
puts $out [format "SETUP_TNS %.4f" [sta::total_negative_slack -max]]
set hold_misses [llength [sta::find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]
puts $out "HOLD_MISSES $hold_misses"

# SLEW ON NETS
# A net counts once, by the worst slew at any of its pins.
set limit $::env(ECO_SLEW_LIMIT)
set nets 0
set over 0
set worst 0.0
set worst_pin ""
foreach net [get_nets -hierarchical *] {
  incr nets
  set net_worst 0.0
  foreach pin [get_pins -quiet -of_objects $net] {
    set slew [get_property $pin slew_max]
    if { $slew eq "" } {
      continue
    }
    if { $slew > $net_worst } {
      set net_worst $slew
    }
    if { $slew > $worst } {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  if { $net_worst > $limit } {
    incr over
    puts $out [format "OVER %s %.4f" [get_full_name $net] $net_worst]
  }
}
puts $out "NETS $nets"
puts $out "NETS_OVER $over"
puts $out [format "WORST_SLEW %.4f %s" $worst $worst_pin]
puts $out "END"
close $out
