# Timing is repaired on the routed layout with parasitics extracted from it, and
# only the nets whose cells change or move are routed again. The clock tree,
# macros and pins stay where they are.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set macros {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}

# CORNERS
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach macro $macros {
  read_liberty -corner slow $sram/${macro}_slow_1p08V_125C.lib
  read_liberty -corner fast $sram/${macro}_fast_1p32V_m55C.lib
}

# DESIGN
read_db $::env(LSC_DB)
# Fill cells go before the parasitics are read: taken out later, they left the
# parasitics of the session inconsistent for the resizer (EST-0104).
remove_fillers

# Functional mode, as sign-off times it. With scan_en free, as in the flow's
# SDC, slew repair buffered the scan enable tree and the scan enable read
# -1.02 ns against the functional clock on the layout of run r13.
set ::clock_tree_built 1
foreach sdc {clocks_func mode_func lsc scan} {
  read_sdc $::env(LSC_ROOT)/constraints/$sdc.sdc
}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# CLOCK FANOUT
# The tree builder hung all 16 leaf buffers of the reg_clk tree on its root
# buffer in run r15, against the Liberty fanout limit of 8. A clock buffer with
# more than 8 loads gets a copy beside it, on the same input net, which takes
# the loads on the far side of the median x, so every leaf keeps its depth.
# This is done before the parasitics are read, so the new net is estimated.
set clock_copies {}
set clock_nets_changed {}
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" } {
    continue
  }
  set driver NULL
  set loads {}
  # Antenna diodes are not loads: the first round's diodes on clock leaves
  # made a ninth load and a copy of a leaf buffer in run r19.
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    } elseif { [$iterm isInputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]] } {
      lappend loads $iterm
    }
  }
  if { $driver eq "NULL" || [llength $loads] <= 8 } {
    continue
  }
  set inst [$driver getInst]
  set input NULL
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
      set input $iterm
    }
  }
  set loads [lsort -command { apply { {a b} {
    expr { [lindex [[$a getInst] getLocation] 0] - [lindex [[$b getInst] getLocation] 0] }
  } } } $loads]
  set name [$inst getName]_copy
  set copy [odb::dbInst_create $block [$inst getMaster] $name]
  lassign [$inst getLocation] x y
  $copy setLocation $x $y
  $copy setPlacementStatus PLACED
  set copy_net [odb::dbNet_create $block ${name}_net]
  $copy_net setSigType CLOCK
  [$copy findITerm [[$input getMTerm] getName]] connect [$input getNet]
  [$copy findITerm [[$driver getMTerm] getName]] connect $copy_net
  set moved [lrange $loads [expr { [llength $loads] / 2 }] end]
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $copy_net
  }
  lappend clock_copies $name
  lappend clock_nets_changed $net $copy_net
  utl::info FLW 944 "[$net getName]: [llength $moved] of [llength $loads] loads moved to $name."
}

# PARASITICS
# The extraction of flow/extract.tcl read setup -0.654 ns and TNS -58.43 ns at
# the slow corner on the final layout of run r13, as sign-off did. Nets that
# the repair changes are estimated from placement with the same scaling
# (flow/layer_rc.tcl) until they are routed.
set ::env(PLATFORM_DIR) $platform
set ::env(CORNERS) {slow fast}
source $::env(LSC_ROOT)/flow/layer_rc.tcl
estimate_parasitics -placement

proc lsc_read_parasitics { name } {
  read_spef -corner slow ${name}_slow.spef
  read_spef -corner fast ${name}_fast.spef
}

proc lsc_report { label } {
  puts "== $label"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
  report_check_types -max_slew -max_capacitance -violators
  report_checks -path_delay max -corner slow -format end -group_path_count 10
  report_checks -path_delay min -corner fast -format end -group_path_count 10
}

lsc_read_parasitics $::env(LSC_SPEF)
lsc_report "before repair"

# LOCKED CELLS
# Clock drivers and macros keep their places. Other cells may move a little
# when the new cells are legalized, and every net on a cell that moved,
# changed or is new is routed again.
# An instance is unchanged when its master, place and the nets on its pins are
# the same: pin swaps leave the first two as they were.
proc lsc_instance_state { inst } {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend nets [expr { $net eq "NULL" ? "" : [$net getName] }]
  }
  list [[$inst getMaster] getName] [$inst getLocation] $nets
}

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [lsc_instance_state $inst]
}
set locked {}
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" } {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isOutputSignal] && [$inst getPlacementStatus] eq "PLACED"
         && [$inst getName] ni $clock_copies } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
}
set_dont_touch [get_cells -quiet [lmap inst $locked { $inst getName }]]

# REPAIR
# The resizer's rebuffering reads the global router's routes while an
# incremental global route is open, and stopped there on the layout of run r13
# (RSZ-0074, GRT-0703), so the repair runs on placement estimates alone and
# the block is routed globally again after it.

# MENDING ROUND
# The antenna diodes of the first round load nets that repair_design had
# already sized. In run r17 they took 11 loads of a TCM fanout net to 1.352 ns
# at the slow corner, against 1.2 ns. A second round reads the first round's
# layout and extraction, diodes included, and repairs slew and capacitance on
# the nets that are over their limits there, and on no other net, then setup
# and hold where they fail, and the macro pins at their own limits. A second
# round that repaired every net with a margin rerouted 4,210 nets on the
# layout of run r17 and took setup from +0.013 to -0.072 ns.
set full_repair [expr { ![info exists ::env(LSC_REPAIR_DESIGN_ONLY)] }]
if { $full_repair } {
  repair_design -slew_margin 20 -cap_margin 20
} else {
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
  utl::info FLW 948 "[llength $mend_nets] nets over their slew or capacitance limit."
  set_dont_touch [get_nets -hierarchical *]
  foreach net_name $mend_nets {
    unset_dont_touch [get_nets $net_name]
  }
  repair_design -slew_margin 20 -cap_margin 20
  unset_dont_touch [get_nets -hierarchical *]
}

# MACRO INPUT SLEW
# The repair sees only the slow corner, but the macros' Liberty limit on their
# inputs is tightest at the fast corner (0.5952 ns slow, 0.476 typical, 0.38
# fast). In run r17 a TCM data input that passed 0.45 ns here read 0.394 ns at
# the fast corner at sign-off. Every macro input over the fast limit less 10%
# at the slow corner gets a buffer of its own at the centre of its pins.
set macro_slew_limit [expr { $full_repair ? 0.34 : 0.38 }]
set macro_loads [dict create]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { ![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] eq "CLOCK" } {
      continue
    }
    set pin "[$inst getName]/[[$iterm getMTerm] getName]"
    if { [get_property [get_pins $pin] slew_max] > $macro_slew_limit } {
      dict lappend macro_loads [$net getName] $iterm
    }
  }
}
set macro_buffers 0
dict for {net_name iterms} $macro_loads {
  set x 0
  set y 0
  set pins {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set x [expr { $x + $pin_x }]
    set y [expr { $y + $pin_y }]
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  set microns [expr { double([$block getDbUnitsPerMicron]) }]
  set x [expr { $x / [llength $iterms] / $microns }]
  set y [expr { $y / [llength $iterms] / $microns }]
  # Without names of its own the command stopped on signal 11.
  insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins $pins] -location [list $x $y] \
    -buffer_name macro_slew_$macro_buffers -net_name macro_slew_net_$macro_buffers
  incr macro_buffers
}
utl::info FLW 945 "Inserted $macro_buffers buffers at macro inputs over $macro_slew_limit ns."
# MACRO OUTPUT LOAD
# A capture flop that placement left far from its macro output loads the pin
# with the whole wire. In run r17 two TCM outputs carried 67.6 fF at sign-off
# against the Liberty limit of 64 fF at every corner, with their flops about
# 235 um away in a corridor, and repair_design had left them. An output whose
# extracted load is over 80% of the limit gets a buffer just outside the macro
# edge in front of the pin, which then drives the wire.
set macro_load_limit [expr { $full_repair ? 0.8 * 0.064 : 0.064 }]
set output_buffers 0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { ![$iterm isOutputSignal] || $net eq "NULL" } {
      continue
    }
    set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
    set net_load [[get_nets -of_objects [get_pins $pin_name]] capacitance [sta::find_scene slow] max]
    set load [expr { 1e12 * $net_load }]
    if { $load <= $macro_load_limit } {
      continue
    }
    # The loads are found through the timer, since the database's names of
    # registers such as bank_capture[4][9] carry escaped brackets that
    # get_pins does not find (the buffer was then silently left out in run r19).
    set loads [get_pins -of_objects [get_nets -of_objects [get_pins $pin_name]] -filter "direction == input"]
    if { [llength $loads] == 0 } {
      utl::error FLW 949 "No loads found for $pin_name."
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    set box [$inst getBBox]
    set microns [expr { double([$block getDbUnitsPerMicron]) }]
    set front [expr { abs($pin_y - [$box yMin]) < abs([$box yMax] - $pin_y) ? [$box yMin] - 4 * $microns : [$box yMax] + 4 * $microns }]
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads -location [list [expr { $pin_x / $microns }] [expr { $front / $microns }]] \
      -buffer_name macro_load_$output_buffers -net_name macro_load_net_$output_buffers
    incr output_buffers
  }
}
utl::info FLW 947 "Inserted $output_buffers buffers at macro outputs over [format %.1f [expr { 1000 * $macro_load_limit }]] fF."
# The mending round repairs setup and hold near their limits, so that it
# moves as few cells as it can. A net that it changes is timed on placement
# estimates until it is routed again, which read short for long wires: in
# run r19 the mending round's pin swap read +0.050 ns at u_lane_a/u_coal_buf/
# class_has[8] and -0.043 ns once rerouted, with the nand3_1 ahead of it still
# driving 60 fF. So the round keeps a margin, and sizes or buffers instead of
# swapping pins. In run r19 one setup endpoint lay under 0.1 ns and five
# fast-corner hold endpoints under 20 ps.
if { $full_repair } {
  repair_timing -setup -setup_margin 0.1 -repair_tns 100
  repair_timing -hold -hold_margin 0.03
} else {
  repair_timing -setup -setup_margin 0.1 -skip_pin_swap
  repair_timing -hold -hold_margin 0.02
}
detailed_placement
check_placement -verbose

# REROUTE
# Every net on an instance that is new, resized, moved or pin-swapped loses its
# wires and is routed again; the others keep theirs.
proc lsc_reroute { block before extra_nets } {
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict exists $before $name] && [dict get $before $name] eq [lsc_instance_state $inst] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && ![$net isSpecial] } {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net $extra_nets {
    dict set touched [$net getName] $net
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
  utl::info FLW 940 "Rerouting [dict size $touched] nets after repair."
  if { [dict size $touched] == 0 } {
    return 0
  }
  set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
  # The adjustments of flow/pre_global_route.tcl
  set_global_routing_layer_adjustment Metal2 0.25
  set_global_routing_layer_adjustment Metal3-Metal5 0.15
  pin_access
  global_route -allow_congestion -congestion_iterations 30

  # Nets that kept their wires keep them, and the router completes the others
  # along the new guides.
  set route_args [list -output_drc $::env(LSC_OUT)/route_repair_drc.rpt -or_seed 1 -droute_end_iter 64 -verbose 1]
  detailed_route {*}$route_args

  # Rerouted long nets can break the antenna rule again, so antennas are
  # repaired and routed again, up to three rounds.
  set round 0
  while { [check_antennas] && $round < 3 } {
    repair_antennas -ratio_margin 30
    detailed_route {*}$route_args
    incr round
  }
  if { [check_antennas -report_file $::env(LSC_OUT)/route_repair_antennas.rpt] } {
    utl::error FLW 943 "Antenna violations remain after $round rounds of repair."
  }
  return [dict size $touched]
}

lsc_reroute $block $before $clock_nets_changed

foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Fill as in flow/config.mk, without decap cells
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect

# RESULT
# The database is written before the extraction, which drops the router's
# patches (in run r09 that left 16,030 Metal2 minimum-area markers).
write_db $::env(LSC_OUT)/6_1_fill.odb
write_sdc $::env(LSC_OUT)/6_1_fill.sdc
set ::env(LSC_SPEF) $::env(LSC_OUT)/after
source $::env(LSC_ROOT)/flow/extract.tcl
lsc_read_parasitics $::env(LSC_SPEF)
lsc_report "after repair"
