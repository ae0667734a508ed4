# MACRO PIN CELLS
# Run on the global placement, before repair_design. In run r17 the TCM data
# inputs of banks 4 to 7 hung on one sg13g2_buf_16 about 1 mm from its far pins
# (0.487 ns against the macro's 0.476 ns at the typical corner).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pin_offset [expr { round(4.0 * $dbu) }]

# A point just outside the macro edge that holds the pin
proc lsc_pin_front { iterm offset } {
  lassign [$iterm getAvgXY] found x y
  set box [[$iterm getInst] getBBox]
  if { abs($y - [$box yMin]) < abs([$box yMax] - $y) } {
    return [list $x [expr { [$box yMin] - $offset }] down]
  }
  return [list $x [expr { [$box yMax] + $offset }] up]
}

# CHANNEL FEEDS
# An input net that reaches macro pins in more than one channel (the TCM write
# data goes to every bank) gets a buffer in each channel for that channel's
# pins, so the long wire is the buffered trunk and not the pin's own net.
# Channels are told apart by the pins' fronts: more than 100 um apart in y, or
# 200 um in x, is another channel.
set gap_y [expr { 100.0 * $dbu }]
set gap_x [expr { 200.0 * $dbu }]
set feeds 0
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getSigType] ne "SIGNAL" } {
    continue
  }
  set driver [$net getFirstOutput]
  if { $driver eq "NULL" || [string match {*tie*} [[[$driver getInst] getMaster] getName]] } {
    continue
  }
  set fronts {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock] } {
      lassign [lsc_pin_front $iterm $pin_offset] x y side
      lappend fronts [list $x $y "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  if { [llength $fronts] < 2 } {
    continue
  }
  set channels {}
  set rows {}
  set last_y {}
  foreach front [lsort -real -index 1 $fronts] {
    if { $last_y ne {} && [lindex $front 1] - $last_y > $gap_y } {
      lappend rows $channels
      set channels {}
    }
    lappend channels $front
    set last_y [lindex $front 1]
  }
  lappend rows $channels
  set groups {}
  foreach row $rows {
    set group {}
    set last_x {}
    foreach front [lsort -real -index 0 $row] {
      if { $last_x ne {} && [lindex $front 0] - $last_x > $gap_x } {
        lappend groups $group
        set group {}
      }
      lappend group $front
      set last_x [lindex $front 0]
    }
    lappend groups $group
  }
  if { [llength $groups] < 2 } {
    continue
  }
  foreach group $groups {
    set x 0.0
    set y 0.0
    set pins {}
    foreach front $group {
      set x [expr { $x + [lindex $front 0] }]
      set y [expr { $y + [lindex $front 1] }]
      lappend pins [lindex $front 2]
    }
    set x [expr { $x / [llength $group] / $dbu }]
    set y [expr { $y / [llength $group] / $dbu }]
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins $pins] -location [list $x $y] \
      -buffer_name channel_feed_$feeds -net_name channel_feed_net_$feeds
    incr feeds
  }
}
utl::info FLW 951 "Inserted $feeds channel feed buffers at macro inputs."
