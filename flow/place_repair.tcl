# ENTRY CLOCK GATE BUFFERS
source $::env(LSC_ROOT)/flow/gate_buffers.tcl
source $::env(LSC_ROOT)/flow/supply_connect.tcl

# TIE CELLS SHARED BY LOCATION
# The floorplan gives every constant input a tie cell of its own. Every scan
# flop of the kit has a reset, so each register without one ties RESET_B high,
# and run r28 carried 8,407 sg13g2_tiehi and 2,266 sg13g2_tielo (77,500 um2,
# 3.4% of the area in its densest bins). The loads of each tie cell type are
# split by location into groups of up to eight, by halving along the longer
# side, and each group keeps one tie cell at its centre.
proc lsc_split_by_location { items count } {
  if { $count <= 1 } {
    return [list $items]
  }
  set xs [lmap item $items { lindex $item 1 }]
  set ys [lmap item $items { lindex $item 2 }]
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set sorted [lsort -integer -index [expr { $width >= $height ? 1 : 2 }] $items]
  set first_count [expr { $count / 2 }]
  set split [expr { int(round(double([llength $sorted]) * $first_count / $count)) }]
  return [concat [lsc_split_by_location [lrange $sorted 0 [expr { $split - 1 }]] $first_count] \
    [lsc_split_by_location [lrange $sorted $split end] [expr { $count - $first_count }]]]
}

set block [ord::get_db_block]
set fanout_limit 8
foreach tie_master {sg13g2_tiehi sg13g2_tielo} {
  set ties {}
  set loads {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] ne $tie_master } {
      continue
    }
    set net NULL
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
        set net [$iterm getNet]
      }
    }
    if { $net eq "NULL" || [llength [$net getBTerms]] > 0 } {
      continue
    }
    lappend ties [list $inst $net]
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        set box [[$iterm getInst] getBBox]
        lappend loads [list $iterm [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
      }
    }
  }
  set groups [lsc_split_by_location $loads [expr { ([llength $loads] + $fanout_limit - 1) / $fanout_limit }]]
  foreach group $groups tie $ties {
    lassign $tie inst net
    if { $group eq {} } {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      continue
    }
    foreach load $group {
      set iterm [lindex $load 0]
      if { [$iterm getNet] ne $net } {
        $iterm disconnect
        $iterm connect $net
      }
    }
    set x [expr { [tcl::mathop::+ {*}[lmap load $group { lindex $load 1 }]] / [llength $group] }]
    set y [expr { [tcl::mathop::+ {*}[lmap load $group { lindex $load 2 }]] / [llength $group] }]
    set master [$inst getMaster]
    $inst setLocation [expr { $x - [$master getWidth] / 2 }] [expr { $y - [$master getHeight] / 2 }]
  }
  utl::info FLW 965 "[llength $ties] $tie_master cells, [llength $loads] loads, [llength $groups] kept."
}

# SETUP REPAIR AT PLACEMENT
# The stock flow repairs only slew and capacitance here; setup is repaired at
# both corners too, so placed slack at the slow corner can be judged.
# The gate buffers and tie cells above were changed through the database, so
# the wires are estimated again first (EST-0104 otherwise).
estimate_parasitics -placement
repair_timing_helper -setup
report_worst_slack -max
report_tns -max
