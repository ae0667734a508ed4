# MACRO CLOCK PINS ON THE REGISTER TREE
# Each pin goes to a leaf net of its own clock that still has room under the
# fanout limit of 8 and holds no other macro. Only buffers are followed from the
# root, so no macro ends up behind a clock gate. A leaf is judged by its distance
# to the pin plus the spread of the net that feeds its buffer: the tree builder
# measures wires straight across the macros, and a feeding net that spans a macro
# column was routed around it in run r06 and clocked two banks 0.5 ns late.
set block [ord::get_db_block]
set fanout_limit 8
set macro_leaves [dict create]
set macro_leaf [dict create]
set all_leaves [dict create]
set tree_nets [dict create]
set net_branch [dict create]

proc lsc_net_spread { net } {
  set x_min {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    if { $x_min eq {} } {
      lassign [list $x $x $y $y] x_min x_max y_min y_max
    }
    set x_min [expr { min($x_min, $x) }]
    set x_max [expr { max($x_max, $x) }]
    set y_min [expr { min($y_min, $y) }]
    set y_max [expr { max($y_max, $y) }]
  }
  if { $x_min eq {} } {
    return 0
  }
  expr { ($x_max - $x_min) + ($y_max - $y_min) }
}

foreach entry $::lsc_macro_clocks {
  lassign $entry inst_name pin_name root_name
  set leaves {}
  set feeders [dict create]
  set pending [list [list [$block findNet $root_name] NULL]]
  while { [llength $pending] > 0 } {
    lassign [lindex $pending 0] net feeder
    set pending [lrange $pending 1 end]
    set is_leaf 1
    dict set tree_nets [$net getName] 1
    foreach load [$net getITerms] {
      if { ![$load isInputSignal] } {
        continue
      }
      set master [[$load getInst] getMaster]
      if { ![info exists is_buffer($master)] } {
        set is_buffer($master) [get_property [lindex [get_lib_cells [$master getName]] 0] is_buffer]
      }
      if { $is_buffer($master) } {
        set is_leaf 0
        foreach output [[$load getInst] getITerms] {
          if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
            lappend pending [list [$output getNet] $net]
            set branch [expr { $feeder eq "NULL" ? [[$output getNet] getName] : [dict get $net_branch [$net getName]] }]
            dict set net_branch [[$output getNet] getName] $branch
          }
        }
      }
    }
    if { $is_leaf } {
      dict set all_leaves [$net getName] 1
    }
    if { $is_leaf && [llength [$net getITerms]] <= $fanout_limit
         && ![dict exists $macro_leaves [$net getName]] } {
      lappend leaves $net
      dict set feeders [$net getName] $feeder
    }
  }

  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  set pin_box [$iterm getBBox]
  set pin_x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
  set pin_y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
  set best_net NULL
  set best_cost 0
  foreach net $leaves {
    set feeder [dict get $feeders [$net getName]]
    set spread [expr { $feeder eq "NULL" ? 0 : [lsc_net_spread $feeder] }]
    foreach driver [$net getITerms] {
      if { [$driver isOutputSignal] } {
        set driver_box [[$driver getInst] getBBox]
        set x [expr { ([$driver_box xMin] + [$driver_box xMax]) / 2 }]
        set y [expr { ([$driver_box yMin] + [$driver_box yMax]) / 2 }]
        set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
        set cost [expr { $distance + $spread }]
        if { $best_net eq "NULL" || $cost < $best_cost } {
          set best_net $net
          set best_cost $cost
          set best_distance $distance
          set best_spread $spread
        }
      }
    }
  }
  if { $best_net eq "NULL" } {
    utl::error FLW 932 "No leaf of $root_name with room for $inst_name/$pin_name."
  }
  $iterm connect $best_net
  dict set macro_leaves [$best_net getName] 1
  dict set macro_leaf "$inst_name/$pin_name" $best_net
  set microns [expr { double([$block getDbUnitsPerMicron]) }]
  utl::info FLW 933 [format "%s/%s on %s, %.1f um from its driver, feeding net spread %.1f um" \
    $inst_name $pin_name [$best_net getName] [expr { $best_distance / $microns }] [expr { $best_spread / $microns }]]
}

# REGISTERS FAR FROM THEIR CLOCK DRIVER
# The tree builder hangs a few registers on branch nets, up to 740 um from the
# branch buffer and across the TCM column in run r09, where one capture flop
# saw 218 ps of clock slew at the typical corner against 150 ps. A register
# more than 150 um from its driver moves to the nearest leaf with room below
# the same buffer at the root, since the branch that feeds the clock gates
# arrives earlier than the register branch.
set microns [expr { double([$block getDbUnitsPerMicron]) }]
set far_limit [expr { 150 * $microns }]
set far_moved 0
foreach net_name [dict keys $tree_nets] {
  set net [$block findNet $net_name]
  set driver [$net getFirstOutput]
  if { $driver eq "NULL" || ![dict exists $net_branch $net_name] } {
    continue
  }
  set box [[$driver getInst] getBBox]
  set driver_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set driver_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  foreach load [$net getITerms] {
    set inst [$load getInst]
    set master [$inst getMaster]
    if { ![$load isInputSignal] || [$master isBlock] || $is_buffer($master) } {
      continue
    }
    set box [$inst getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    set distance [expr { abs($x - $driver_x) + abs($y - $driver_y) }]
    if { $distance <= $far_limit } {
      continue
    }
    set best_net NULL
    foreach leaf_name [dict keys $all_leaves] {
      set leaf [$block findNet $leaf_name]
      if { $leaf_name eq $net_name || [llength [$leaf getITerms]] > $fanout_limit
           || [dict get $net_branch $leaf_name] ne [dict get $net_branch $net_name] } {
        continue
      }
      set leaf_box [[[$leaf getFirstOutput] getInst] getBBox]
      set leaf_distance [expr { abs(([$leaf_box xMin] + [$leaf_box xMax]) / 2 - $x) + abs(([$leaf_box yMin] + [$leaf_box yMax]) / 2 - $y) }]
      if { $best_net eq "NULL" || $leaf_distance < $best_distance } {
        set best_net $leaf
        set best_distance $leaf_distance
      }
    }
    if { $best_net eq "NULL" || $best_distance >= $distance } {
      utl::warn FLW 940 [format "%s is %.1f um from its clock driver and no leaf with room is closer." \
        [$inst getName] [expr { $distance / $microns }]]
      continue
    }
    $load connect $best_net
    incr far_moved
    utl::info FLW 941 [format "%s moved from %s (%.1f um) to %s (%.1f um)." [$inst getName] $net_name \
      [expr { $distance / $microns }] [$best_net getName] [expr { $best_distance / $microns }]]
  }
}
utl::info FLW 942 "Moved $far_moved registers to a closer clock leaf."

# LEAVES FAR FROM THEIR BRANCH
# The last branch net of the register tree can span a macro column. In run
# r15 one branch buffer in a TCM channel fed five leaves up to 630 um away in
# the channels of other banks, whose capture registers were the latest of clk
# by 0.2 ns. A leaf whose input arrives more than 60 ps after the median leaf
# moves to the nearest branch buffer of the same depth with room, if that one
# is well closer and its own output is no more than 40 ps later.
set ::clock_tree_built 1
read_sdc $::env(LSC_SDC)
estimate_parasitics -placement

proc lsc_tree_depth { net } {
  set depth 0
  while { 1 } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      return $depth
    }
    set input NULL
    foreach iterm [[$driver getInst] getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
        set input $iterm
      }
    }
    if { $input eq "NULL" } {
      return $depth
    }
    incr depth
    set net [$input getNet]
  }
}

proc lsc_center { inst } {
  set box [$inst getBBox]
  list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]
}

set leaf_inputs [dict create]
set branch_nets [dict create]
foreach leaf_name [dict keys $all_leaves] {
  set leaf [[$block findNet $leaf_name] getFirstOutput]
  if { $leaf eq "NULL" || [dict exists $macro_leaves $leaf_name] } {
    continue
  }
  set buffer [$leaf getInst]
  set input [$buffer findITerm A]
  if { $input eq "NULL" || [$input getNet] eq "NULL" || [[$input getNet] getFirstOutput] eq "NULL" } {
    continue
  }
  set arrival [get_property [sta::find_pin "[$buffer getName]/A"] arrival_max_rise]
  if { $arrival eq "" } {
    continue
  }
  dict set leaf_inputs [$buffer getName] $arrival
  dict set branch_nets [[$input getNet] getName] 1
}
set arrivals [lsort -real [dict values $leaf_inputs]]
set leaf_median [lindex $arrivals [expr { [llength $arrivals] / 2 }]]

set branch_info [dict create]
foreach net_name [dict keys $branch_nets] {
  set net [$block findNet $net_name]
  set driver [[$net getFirstOutput] getInst]
  set loads 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr loads
    }
  }
  set output [get_property [sta::find_pin "[$driver getName]/X"] arrival_max_rise]
  dict set branch_info $net_name [list [lsc_tree_depth $net] $loads $output {*}[lsc_center $driver]]
}

set leaves_moved 0
dict for {buffer_name arrival} $leaf_inputs {
  if { $arrival - $leaf_median <= 0.06 } {
    continue
  }
  set buffer [$block findInst $buffer_name]
  set input [$buffer findITerm A]
  set old_net [$input getNet]
  lassign [dict get $branch_info [$old_net getName]] depth - old_output old_x old_y
  lassign [lsc_center $buffer] x y
  set old_distance [expr { abs($x - $old_x) + abs($y - $old_y) }]
  set best_net NULL
  dict for {net_name info} $branch_info {
    lassign $info other_depth loads output driver_x driver_y
    if { $net_name eq [$old_net getName] || $other_depth != $depth || $loads >= $fanout_limit || $output > $old_output + 0.04 } {
      continue
    }
    set distance [expr { abs($x - $driver_x) + abs($y - $driver_y) }]
    if { $distance < 0.6 * $old_distance && ($best_net eq "NULL" || $distance < $best_distance) } {
      set best_net $net_name
      set best_distance $distance
    }
  }
  if { $best_net eq "NULL" } {
    continue
  }
  # The timing commands keep the arrivals current for the gate balance below.
  # A plain odb connect left stale arrivals on a moved leaf in a trial.
  disconnect_pin [get_nets [$old_net getName]] [get_pins "$buffer_name/A"]
  connect_pin [get_nets $best_net] [get_pins "$buffer_name/A"]
  dict set branch_info $best_net [lreplace [dict get $branch_info $best_net] 1 1 [expr { [lindex [dict get $branch_info $best_net] 1] + 1 }]]
  dict set branch_info [$old_net getName] [lreplace [dict get $branch_info [$old_net getName]] 1 1 [expr { [lindex [dict get $branch_info [$old_net getName]] 1] - 1 }]]
  incr leaves_moved
  utl::info FLW 956 [format "%s arrived %.3f ns after the median leaf, moved from %s (%.1f um) to %s (%.1f um)." \
    $buffer_name [expr { $arrival - $leaf_median }] [$old_net getName] [expr { $old_distance / $microns }] \
    $best_net [expr { $best_distance / $microns }]]
}
utl::info FLW 957 "Moved $leaves_moved leaves to a closer branch."

# CLOCK DRIVERS OVER THE FANOUT LIMIT
# The tree builder places no buffer on an H-tree branch shorter than
# CTS_BUF_DISTANCE, so the tree of reg_clk, whose 79 registers lie within
# 190 x 95 um, came out of it in run r15 with the root driving all 16 leaf
# buffers. A tree driver over the fanout limit gets one buffer for each group
# of up to eight loads, the groups taken in order along the wider side of its
# loads' box, so every leaf gains the same one stage.
# The pins moved above leave their nets stale for insert_buffer (EST-0104)
# until the placement estimate is taken again.
estimate_parasitics -placement
set fanout_split 0
foreach net [sta::find_all_clk_nets] {
  set driver [$net getFirstOutput]
  if { $driver eq "NULL" || [[[$driver getInst] getMaster] isBlock] } {
    continue
  }
  set loads {}
  foreach load [$net getITerms] {
    if { [$load isInputSignal] } {
      set box [[$load getInst] getBBox]
      lappend loads [list "[[$load getInst] getName]/[[$load getMTerm] getName]" \
        [expr { ([$box xMin] + [$box xMax]) / 2 / $microns }] [expr { ([$box yMin] + [$box yMax]) / 2 / $microns }]]
    }
  }
  if { [llength $loads] <= $fanout_limit } {
    continue
  }
  set xs [lmap load $loads { lindex $load 1 }]
  set ys [lmap load $loads { lindex $load 2 }]
  set axis [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                   >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2 }]
  set loads [lsort -real -index $axis $loads]
  set groups [expr { ([llength $loads] + $fanout_limit - 1) / $fanout_limit }]
  set size [expr { ([llength $loads] + $groups - 1) / $groups }]
  set master [[[$driver getInst] getMaster] getName]
  for { set first 0 } { $first < [llength $loads] } { incr first $size } {
    set group [lrange $loads $first [expr { $first + $size - 1 }]]
    set x [expr { [tcl::mathop::+ {*}[lmap load $group { lindex $load 1 }]] / [llength $group] }]
    set y [expr { [tcl::mathop::+ {*}[lmap load $group { lindex $load 2 }]] / [llength $group] }]
    insert_buffer -buffer_cell $master -net [get_nets [$net getName]] \
      -load_pins [get_pins [lmap load $group { lindex $load 0 }]] -location [list $x $y] \
      -buffer_name clkbuf_fanout_$fanout_split -net_name clknet_fanout_$fanout_split
    incr fanout_split
  }
  utl::info FLW 952 "[[$driver getInst] getName] drove [llength $loads] loads, now $groups buffers of up to $size."
}


# MACRO CLOCK BALANCE ON GLOBAL ROUTES
# Placement wires still cross the macros, so the arrivals are measured once
# more on a global route of the whole block. A macro clock pin that arrives more
# than 80 ps after the median register at the fast corner, where its input
# hold is judged, moves to the leaf within 400 um whose registers arrive
# closest to that median, if that leaf is closer than the pin itself. Run r06
# had two banks 0.57 ns late, and hold repair could not mend their address pins
# without breaking setup.
set ::clock_tree_built 1
read_sdc $::env(LSC_SDC)
# The flow clears the routing settings before this stage, so the layers and the
# adjustment of flow/fastroute.tcl are repeated here.
set_global_routing_layer_adjustment Metal2-Metal5 0.25
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
global_route -allow_congestion -congestion_iterations 30 \
  -congestion_report_file $::env(REPORTS_DIR)/4_cts_congestion_tree.rpt
estimate_parasitics -global_routing

proc lsc_min_arrival { name } {
  set pin [sta::find_pin $name]
  if { $pin eq "NULL" || $pin eq "" } {
    return {}
  }
  return [get_property $pin arrival_min_rise]
}

set register_arrivals {}
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
  set arrival [get_property $pin arrival_min_rise]
  if { $arrival ne "" } {
    lappend register_arrivals $arrival
  }
}
set register_arrivals [lsort -real $register_arrivals]
set target [lindex $register_arrivals [expr { [llength $register_arrivals] / 2 }]]
utl::info FLW 934 [format "Median register clock arrival %.3f ns over %d pins." $target [llength $register_arrivals]]

set leaf_arrival [dict create]
foreach net_name [dict keys $all_leaves] {
  set net [$block findNet $net_name]
  if { [dict exists $macro_leaves $net_name] || [llength [$net getITerms]] > $fanout_limit } {
    continue
  }
  foreach load [$net getITerms] {
    if { [$load isInputSignal] && [[$load getMTerm] getName] eq "CLK"
         && ![[[$load getInst] getMaster] isBlock] } {
      set arrival [lsc_min_arrival "[[$load getInst] getName]/CLK"]
      if { $arrival ne "" } {
        dict set leaf_arrival $net_name $arrival
        break
      }
    }
  }
}

# The same route serves the repair below, so the moved pins' nets are routed
# again incrementally. A second full global route in this session left most
# nets without a route for the parasitics (EST-0026, then EST-0104).
global_route -start_incremental
set reach [expr { 400 * [$block getDbUnitsPerMicron] }]
set moved {}
foreach entry $::lsc_macro_clocks {
  lassign $entry inst_name pin_name root_name
  set name "$inst_name/$pin_name"
  set arrival [lsc_min_arrival $name]
  if { $arrival eq "" } {
    utl::error FLW 935 "No clock arrival at $name."
  }
  if { $arrival - $target <= 0.08 } {
    continue
  }
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  set pin_box [$iterm getBBox]
  set pin_x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
  set pin_y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
  set best_net NULL
  set best_error 0
  dict for {net_name leaf_time} $leaf_arrival {
    set net [$block findNet $net_name]
    foreach driver [$net getITerms] {
      if { [$driver isOutputSignal] } {
        set box [[$driver getInst] getBBox]
        set distance [expr { abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y) }]
        set error [expr { abs($leaf_time - $target) }]
        if { $distance <= $reach && ($best_net eq "NULL" || $error < $best_error) } {
          set best_net $net
          set best_error $error
        }
      }
    }
  }
  if { $best_net eq "NULL" || $best_error >= $arrival - $target } {
    utl::warn FLW 936 [format "%s arrives %.3f ns after the median and no leaf within reach is closer to it." $name [expr { $arrival - $target }]]
    continue
  }
  $iterm connect $best_net
  set moved_time [dict get $leaf_arrival [$best_net getName]]
  dict unset leaf_arrival [$best_net getName]
  dict set macro_leaves [$best_net getName] 1
  lappend moved $name
  utl::info FLW 937 [format "%s arrived %.3f ns after the median, moved to %s whose registers arrive %+.3f ns from it." \
    $name [expr { $arrival - $target }] [$best_net getName] [expr { $moved_time - $target }]]
}
utl::info FLW 938 "Moved [llength $moved] macro clock pins."
global_route -end_incremental -allow_congestion
# Every pin moved since the first estimate leaves its net marked stale, which
# the global-route estimate does not clear, and repair then stops on EST-0104.
# A placement estimate clears the marks.
estimate_parasitics -placement

# PORT BUDGETS ON THE BUILT TREE
# The SDC is read again with the tree in place, so at_mean_arrival gives every
# port delay a reference pin at the registers' mean clock arrival, and timing is
# then repaired against those budgets.
set ::clock_tree_built 1
read_sdc $::env(LSC_SDC)

# REPAIR ON GLOBAL ROUTES
# A net between two TCM channels cannot cross the bank between them, because
# the macros leave no vertical track, so it detours through a corridor. The
# placement estimate took one such net of run r09 at 68 fF where extraction
# found 227 fF, and the routed layout missed setup by 2.94 ns where this stage
# had read +0.137 ns. Slew, capacitance and setup are therefore repaired on a
# global route here. The flow's own repair after global routing stops on
# DRT-9419 once its pin access has run, and this hook never runs pin access.
proc lsc_legalize_and_reroute { step } {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/4_cts_congestion_$step.rpt
  estimate_parasitics -global_routing
  if { $::env(CTS_SNAPSHOTS) } {
    orfs_write_db $::env(RESULTS_DIR)/4_1_$step.odb
  }
}

# Setup repair can leave strings of single-load buffers on a path that it then
# gave up on: in run r12 four strings of 7 to 21 rebuffer cells stood on the
# log read path of lane A into the commit queue, and one of them added 1.6 ns
# to its worst path (-0.784 ns). Strings of three or more are taken out after
# each setup repair, unless their buffers stand on average 50 um or more apart:
# those are repeaters of a long wire, and in run r34 taking out 22 buffers
# before the second repair left lane B's load slots at -2.896 ns, against
# -1.078 ns for the whole block before. remove_buffers with an empty list would
# take out every buffer, the clock tree too, so it is called only with names.
proc lsc_remove_buffer_strings { } {
  set block [ord::get_db_block]
  set is_rebuffer [dict create]
  foreach inst [$block getInsts] {
    if { [string match "*rebuffer*" [$inst getName]]
         && [string match "sg13g2_buf_*" [[$inst getMaster] getName]] } {
      dict set is_rebuffer [$inst getName] 1
    }
  }
  set next [dict create]
  set previous [dict create]
  dict for {name -} $is_rebuffer {
    set out NULL
    foreach iterm [[$block findInst $name] getITerms] {
      if { [$iterm isOutputSignal] } {
        set out [$iterm getNet]
      }
    }
    if { $out eq "NULL" } {
      continue
    }
    set loads {}
    foreach iterm [$out getITerms] {
      if { [$iterm isInputSignal] } {
        lappend loads [[$iterm getInst] getName]
      }
    }
    if { [llength $loads] == 1 && [dict exists $is_rebuffer [lindex $loads 0]] } {
      dict set next $name [lindex $loads 0]
      dict set previous [lindex $loads 0] $name
    }
  }
  set names {}
  dict for {name -} $next {
    if { [dict exists $previous $name] } {
      continue
    }
    set string [list $name]
    while { [dict exists $next [lindex $string end]] } {
      lappend string [dict get $next [lindex $string end]]
    }
    if { [llength $string] < 3 } {
      continue
    }
    set span 0
    set last {}
    foreach name $string {
      set box [[$block findInst $name] getBBox]
      set point [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
      if { $last ne {} } {
        set span [expr { $span + abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1]) }]
      }
      set last $point
    }
    set spacing [expr { $span / double([llength $string] - 1) / [$block getDbUnitsPerMicron] }]
    if { $spacing >= 50 } {
      utl::info FLW 958 [format "Keeping %d buffers from %s, %.0f um apart." [llength $string] [lindex $string 0] $spacing]
      continue
    }
    lappend names {*}$string
  }
  utl::info FLW 950 "Taking out [llength $names] buffers in strings of three or more."
  if { [llength $names] > 0 } {
    remove_buffers {*}$names
  }
}

estimate_parasitics -global_routing
repair_design_helper
lsc_legalize_and_reroute design
repair_timing_helper -setup -setup_margin 0.2
lsc_remove_buffer_strings
lsc_legalize_and_reroute setup1
# Repair estimates the nets that it changes until they are routed again, and
# on a trial with the tree of run r09 the worst slack fell from -0.18 to
# -0.67 ns once they were, so setup is repaired a second time.
repair_timing_helper -setup -setup_margin 0.2
lsc_remove_buffer_strings
lsc_legalize_and_reroute setup2

# HOLD
# On the tree of run r09 the global-route estimate read 1,249 hold misses
# (worst -0.594 ns at the fast corner), where sign-off found 32 (worst
# -0.189 ns) after a repair on placement parasitics. Hold is repaired on
# placement parasitics, with the margin of the flow settings.
# The frame and log macros' write and address inputs missed hold at sign-off
# in run r12 by up to 0.127 ns (27 endpoints at the fast corner, the worst at
# lane A's frame A_DIN[5], whose macro clock arrived 0.26 ns after its launching
# register's), after a repair here with 0.1 ns of margin. The write clock pins
# (A_CLK) of the six two-port macros therefore carry a hold uncertainty of
# 0.25 ns, in place of the clock's 40 ps, for this repair only. The TCM banks
# and the read ports are left out: they met hold in run r12, and two TCM data
# inputs and a log read enable missed setup by up to 97 ps.
set macro_clock_pins {}
foreach entry $::lsc_macro_clocks {
  lassign $entry inst_name pin_name
  if { ![string match "u_tcm/*" $inst_name] && $pin_name eq "A_CLK" } {
    lappend macro_clock_pins "$inst_name/$pin_name"
  }
}
if { [llength $macro_clock_pins] != 6 } {
  utl::error FLW 951 "Found [llength $macro_clock_pins] two-port macro write clock pins, expected 6."
}
set_clock_uncertainty -hold 0.25 [get_pins $macro_clock_pins]
estimate_parasitics -placement
repair_timing_helper -hold
unset_clock_uncertainty -hold [get_pins $macro_clock_pins]
# A delay cell that hold repair puts at the driver end of a long net drives all
# of it: in run r12 one placed 366 um from lane B's frame address pin gave that
# pin 2.17 ns of slew. Slew and capacitance are repaired again, on placement
# parasitics: an incremental global route at this point stopped the first
# trial of this flow (signal 11 in the router's net update during detailed
# placement, with the 1,035 new hold cells not yet routed).
detailed_placement
repair_design_helper
detailed_placement
check_placement -verbose
