# Revision B mending round, one mode per session, on the ECO's routed layout
# and the flow's extraction of it (flow/extract.tcl). The first repair judges
# the nets that it changes by placement estimates, and on run r19's layout the
# reroute then took setup to -0.175 ns and left 13 nets over 0.8 ns (run r21).
# This round repairs only what the extraction shows: slew and capacitance on
# the nets over their limits, setup at endpoints within 0.1 ns of failing and
# hold within 20 ps, and eco/route.tcl then routes again only the nets on
# cells that this round changed.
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

# The cells as this round finds them are the reference for its reroute; the
# first mode's session writes them. The lists hold sign-off's plain names, as
# eco/revb.tcl and eco/route.tcl use them, while this session keeps the
# database's names, which the flow's extraction uses.
set renamed [eco_plain_names $block]
if { ![file exists $::env(ECO_MEND_CELLS)] } {
  eco_write_cells $block $::env(ECO_MEND_CELLS)
}
eco_restore_names $renamed
set start [eco_read_cells $::env(ECO_MEND_CELLS)]
set base [eco_read_cells $::env(ECO_BASE_CELLS)]

# MODE
set ::clock_tree_built 1
foreach sdc [list clocks_$mode mode_$mode lsc scan revb] {
  read_sdc $::env(LSC_ROOT)/constraints/$sdc.sdc
}
set_propagated_clock [all_clocks]

# PARASITICS
# The flow's extraction uses the database's names. Nets that this round
# changes are estimated from placement with the flow's per-corner scaling.
set ::env(PLATFORM_DIR) $platform
set ::env(CORNERS) {slow fast}
source $::env(LSC_ROOT)/flow/layer_rc.tcl
estimate_parasitics -placement
read_spef -corner slow $::env(ECO_SPEF)_slow.spef
read_spef -corner fast $::env(ECO_SPEF)_fast.spef

proc mend_report { label } {
  puts "== $label"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_checks -path_delay max -corner slow -format end -group_path_count 10
  report_checks -path_delay min -corner fast -format end -group_path_count 10
}
mend_report "$mode mending, before"

# FROZEN CELLS
set clock_nets [eco_freeze $block]

# SLEW AND CAPACITANCE
# Only the nets that are over their limits in the extraction may change here,
# and only in the functional session: the shift session would read the
# extraction of nets that the first one has already split (one buffer was
# put twice on such a net in a trial on run r21's layout).
# The nets are chosen against the ECO's own target of 0.76 ns, below the
# 0.8 ns limit, and repaired to 30% under it. On run r28's layout a net that
# this round left alone ended at 0.796 ns, and the nets that it changed read
# up to 1.41 times their estimate once routed (run r29), so 0.76 x 0.7 x 1.41
# stays under 0.76 ns. Chosen against 0.72 ns on run r21's layout, 72 nets
# changed in place of 17 and setup after the reroute fell from +0.082 to
# +0.021 ns (run r25).
if { $mode eq "func" } {
  set_max_transition $::env(ECO_SLEW_TARGET) [current_design]
  with_output_to_variable violators { report_check_types -max_slew -max_capacitance -violators }
  set mend_nets {}
  foreach line [split $violators "\n"] {
    if { [regexp {^\s*(\S+/\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line found pin_name] } {
      set pin [get_pins -quiet $pin_name]
      if { $pin ne "" } {
        lappend mend_nets [get_full_name [get_nets -of_objects $pin]]
      }
    }
  }
  set mend_nets [lsort -unique $mend_nets]
  utl::info FLW 974 "$mode: [llength $mend_nets] nets over their slew or capacitance limit."
  set_dont_touch [get_nets -hierarchical *]
  foreach net_name $mend_nets {
    unset_dont_touch [get_nets $net_name]
  }
  repair_design -slew_margin 30 -cap_margin 20

  # LONG WIRES
  # repair_design sizes its repeaters by the net's Steiner estimate, and left
  # alone the wires that routing takes around the macro columns: on run r19's
  # layout after the ECO (run r21), seven nets of 0.26 to 0.52 pF read 0.81 to
  # 0.96 ns, such as u_tcm/net36412 from a buffer at x = 1056 um to its one load
  # at x = 1860 um. A net whose loads still read over the limit by the
  # extraction gets a buffer halfway between its driver and the centre of its
  # loads more than 100 um away, which then drives those loads.
  with_output_to_variable violators { report_check_types -max_slew -violators }
  set long_nets {}
  foreach line [split $violators "\n"] {
    if { [regexp {^\s*(\S+/\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line found pin_name] } {
      set pin [get_pins -quiet $pin_name]
      if { $pin ne "" } {
        lappend long_nets [get_full_name [get_nets -of_objects $pin]]
      }
    }
  }
  set microns [expr { double([$block getDbUnitsPerMicron]) }]
  set wire_buffers 0
  set halo [expr { round(15 * $microns) }]
  set macro_boxes {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      set box [$inst getBBox]
      lappend macro_boxes [list [expr { [$box xMin] - $halo }] [expr { [$box yMin] - $halo }] \
        [expr { [$box xMax] + $halo }] [expr { [$box yMax] + $halo }]]
    }
  }
  foreach net_name [lsort -unique $long_nets] {
    set net [get_nets $net_name]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if { [llength $driver] != 1 || [[[[sta::sta_to_db_pin $driver] getInst] getMaster] isBlock]
         || [[sta::sta_to_db_net $net] getSigType] eq "CLOCK" } {
      continue
    }
    lassign [[sta::sta_to_db_pin $driver] getAvgXY] found driver_x driver_y
    set far {}
    set x 0
    set y 0
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      lassign [[sta::sta_to_db_pin $load] getAvgXY] found load_x load_y
      if { abs($load_x - $driver_x) + abs($load_y - $driver_y) > 100 * $microns } {
        lappend far $load
        set x [expr { $x + $load_x }]
        set y [expr { $y + $load_y }]
      }
    }
    if { [llength $far] == 0 } {
      continue
    }
    set x [expr { ($driver_x + $x / [llength $far]) / 2 }]
    set y [expr { ($driver_y + $y / [llength $far]) / 2 }]

    # A halfway point on or between macros is no place for the buffer: on run
    # r28's layout one such point fell in the 10 um gap between lane A's log
    # halves, the legalizer moved the buffer 148 um onto its load, and the net
    # went from 0.796 to 0.946 ns (run r29). The buffer then goes beside the
    # driver and drives the whole wire.
    foreach macro $macro_boxes {
      lassign $macro left bottom right top
      if { $x > $left && $x < $right && $y > $bottom && $y < $top } {
        set x $driver_x
        set y $driver_y
        break
      }
    }
    set x [expr { $x / $microns }]
    set y [expr { $y / $microns }]
    # The net may have risen over the limit through repair_design's sizing,
    # and then was not among those set free above.
    unset_dont_touch $net
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $far -location [list $x $y] \
      -buffer_name mend_wire_${mode}_$wire_buffers -net_name mend_wire_net_${mode}_$wire_buffers
    incr wire_buffers
  }
  utl::info FLW 976 "$mode: [llength [lsort -unique $long_nets]] nets over the slew limit after repair_design, $wire_buffers buffers halfway along them."
  unset_dont_touch [get_nets -hierarchical *]
  foreach net $clock_nets {
    $net setDoNotTouch 1
  }
}

# TIMING
# A changed net is timed on placement estimates until it is routed again,
# which read short for long wires, hence the margins and no pin swaps.
set skip {-skip_pin_swap -skip_gate_cloning -skip_buffer_removal}
if { $mode eq "func" } {
  repair_timing -setup -setup_margin 0.1 {*}$skip
}
repair_timing -hold -hold_margin 0.02 {*}$skip

# LEGALIZE
# Cells that this round did not change stay where they are.
set renamed [eco_plain_names $block]
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [$inst getPlacementStatus] eq "PLACED" && [dict exists $start $name]
       && [lindex [dict get $start $name] 0] eq [[$inst getMaster] getName] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
utl::info FLW 975 "$mode: [llength [eco_changed $block $start]] cells changed by the mending round, [llength [eco_changed $block $base]] against the base layout."
eco_restore_names $renamed

mend_report "$mode mending, after, changed nets estimated"

foreach net $clock_nets {
  $net setDoNotTouch 0
}
write_db $::env(ECO_OUT)/mend_$mode.odb
