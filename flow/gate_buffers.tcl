# ENTRY CLOCK GATE BUFFERS SIZED FOR THEIR GROUPS
# The groups of flow/gate_split.tcl are formed on the first global placement,
# and an entry's registers sit with their bits across the buffer, so a group
# of eight still spans up to 1,200 um once placed. Behind sg13g2_buf_4, run
# r35's routed layout read up to 403 ps at register clock pins at the typical
# corner, against sign-off's 150 ps, and closing rounds that resized the
# buffers after routing moved the clocks of paths already repaired (run r36).
# Here, on the final global placement, each gate buffer takes the smallest of
# sg13g2_buf_4, 8 and 16 whose estimated slow-corner slew at every register
# meets the target. Where sg13g2_buf_16 does not, the group is halved along
# its longer side and the far half gets a new gate copy and buffer of its own,
# placed at its centre, as many times as needed. On r35's placement the
# estimate behind sg13g2_buf_4 read up to 0.687 ns at the slow corner where the
# routed layout read 403 ps at the typical one, so the target of 0.18 ns
# stands for about 105 ps there.
set ::gate_slew_target 0.18
set ::gate_buffer_masters [lmap name {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} { [ord::get_db] findMaster $name }]

proc lsc_leaf_slew { leaf } {
  set worst 0.0
  foreach iterm [$leaf getITerms] {
    if { [$iterm isInputSignal] } {
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set worst [expr { max($worst, [get_property $pin slew_max]) }]
    }
  }
  return $worst
}

# The smallest buffer that meets the target, else the largest
proc lsc_size_buffer { buffer } {
  set leaf [[$buffer findITerm X] getNet]
  $buffer setDoNotTouch 0
  foreach master $::gate_buffer_masters {
    $buffer swapMaster $master
    set slew [lsc_leaf_slew $leaf]
    if { $slew <= $::gate_slew_target } {
      break
    }
  }
  $buffer setDoNotTouch 1
  return $slew
}

proc lsc_assign_clock_slew { gate } {
  foreach scene [get_scenes *] {
    set_assigned_transition -scene $scene 0.2 [get_pins "[$gate getName]/CLK"]
  }
}

proc lsc_place_at { inst x y } {
  set master [$inst getMaster]
  $inst setLocation [expr { $x - [$master getWidth] / 2 }] [expr { $y - [$master getHeight] / 2 }]
  $inst setPlacementStatus PLACED
}

proc lsc_sink_centre { sinks } {
  set x [expr { [tcl::mathop::+ {*}[lmap sink $sinks { lindex $sink 1 }]] / [llength $sinks] }]
  set y [expr { [tcl::mathop::+ {*}[lmap sink $sinks { lindex $sink 2 }]] / [llength $sinks] }]
  return [list $x $y]
}

# The clocks are ideal before the tree, and an ideal clock has no slew at its
# pins, so they are propagated for this step. The root net still reaches every
# gate unbuffered, so the gates' clock inputs are given 0.2 ns, about what the
# tree's leaves read at the slow corner.
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set gate_buffers {}
foreach inst [$block getInsts] {
  if { ![string match sg13g2_slgcp_* [[$inst getMaster] getName]] } {
    continue
  }
  set gate_net [[$inst findITerm GCLK] getNet]
  if { $gate_net eq "NULL" } {
    continue
  }
  lsc_assign_clock_slew $inst
  foreach iterm [$gate_net getITerms] {
    if { [$iterm isInputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]] } {
      lappend gate_buffers [list $inst [$iterm getInst]]
    }
  }
}

# Each round sizes the buffers and halves the groups that still miss, and the
# next one sizes the halves on new estimates.
set gate_splits 0
while { [llength $gate_buffers] > 0 } {
  set missing {}
  foreach entry $gate_buffers {
    lassign $entry gate buffer
    set leaf [[$buffer findITerm X] getNet]
    set sinks {}
    foreach iterm [$leaf getITerms] {
      if { [$iterm isInputSignal] } {
        set box [[$iterm getInst] getBBox]
        lappend sinks [list $iterm [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
      }
    }
    if { [lsc_size_buffer $buffer] > $::gate_slew_target && [llength $sinks] >= 2 } {
      lappend missing [list $gate $buffer $sinks]
    }
  }

  set gate_buffers {}
  foreach entry $missing {
    lassign $entry gate buffer sinks

    # Far half to a new gate copy
    set xs [lmap sink $sinks { lindex $sink 1 }]
    set ys [lmap sink $sinks { lindex $sink 2 }]
    set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
    set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
    set sorted [lsort -integer -index [expr { $width >= $height ? 1 : 2 }] $sinks]
    set half [expr { [llength $sorted] / 2 }]
    set near [lrange $sorted 0 [expr { $half - 1 }]]
    set far [lrange $sorted $half end]
    set base [regsub {_copy[0-9]+$} [$gate getName] {}]
    set index 1
    while { [$block findInst "${base}_copy$index"] ne "NULL" } {
      incr index
    }
    set copy [odb::dbInst_create $block [$gate getMaster] "${base}_copy$index"]
    foreach pin {CLK GATE SCE} {
      set source [[$gate findITerm $pin] getNet]
      if { $source ne "NULL" } {
        [$copy findITerm $pin] connect $source
      }
    }
    set base_net [regsub {_copy[0-9]+$} [[[$gate findITerm GCLK] getNet] getName] {}]
    set copy_net [odb::dbNet_create $block "${base_net}_copy$index"]
    [$copy findITerm GCLK] connect $copy_net
    set copy_buffer [odb::dbInst_create $block [lindex $::gate_buffer_masters end] "[$copy getName]_buffer"]
    set copy_leaf [odb::dbNet_create $block "[$copy_net getName]_leaf"]
    [$copy_buffer findITerm A] connect $copy_net
    [$copy_buffer findITerm X] connect $copy_leaf
    foreach sink $far {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $copy_leaf
    }
    $copy_buffer setDoNotTouch 1
    lsc_assign_clock_slew $copy
    lsc_place_at $copy {*}[lsc_sink_centre $far]
    lsc_place_at $copy_buffer {*}[lsc_sink_centre $far]

    # The near half keeps its gate and buffer, moved to its centre
    $buffer setDoNotTouch 0
    lsc_place_at $gate {*}[lsc_sink_centre $near]
    lsc_place_at $buffer {*}[lsc_sink_centre $near]
    $buffer setDoNotTouch 1
    lappend gate_buffers [list $gate $buffer] [list $copy $copy_buffer]
    incr gate_splits
  }
  estimate_parasitics -placement
}

set sized [dict create sg13g2_buf_4 0 sg13g2_buf_8 0 sg13g2_buf_16 0]
set worst 0.0
foreach inst [$block getInsts] {
  if { [string match *_buffer [$inst getName]] && [$inst isDoNotTouch] && [dict exists $sized [[$inst getMaster] getName]] } {
    dict incr sized [[$inst getMaster] getName]
    set worst [expr { max($worst, [lsc_leaf_slew [[$inst findITerm X] getNet]]) }]
  }
}
utl::info FLW 961 [format "Entry clock gate buffers: %d sg13g2_buf_4, %d sg13g2_buf_8, %d sg13g2_buf_16, %d groups halved, worst register clock slew %.3f ns." \
  [dict get $sized sg13g2_buf_4] [dict get $sized sg13g2_buf_8] [dict get $sized sg13g2_buf_16] $gate_splits $worst]
sta::remove_delay_slew_annotations
unset_propagated_clock [all_clocks]
