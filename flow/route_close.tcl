# The routed repair leaves a few registers of the register file and of lane
# B's injection short of setup, fed from lane B across the TCM column, and a
# few long wires over the slew limit. This round repairs both on the repaired
# layout and its extraction, and repairs hold in both modes after it.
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
remove_fillers
set ::clock_tree_built 1
foreach sdc {clocks_func mode_func lsc scan} {
  read_sdc $::env(LSC_ROOT)/constraints/$sdc.sdc
}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# PARASITICS
# Nets that this round changes are estimated from placement until they are
# routed again, with the flow's scaling per corner.
set ::env(PLATFORM_DIR) $platform
set ::env(CORNERS) {slow fast}
source $::env(LSC_ROOT)/flow/layer_rc.tcl
estimate_parasitics -placement

proc close_read_parasitics { name } {
  read_spef -corner slow ${name}_slow.spef
  read_spef -corner fast ${name}_fast.spef
}

proc close_report { label } {
  puts "== $label"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
  report_check_types -max_slew -max_capacitance -violators
  report_checks -path_delay max -corner slow -format end -group_path_count 10
  report_checks -path_delay min -corner fast -format end -group_path_count 10
}

close_read_parasitics $::env(LSC_SPEF)
close_report "before closing"

# CELLS BEFORE
# An instance is unchanged when its master, place and the nets on its pins
# are the same.
proc close_instance_state { inst } {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend nets [expr { $net eq "NULL" ? "" : [$net getName] }]
  }
  list [[$inst getMaster] getName] [$inst getLocation] $nets
}

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [close_instance_state $inst]
}

# Clock drivers and macros stay where they are.
set locked {}
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" } {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isOutputSignal] && [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
}
set_dont_touch [get_cells -quiet [lmap inst $locked { $inst getName }]]

# REPAIR
# Slew and capacitance are repaired on the nets over their limits and on no
# other net, as in the routed repair's second round.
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
utl::info FLW 984 "[llength $mend_nets] nets over their slew or capacitance limit."
set_dont_touch [get_nets -hierarchical *]
foreach net_name $mend_nets {
  unset_dont_touch [get_nets $net_name]
}
repair_design -slew_margin 20 -cap_margin 20

# LONG WIRES
# repair_design judges a net by its Steiner estimate, and left alone the
# wires that routing takes around the macro columns: on run r31's repaired
# layout u_compare/net43055 carried 0.61 pF from a buf_4 and read 1.95 ns at
# its load. Tie nets to macro inputs were over as well, where the routed
# repair had put one buffer before 28 pins along a macro edge. A net is taken
# here when a pin reads over 1.1 ns, or a macro input over 0.38 ns at the slow
# corner, the fast corner's limit of the macros (0.38 ns at the fast corner
# against 0.5952 at the slow one, as in flow/route_repair.tcl). The first
# form of this round took nets over the limits themselves, and after the
# reroute a bank input still read 0.65 ns and a register input 1.20 ns.
# The loads are taken in order of x, in groups of at most eight within
# 100 um. A group with a macro input, and every group of a net with several,
# gets a buffer at its centre. The loads of a net with one group of cell
# inputs get a buffer halfway between the driver and their centre, as in
# revision B's mending round, or beside the driver where halfway falls on or
# between macros.
set_max_transition 1.1 [current_design]
with_output_to_variable violators { report_check_types -max_slew -violators }
set_max_transition 1.2 [current_design]
set long_nets {}
foreach line [split $violators "\n"] {
  if { [regexp {^\s*(\S+/\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line found pin_name] } {
    set pin [get_pins -quiet $pin_name]
    if { $pin ne "" } {
      lappend long_nets [get_full_name [get_nets -of_objects $pin]]
    }
  }
}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { ![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] eq "CLOCK" } {
      continue
    }
    set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    if { [get_property $pin slew_max] > 0.38 } {
      lappend long_nets [get_full_name [get_nets -of_objects $pin]]
    }
  }
}
set microns [expr { double([$block getDbUnitsPerMicron]) }]
set halo [expr { round(15 * $microns) }]
set macro_boxes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr { [$box xMin] - $halo }] [expr { [$box yMin] - $halo }] \
      [expr { [$box xMax] + $halo }] [expr { [$box yMax] + $halo }]]
  }
}

proc close_centre { pins } {
  set x 0
  set y 0
  foreach pin $pins {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found pin_x pin_y
    set x [expr { $x + $pin_x }]
    set y [expr { $y + $pin_y }]
  }
  list [expr { $x / [llength $pins] }] [expr { $y / [llength $pins] }]
}

# The first free index of a cell name, since a later round keeps the cells
# of the rounds before it
proc close_first_free { prefix } {
  set index 0
  while { [[ord::get_db_block] findInst $prefix$index] ne "NULL" } {
    incr index
  }
  return $index
}

set wire_index [close_first_free close_wire_]
set wire_buffers 0
foreach net_name [lsort -unique $long_nets] {
  set net [get_nets $net_name]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if { [llength $driver] != 1 || [[[[sta::sta_to_db_pin $driver] getInst] getMaster] isBlock]
       || [[sta::sta_to_db_net $net] getSigType] eq "CLOCK" } {
    continue
  }
  set loads {}
  foreach load [get_pins -of_objects $net -filter "direction == input"] {
    lappend loads [list [lindex [[sta::sta_to_db_pin $load] getAvgXY] 1] $load]
  }
  set groups {}
  set group {}
  set group_x 0
  foreach entry [lsort -integer -index 0 $loads] {
    lassign $entry load_x load
    if { [llength $group] > 0 && ($load_x - $group_x > 100 * $microns || [llength $group] == 8) } {
      lappend groups $group
      set group {}
    }
    if { [llength $group] == 0 } {
      set group_x $load_x
    }
    lappend group $load
  }
  lappend groups $group
  set macro_loads 0
  foreach load [get_pins -of_objects $net -filter "direction == input"] {
    if { [[[[sta::sta_to_db_pin $load] getInst] getMaster] isBlock] } {
      incr macro_loads
    }
  }
  if { [llength $groups] == 1 && $macro_loads == 0 } {
    lassign [[sta::sta_to_db_pin $driver] getAvgXY] found driver_x driver_y
    lassign [close_centre $group] x y
    set x [expr { ($driver_x + $x) / 2 }]
    set y [expr { ($driver_y + $y) / 2 }]
    foreach macro $macro_boxes {
      lassign $macro left bottom right top
      if { $x > $left && $x < $right && $y > $bottom && $y < $top } {
        set x $driver_x
        set y $driver_y
        break
      }
    }
    set places [list [list $x $y $group]]
  } else {
    set places [lmap group $groups { list {*}[close_centre $group] $group }]
  }
  unset_dont_touch $net
  foreach place $places {
    lassign $place x y group
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $group -location [list [expr { $x / $microns }] [expr { $y / $microns }]] \
      -buffer_name close_wire_$wire_index -net_name close_wire_net_$wire_index
    incr wire_index
    incr wire_buffers
  }
}
utl::info FLW 991 "[llength [lsort -unique $long_nets]] nets with long wires after repair_design, $wire_buffers buffers on them."
unset_dont_touch [get_nets -hierarchical *]

# CLOCK NETS OVER THE TREE TARGET
# Revision B freezes the tree, so every tree pin must stay at 0.8 ns or less
# at the slow corner (set_max_transition -clock_path, which the timer's own
# slew report leaves out). On run r35's closed layout the wire from a buffer
# in a channel of the TCM column to a leaf buffer 360 um west of it carried
# 0.45 pF and read 0.874 ns there (clkbuf_leaf_70_clk_regs/A). The loads of a
# tree net that read over 0.7 ns get one sg13g2_buf_16 halfway along the wire
# from the driver. The buffer goes to the point of an L-shaped path between
# them that lies outside the macros and their halos and nearest the middle.
set tree_loads [dict create]
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" } {
    continue
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if { [get_property $pin slew_max] > 0.7 } {
      dict lappend tree_loads [$net getName] $pin
    }
  }
}

proc close_outside_macros { x y boxes } {
  foreach box $boxes {
    lassign $box left bottom right top
    if { $x > $left && $x < $right && $y > $bottom && $y < $top } {
      return 0
    }
  }
  return 1
}

# A clock pin moves to another net with the dont_touch mark of its cell
# lifted for the move
proc close_move_pin { iterm net } {
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $held
}

set large_buffer [[ord::get_db] findMaster sg13g2_buf_16]
set tree_index [close_first_free close_tree_]
set step [expr { round(5 * $microns) }]
dict for {net_name loads} $tree_loads {
  set net [get_nets $net_name]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  lassign [[sta::sta_to_db_pin $driver] getAvgXY] found driver_x driver_y
  lassign [close_centre $loads] load_x load_y
  set length [expr { abs($load_x - $driver_x) + abs($load_y - $driver_y) }]
  set best {}
  set best_distance 0
  foreach corner [list [list $load_x $driver_y] [list $driver_x $load_y]] {
    lassign $corner corner_x corner_y
    set first [expr { abs($corner_x - $driver_x) + abs($corner_y - $driver_y) }]
    for { set along 0 } { $along <= $length } { incr along $step } {
      if { $along <= $first } {
        set fraction [expr { $first > 0 ? double($along) / $first : 0.0 }]
        set x [expr { $driver_x + ($corner_x - $driver_x) * $fraction }]
        set y [expr { $driver_y + ($corner_y - $driver_y) * $fraction }]
      } else {
        set rest [expr { $length - $first }]
        set fraction [expr { double($along - $first) / $rest }]
        set x [expr { $corner_x + ($load_x - $corner_x) * $fraction }]
        set y [expr { $corner_y + ($load_y - $corner_y) * $fraction }]
      }
      set distance [expr { abs($along - $length / 2.0) }]
      if { [close_outside_macros $x $y $macro_boxes] && ($best eq "" || $distance < $best_distance) } {
        set best [list $x $y $along]
        set best_distance $distance
      }
    }
  }
  if { $best eq "" } {
    utl::warn FLW 993 "$net_name: no point outside the macros between driver and loads, buffer beside the driver."
    set best [list $driver_x $driver_y 0]
  }
  lassign $best x y along
  set worst [tcl::mathfunc::max {*}[lmap pin $loads { get_property $pin slew_max }]]
  set name close_tree_$tree_index

  # The resizer's insert_buffer refuses loads on the tree (RSZ-3017), so the
  # buffer is connected here.
  set buffer [odb::dbInst_create $block $large_buffer $name]
  [$buffer findITerm A] connect [sta::sta_to_db_net $net]
  set tree_net [odb::dbNet_create $block ${name}_net]
  $tree_net setSigType CLOCK
  [$buffer findITerm X] connect $tree_net
  foreach load $loads {
    close_move_pin [sta::sta_to_db_pin $load] $tree_net
  }
  $buffer setLocation [expr { round($x) - [$large_buffer getWidth] / 2 }] [expr { round($y) - [$large_buffer getHeight] / 2 }]
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  utl::info FLW 994 [format "%s: %d loads over 0.7 ns, up to %.3f ns, buffer %s at %.1f %.1f um, %.0f um along the wire from the driver." \
    $net_name [llength $loads] $worst $name \
    [expr { $x / $microns }] [expr { $y / $microns }] [expr { $along / $microns }]]
  incr tree_index
}
utl::info FLW 995 "[dict size $tree_loads] tree nets with a pin over 0.7 ns."

# CLOCK SLEW AT THE REGISTERS
# Sign-off holds the slew at register clock pins to 150 ps at the typical
# corner. On run r35's closed layout 720 pins read over it, up to 403 ps, all
# behind the sg13g2_buf_4 of a split entry clock gate whose eight registers
# the placement had spread over up to 1,200 um. On that layout the typical
# slew at these pins was 1.38 to 1.84 times lower than the slow one, so a net
# is taken here when a register clock pin reads over 0.18 ns at the slow
# corner (0.2 ns left two pins at 159 ps in run r36). Its driver becomes a
# sg13g2_buf_16, which left 7 pins over 150 ps in a trial on r35's layout. A
# net still over then gets a second sg13g2_buf_16
# for the half of the registers farther from the driver, split along the
# longer side of their box. The second buffer shares the first one's input
# net where that net has room under the fanout limit of 8, and is driven by
# the first one otherwise. A resized driver is unlocked, so that the detailed
# placement below can take it off its neighbours. Macro clock pins stay where
# they are: in run r36 a split moved lane A's log read clock, and its B_MEN
# missed hold by 39 ps at sign-off.
proc close_clock_sinks { net } {
  set sinks {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if { [$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"
         && ![$master isBlock] && ![string match sg13g2_slgcp_* [$master getName]] } {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc close_worst_sink { net } {
  set worst 0.0
  foreach iterm [close_clock_sinks $net] {
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set worst [expr { max($worst, [get_property $pin slew_max]) }]
  }
  return $worst
}

set slow_sinks {}
foreach net [$block getNets] {
  if { [$net getSigType] eq "CLOCK" && [close_worst_sink $net] > 0.18 } {
    lappend slow_sinks $net
  }
}

set resized_drivers 0
set split_nets 0
set split_index [close_first_free close_clock_split_]
foreach net $slow_sinks {
  set driver [$net getFirstDriverInst]
  if { $driver eq "NULL" || ![string match sg13g2_buf_* [[$driver getMaster] getName]] } {
    utl::warn FLW 996 "[$net getName]: clock pins over 0.18 ns behind a driver that is not a buffer."
    continue
  }
  set held [$driver isDoNotTouch]
  $driver setDoNotTouch 0
  if { [[$driver getMaster] getName] ne "sg13g2_buf_16" } {
    $driver swapMaster $large_buffer
    $driver setPlacementStatus PLACED
    incr resized_drivers
  }
  $driver setDoNotTouch $held
  set worst [close_worst_sink $net]
  if { $worst <= 0.18 } {
    continue
  }

  # Second buffer for the far half
  set sinks {}
  foreach iterm [close_clock_sinks $net] {
    lassign [$iterm getAvgXY] found x y
    lappend sinks [list $iterm $x $y]
  }
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set sorted [lsort -integer -index [expr { $width >= $height ? 1 : 2 }] $sinks]
  set half [expr { [llength $sorted] / 2 }]
  set halves [list [lrange $sorted 0 [expr { $half - 1 }]] [lrange $sorted $half end]]
  set box [$driver getBBox]
  set driver_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set driver_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set far {}
  set far_distance -1
  foreach group $halves {
    set x [expr { [tcl::mathop::+ {*}[lmap sink $group { lindex $sink 1 }]] / [llength $group] }]
    set y [expr { [tcl::mathop::+ {*}[lmap sink $group { lindex $sink 2 }]] / [llength $group] }]
    set distance [expr { abs($x - $driver_x) + abs($y - $driver_y) }]
    if { $distance > $far_distance } {
      set far [list $x $y $group]
      set far_distance $distance
    }
  }
  lassign $far x y group
  set name close_clock_split_$split_index
  set buffer [odb::dbInst_create $block $large_buffer $name]
  set source [[$driver findITerm A] getNet]
  set source_loads 0
  foreach iterm [$source getITerms] {
    if { [$iterm isInputSignal] } {
      incr source_loads
    }
  }
  if { $source_loads >= 8 } {
    set source $net
  }
  [$buffer findITerm A] connect $source
  set split_net [odb::dbNet_create $block ${name}_net]
  $split_net setSigType CLOCK
  [$buffer findITerm X] connect $split_net
  foreach sink $group {
    close_move_pin [lindex $sink 0] $split_net
  }
  $buffer setLocation [expr { round($x) - [$large_buffer getWidth] / 2 }] [expr { round($y) - [$large_buffer getHeight] / 2 }]
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  utl::info FLW 997 [format "%s: clock pins up to %.3f ns with a sg13g2_buf_16, %d of them moved to %s." \
    [$net getName] $worst [llength $group] $name]
  incr split_index
  incr split_nets
}
utl::info FLW 998 "[llength $slow_sinks] clock nets with a pin over 0.18 ns, $resized_drivers drivers resized, $split_nets nets split."

# Setup is repaired by sizing alone. In trials on run r31's layout the
# resizer's buffering, its buffer removal and its sizing each stopped on
# signal 11 in the global router's callbacks once remove_buffers had run in
# the session, and its buffering had strung up to 22 sg13g2_buf_1 in a row on
# one path in the routed repair's first round.
repair_timing -setup -setup_margin 0.1 -skip_pin_swap -skip_buffering -skip_buffer_removal -skip_gate_cloning

# LATER CLOCK AT FAILING REGISTERS
# The endpoints that the repair leaves are registers of the register file
# and of lane B's injection, fed from lane B across the TCM column. Their
# leaves are among the earliest of the tree: in run r31 u_regs/both_applied[1]
# was clocked at 1.64 ns and its launching register in lane B at 1.82 ns.
# A register within 50 ps of failing setup gets its clock through
# sg13g2_buf_1 cells of its own on its leaf net, one at a time, until it
# meets setup with 50 ps to spare, as long
# as the paths that it launches keep 0.2 ns more than the delay added and its
# data inputs keep 0.1 ns of hold at the fast corner. The shift mode's hold at
# the scan inputs is repaired below.
proc close_ns { value } {
  expr { abs($value) < 1e-3 ? $value * 1e9 : $value }
}

# The worst slack over every path group, for setup (max) or hold (min)
proc close_slack { delay args } {
  set worst 1e3
  foreach path [sta::find_timing_paths -path_delay $delay {*}$args -group_path_count 1] {
    set worst [expr { min($worst, [close_ns [$path slack]]) }]
  }
  return $worst
}

# Port registers keep their clocks, since sign-off holds their clock arrivals
# within 0.5 ns of each other. In run r36 a later clock at lane A's record
# register took it 0.521 ns past their mean.
set port_registers [dict create]
foreach pin [concat [all_fanout -from [all_inputs -no_clocks] -endpoints_only] [all_fanin -to [all_outputs] -startpoints_only]] {
  set name [get_full_name $pin]
  if { [string first / $name] >= 0 } {
    dict set port_registers [file dirname $name] 1
  }
}

set late_registers [dict create]
foreach path [sta::find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -slack_max 0.05] {
  set pin_name [get_full_name [$path pin]]
  set register [file dirname $pin_name]
  set clock_pin [get_pins -quiet "$register/CLK"]
  if { $clock_pin eq "" || [dict exists $port_registers $register] } {
    continue
  }
  set leaf [get_full_name [get_nets -of_objects $clock_pin]]
  dict lappend late_registers $leaf $register
}

set skew_index [close_first_free clock_skew_]
set skew_buffers 0
set skew_cells {}
dict for {leaf registers} $late_registers {
  set clock_pins [get_pins [lmap register $registers { string cat $register /CLK }]]
  set data_pins [get_pins [lmap register $registers { string cat $register /D }]]
  set start_room [close_slack max -from $clock_pins]
  set start_slack [close_slack max -to $data_pins]
  for { set stage 0 } { $stage < 4 } { incr stage } {
    set slack [close_slack max -to $data_pins]
    if { $slack >= 0.05 } {
      break
    }
    if { [close_slack max -from $clock_pins] < 0.2 + (0.05 - $slack) } {
      utl::warn FLW 987 "$leaf: [join $registers { }] would leave too little setup slack on the paths that they launch."
      break
    }
    if { [close_slack min -to $data_pins] < 0.1 } {
      utl::warn FLW 988 "$leaf: [join $registers { }] would leave too little hold slack."
      break
    }
    set x 0
    set y 0
    foreach register $registers {
      lassign [[sta::sta_to_db_inst [get_cells $register]] getLocation] inst_x inst_y
      set x [expr { $x + $inst_x }]
      set y [expr { $y + $inst_y }]
    }
    set microns [expr { double([[ord::get_db_block] getDbUnitsPerMicron]) }]
    set x [expr { $x / [llength $registers] / $microns }]
    set y [expr { $y / [llength $registers] / $microns }]
    set name clock_skew_$skew_index
    insert_buffer -buffer_cell sg13g2_buf_1 -load_pins $clock_pins -location [list $x $y] \
      -buffer_name $name -net_name ${name}_net
    set buffer [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [lindex $clock_pins 0]] -filter "direction == output"]]
    [[[sta::sta_to_db_inst $buffer] findITerm X] getNet] setSigType CLOCK
    lappend skew_cells $buffer
    incr skew_index
    incr skew_buffers
  }
  utl::info FLW 989 [format "%s: %s, setup %.3f to %.3f ns, launched paths %.3f to %.3f ns." \
    $leaf [join $registers { }] $start_slack [close_slack max -to $data_pins] \
    $start_room [close_slack max -from $clock_pins]]
}
utl::info FLW 990 "Inserted $skew_buffers clock buffers at registers short of setup."
foreach cell $skew_cells {
  set_dont_touch $cell
}

repair_timing -hold -hold_margin 0.03

# SHIFT MODE HOLD
# The scan inputs are timed only with scan_en high. The shift mode's case
# analysis is set for the hold repair; hold does not depend on the period.
foreach port {scan_en test_mode} {
  unset_case_analysis [get_ports $port]
  set_case_analysis 1 [get_ports $port]
}
repair_timing -hold -hold_margin 0.03
foreach port {scan_en test_mode} {
  unset_case_analysis [get_ports $port]
  set_case_analysis 0 [get_ports $port]
}

detailed_placement
check_placement -verbose

# REROUTE
# Every net on an instance that is new, resized, moved or reconnected loses
# its wires and is routed again, and the others keep theirs.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] && [dict get $before $name] eq [close_instance_state $inst] } {
    continue
  }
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
utl::info FLW 985 "Rerouting [dict size $touched] nets after closing."

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
# The adjustments of flow/pre_global_route.tcl
set_global_routing_layer_adjustment Metal2 0.25
set_global_routing_layer_adjustment Metal3-Metal5 0.15
pin_access
global_route -allow_congestion -congestion_iterations 30
set route_args [list -output_drc $::env(LSC_OUT)/route_close_drc.rpt -or_seed 1 -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args

set round 0
while { [check_antennas] && $round < 3 } {
  repair_antennas -ratio_margin 30
  detailed_route {*}$route_args
  incr round
}
if { [check_antennas -report_file $::env(LSC_OUT)/route_close_antennas.rpt] } {
  utl::error FLW 986 "Antenna violations remain after $round rounds of repair."
}

foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Fill as in flow/config.mk, without decap cells. global_connect skips every
# dont_touch cell (ODB-0383): on run r31's layout the 640 buffers of the split
# entry clock gates and the 12 clock buffers above were left with their
# supply pins on no net, which sign-off's grid and IR drop checks failed. The
# mark is taken off for the connection and put back after it.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set held {}
foreach inst [$block getInsts] {
  if { [$inst isDoNotTouch] } {
    $inst setDoNotTouch 0
    lappend held $inst
  }
}
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}

# RESULT
# The database is written before the extraction, which drops the router's
# patches.
write_db $::env(LSC_OUT)/6_1_fill.odb
write_sdc $::env(LSC_OUT)/6_1_fill.sdc
set ::env(LSC_SPEF) $::env(LSC_OUT)/after
source $::env(LSC_ROOT)/flow/extract.tcl
close_read_parasitics $::env(LSC_SPEF)
close_report "after closing"
