set block [ord::get_db_block]

# Chains never leave their clock domain, so no lockup latch is needed.
set ::lsc_clock_chains {clk {0 1 2 3 4 5 6} reg_clk {7}}
set ::lsc_band 40.0                                 ;# serpentine band height, um

proc lsc_scan_flop { inst } {
  set master [$inst getMaster]
  expr { [$master findMTerm SCE] ne "NULL" && [$master findMTerm SCD] ne "NULL" }
}

proc lsc_pin { inst name } {
  set iterm [$inst findITerm $name]
  if { $iterm eq "NULL" } {
    utl::error FLW 930 "[$inst getName] has no pin $name."
  }
  return $iterm
}

proc lsc_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

# CLOCK DOMAINS
# Walk each clock from its port through buffers, inverters and clock gates.
set domain [dict create]
set falling [dict create]
foreach clock [dict keys $::lsc_clock_chains] {
  set bterm [$block findBTerm $clock]
  if { $bterm eq "NULL" || [$bterm getNet] eq "NULL" } {
    utl::error FLW 931 "Clock port $clock not found."
  }
  set queue [list [list [$bterm getNet] 0]]
  set seen [dict create]
  while { [llength $queue] > 0 } {
    lassign [lindex $queue 0] net inverted
    set queue [lrange $queue 1 end]
    if { [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if { [lsc_scan_flop $inst] && $pin eq "CLK" } {
        if { [dict exists $domain $inst] && [dict get $domain $inst] ne $clock } {
          utl::error FLW 932 "[$inst getName] is clocked by both [dict get $domain $inst] and $clock."
        }
        dict set domain $inst $clock
        dict set falling $inst $inverted
      } elseif { [regexp {^sg13g2_(buf|inv|slgcp|lgcp)_} $master kind] } {
        set flip [expr { $kind eq "inv" ? !$inverted : $inverted }]
        if { $kind in {slgcp lgcp} && $pin ne "CLK" } {
          continue
        }
        foreach out [$inst getITerms] {
          if { [$out isOutputSignal] && [$out getNet] ne "NULL" } {
            lappend queue [list [$out getNet] $flip]
          }
        }
      }
    }
  }
}

set flops {}
foreach inst [$block getInsts] {
  if { [lsc_scan_flop $inst] } {
    lappend flops $inst
    if { ![dict exists $domain $inst] } {
      utl::error FLW 933 "Scan flop [$inst getName] is reached by no clock port."
    }
  }
}

# SYNCHRONIZER FIRST STAGES
# A flop whose D comes straight from a flop of the other domain, or from a tie
# cell (a reset synchronizer's first stage), is a first stage. No chain may end
# on one, because its output must reach nothing but its second stage.
set first_stage [dict create]
foreach inst $flops {
  set net [[lsc_pin $inst D] getNet]
  if { $net eq "NULL" } {
    continue
  }
  set driver [lsc_driver $net]
  if { $driver eq "NULL" } {
    continue
  }
  set source [$driver getInst]
  if { [regexp {^sg13g2_buf_} [[$source getMaster] getName]] } {
    set upstream [lsc_driver [[lsc_pin $source A] getNet]]
    if { $upstream ne "NULL" } {
      set source [$upstream getInst]
    }
  }
  if { [regexp {^sg13g2_tie} [[$source getMaster] getName]]
       || ([lsc_scan_flop $source] && [dict get $domain $source] ne [dict get $domain $inst]) } {
    dict set first_stage $inst 1
  }
}

# ORDER BY LOCATION
# Each domain is cut into upright strips of equal flop count, one per chain.
# A chain climbs the west half of its strip and comes back down the east half,
# in bands, so it starts and ends near the south edge where its ports are.
proc lsc_serpentine { members upward } {
  set keyed {}
  foreach inst $members {
    lassign [$inst getLocation] x y
    lappend keyed [list $inst $x $y]
  }
  set band_dbu [expr { $::lsc_band * [[ord::get_db_block] getDbUnitsPerMicron] }]
  set bands [dict create]
  foreach item $keyed {
    dict lappend bands [expr { int([lindex $item 2] / $band_dbu) }] $item
  }
  set order {}
  set rows [lsort -integer [dict keys $bands]]
  if { !$upward } {
    set rows [lreverse $rows]
  }
  set east 1
  foreach row $rows {
    set items [lsort -real -index 1 [dict get $bands $row]]
    if { !$east } {
      set items [lreverse $items]
    }
    set east [expr { !$east }]
    foreach item $items {
      lappend order [lindex $item 0]
    }
  }
  return $order
}

set chains [dict create]
dict for {clock indexes} $::lsc_clock_chains {
  set members {}
  foreach inst $flops {
    if { [dict get $domain $inst] eq $clock } {
      lappend members [list $inst [lindex [$inst getLocation] 0]]
    }
  }
  if { [llength $members] < [llength $indexes] } {
    utl::error FLW 934 "Domain $clock has [llength $members] scan flops for [llength $indexes] chains."
  }
  set members [lsort -integer -index 1 $members]
  set count [llength $members]
  set start 0
  set position 0
  foreach index $indexes {
    incr position
    set end [expr { ($count * $position) / [llength $indexes] }]
    set strip {}
    foreach item [lrange $members $start [expr { $end - 1 }]] {
      lappend strip [lindex $item 0]
    }
    set start $end
    set half [expr { [llength $strip] / 2 }]
    set path [concat [lsc_serpentine [lrange $strip 0 [expr { $half - 1 }]] 1] \
      [lsc_serpentine [lrange $strip $half end] 0]]

    # Falling-edge flops shift first, so one clock needs no lockup latch.
    set early {}
    set late {}
    foreach inst $path {
      if { [dict get $falling $inst] } {
        lappend early $inst
      } else {
        lappend late $inst
      }
    }
    set order [concat $early $late]

    set last [expr { [llength $order] - 1 }]
    set k $last
    while { $k >= 0 && [dict exists $first_stage [lindex $order $k]] } {
      incr k -1
    }
    if { $k < 0 } {
      utl::error FLW 935 "Chain $index holds only synchronizer first stages."
    }
    if { $k != $last } {
      set tail [lindex $order $k]
      set order [concat [lreplace $order $k $k] [list $tail]]
    }
    dict set chains $index [list $clock $order]
  }
}

# STITCH
proc lsc_port_net { name } {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if { $bterm eq "NULL" } {
    utl::error FLW 936 "Port $name not found."
  }
  set net [$bterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc lsc_output_net { inst } {
  set q [lsc_pin $inst Q]
  set net [$q getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $q connect $net
  }
  return $net
}

set scan_enable [lsc_port_net scan_en]
foreach inst $flops {
  foreach pin {SCE SCD} {
    set iterm [lsc_pin $inst $pin]
    if { [$iterm getNet] ne "NULL" } {
      $iterm disconnect
    }
  }
  [lsc_pin $inst SCE] connect $scan_enable
}

set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
dict for {index chain} $chains {
  lassign $chain clock order
  set previous [lsc_port_net "scan_in\[$index\]"]
  foreach inst $order {
    [lsc_pin $inst SCD] connect $previous
    set previous [lsc_output_net $inst]
  }

  # The RTL ties scan_out low; its tie cell goes when the port moves to the chain.
  set bterm [$block findBTerm "scan_out\[$index\]"]
  set old [$bterm getNet]
  if { $old ne "NULL" } {
    $bterm disconnect
    if { [llength [$old getBTerms]] == 0 } {
      set loads 0
      foreach iterm [$old getITerms] {
        if { [$iterm isInputSignal] } {
          incr loads
        }
      }
      if { $loads == 0 } {
        foreach iterm [$old getITerms] {
          set tie [$iterm getInst]
          if { [regexp {^sg13g2_tie} [[$tie getMaster] getName]] } {
            odb::dbInst_destroy $tie
          }
        }
        odb::dbNet_destroy $old
      }
    }
  }
  $bterm connect $previous

  puts $report "chain $index $clock [llength $order]"
  foreach inst $order {
    puts $report "  [$inst getName][expr { [dict exists $first_stage $inst] ? { first_stage} : {} }]"
  }
  utl::info FLW 937 "Scan chain $index ($clock): [llength $order] flops."
}
close $report
