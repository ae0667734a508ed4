# MACRO CLOCK PINS ON THE REGISTER TREE
# Each pin goes to the nearest leaf net of its own clock that still has room
# under the fanout limit of 8. Only buffers are followed from the root, so no
# macro ends up behind a clock gate.
set block [ord::get_db_block]
set fanout_limit 8
foreach entry $::lsc_macro_clocks {
  lassign $entry inst_name pin_name root_name
  set leaves {}
  set pending [list [$block findNet $root_name]]
  while { [llength $pending] > 0 } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set is_leaf 1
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
            lappend pending [$output getNet]
          }
        }
      }
    }
    if { $is_leaf && [llength [$net getITerms]] <= $fanout_limit } {
      lappend leaves $net
    }
  }

  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  set pin_box [$iterm getBBox]
  set pin_x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
  set pin_y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
  set best_net NULL
  set best_distance 0
  foreach net $leaves {
    foreach driver [$net getITerms] {
      if { [$driver isOutputSignal] } {
        set driver_box [[$driver getInst] getBBox]
        set x [expr { ([$driver_box xMin] + [$driver_box xMax]) / 2 }]
        set y [expr { ([$driver_box yMin] + [$driver_box yMax]) / 2 }]
        set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
        if { $best_net eq "NULL" || $distance < $best_distance } {
          set best_net $net
          set best_distance $distance
        }
      }
    }
  }
  if { $best_net eq "NULL" } {
    utl::error FLW 932 "No leaf of $root_name with room for $inst_name/$pin_name."
  }
  $iterm connect $best_net
  utl::info FLW 933 [format "%s/%s on %s, %.1f um from its driver" $inst_name $pin_name [$best_net getName] \
    [expr { $best_distance / double([$block getDbUnitsPerMicron]) }]]
}

# PORT BUDGETS ON THE BUILT TREE
# The SDC is read again with the tree in place, so at_mean_arrival gives every
# port delay a reference pin at the registers' mean clock arrival, and timing is
# then repaired against those budgets.
set ::clock_tree_built 1
read_sdc $::env(LSC_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
