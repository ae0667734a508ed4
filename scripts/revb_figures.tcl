proc add_area { array_name box origin bin columns rows } {
  upvar $array_name area
  lassign $box left bottom right top
  lassign $origin x0 y0
  set first_column [expr { max(0, ($left - $x0) / $bin) }]
  set last_column [expr { min($columns - 1, ($right - 1 - $x0) / $bin) }]
  set first_row [expr { max(0, ($bottom - $y0) / $bin) }]
  set last_row [expr { min($rows - 1, ($top - 1 - $y0) / $bin) }]
  for { set column $first_column } { $column <= $last_column } { incr column } {
    for { set row $first_row } { $row <= $last_row } { incr row } {
      set bin_x [expr { $x0 + $column * $bin }]
      set bin_y [expr { $y0 + $row * $bin }]
      set dx [expr { min($right, $bin_x + $bin) - max($left, $bin_x) }]
      set dy [expr { min($top, $bin_y + $bin) - max($bottom, $bin_y) }]
      if { $dx > 0 && $dy > 0 } {
        set key $column,$row
        set area($key) [expr { [info exists area($key)] ? $area($key) + double($dx) * $dy : double($dx) * $dy }]
      }
    }
  }
}

foreach lib $::env(LSC_REVB_LIBS) {
  read_liberty $lib
}
read_db $::env(LSC_REVB_DB)
set ::clock_tree_built 1
foreach sdc $::env(LSC_REVB_SDCS) {
  read_sdc $sdc
}

# Without extracted parasitics, wires are estimated from the global routes, or
# from the placement before routing.
if { $::env(LSC_REVB_SPEF) ne "" } {
  read_spef $::env(LSC_REVB_SPEF)
} else {
  source $::env(LSC_SET_RC)
  estimate_parasitics [expr { [grt::have_routes] ? "-global_routing" : "-placement" }]
}
set out [open $::env(LSC_REVB_OUT) w]

# NETS OVER THE REVISION B TRANSITION
if { [info exists ::env(LSC_REVB_SLEW)] } {
  set nets 0
  foreach net [get_nets -hierarchical *] {
    incr nets
    set worst 0.0
    foreach pin [get_pins -quiet -of_objects $net] {
      set slew [get_property $pin slew_max]
      if { $slew ne "" && $slew > $worst } {
        set worst $slew
      }
    }
    if { $worst > $::env(LSC_REVB_SLEW) } {
      puts $out "SLEW [get_full_name $net] $worst"
    }
  }
  puts $out "NETS $nets"
}

# HOLD ENDPOINTS UNDER THE MARGIN
if { [info exists ::env(LSC_REVB_HOLD)] } {
  report_checks -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -format end \
    -digits 3 -slack_max $::env(LSC_REVB_HOLD) > $::env(LSC_REVB_OUT).hold
  puts $out "HOLD_REPORT $::env(LSC_REVB_OUT).hold"
}

# PLACEMENT DENSITY IN BINS
# Cell area over the free area of each bin, fill and decap left out. Bins that
# macros or hard blockages cover by more than three quarters are skipped.
if { [info exists ::env(LSC_REVB_BIN)] } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set bin [expr { round($::env(LSC_REVB_BIN) * $dbu) }]
  set core [$block getCoreArea]
  set origin [list [$core xMin] [$core yMin]]
  set columns [expr { int(ceil(double([$core dx]) / $bin)) }]
  set rows [expr { int(ceil(double([$core dy]) / $bin)) }]
  array set cells {}
  array set blocked {}
  array set owners {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if { [[$inst getMaster] isBlock] } {
      add_area blocked $rect $origin $bin $columns $rows
    } elseif { ![regexp {^sg13g2_(fill|decap)_} [[$inst getMaster] getName]] } {
      add_area cells $rect $origin $bin $columns $rows

      # Owner of the cell area in a bin, by the unit in its name
      set path [split [string map {\\ {}} [$inst getName]] /]
      set unit [expr { [llength $path] > 2 ? [join [lrange $path 0 1] /] : ([llength $path] == 2 ? [lindex $path 0] : "top") }]
      set column [expr { (([$box xMin] + [$box xMax]) / 2 - [$core xMin]) / $bin }]
      set row [expr { (([$box yMin] + [$box yMax]) / 2 - [$core yMin]) / $bin }]
      set owner "$column,$row $unit"
      set owners($owner) [expr { ([info exists owners($owner)] ? $owners($owner) : 0) + double([$box getDX]) * [$box getDY] }]
    }
  }
  foreach blockage [$block getBlockages] {
    if { ![$blockage isSoft] } {
      set box [$blockage getBBox]
      add_area blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $origin $bin $columns $rows
    }
  }
  set full [expr { double($bin) * $bin }]
  for { set column 0 } { $column < $columns } { incr column } {
    for { set row 0 } { $row < $rows } { incr row } {
      set key $column,$row
      set free [expr { $full - ([info exists blocked($key)] ? $blocked($key) : 0.0) }]
      if { $free < 0.25 * $full } {
        continue
      }
      set used [expr { [info exists cells($key)] ? $cells($key) : 0.0 }]
      set x [expr { ([$core xMin] + $column * $bin) / double($dbu) }]
      set y [expr { ([$core yMin] + $row * $bin) / double($dbu) }]
      puts $out [format "BIN %.1f %.1f %.4f" $x $y [expr { $used / $free }]]
    }
  }
  foreach owner [array names owners] {
    lassign [split [lindex $owner 0] ,] column row
    set x [expr { ([$core xMin] + $column * $bin) / double($dbu) }]
    set y [expr { ([$core yMin] + $row * $bin) / double($dbu) }]
    puts $out [format "OWNER %.1f %.1f %s %.0f" $x $y [lindex $owner 1] $owners($owner)]
  }
}
puts $out "END"
close $out
