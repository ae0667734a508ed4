# An instance is unchanged when its master, its place and the nets on its pins
# are those of the base layout. Fill is left out, because every session takes
# it out and the last one places it again.
proc eco_cell_state { inst } {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend nets [expr { $net eq "NULL" ? "" : [$net getName] }]
  }
  list [[$inst getMaster] getName] [$inst getLocation] $nets
}

proc eco_is_fill { inst } {
  regexp {^sg13g2_(fill|decap)_} [[$inst getMaster] getName]
}

proc eco_write_cells { block path } {
  set channel [open $path w]
  foreach inst [$block getInsts] {
    if { ![eco_is_fill $inst] } {
      puts $channel [list [$inst getName] [eco_cell_state $inst]]
    }
  }
  close $channel
}

proc eco_read_cells { path } {
  set cells [dict create]
  set channel [open $path]
  while { [gets $channel line] >= 0 } {
    dict set cells [lindex $line 0] [lindex $line 1]
  }
  close $channel
  if { [dict size $cells] == 0 } {
    utl::error FLW 973 "No cells in $path."
  }
  return $cells
}

# Instances that are new or differ from the base layout
proc eco_changed { block base } {
  set changed {}
  foreach inst [$block getInsts] {
    if { [eco_is_fill $inst] } {
      continue
    }
    set name [$inst getName]
    if { ![dict exists $base $name] || [dict get $base $name] ne [eco_cell_state $inst] } {
      lappend changed $inst
    }
  }
  return $changed
}

# Sign-off's extraction names every cell and net with a plain / where the
# database escapes it (clock nets named after a hierarchical gate), so a
# session renames them the same way to read its SPEF, and back before writing.
proc eco_plain_names { block } {
  set renamed {}
  foreach object [concat [$block getInsts] [$block getNets]] {
    set name [$object getName]
    if { [regsub -all {\\/} $name / plain] } {
      $object rename $plain
      lappend renamed $object $name
    }
  }
  return $renamed
}

proc eco_restore_names { renamed } {
  foreach {object name} $renamed {
    $object rename $name
  }
}

# Clock nets are dont_touch and registers keep their masters. A dont_touch
# cell would also stop every buffer in front of its pins (RSZ-3006, at a clock
# gate's enable and a macro's data input), so registers keep their size
# through dont_use on every register master instead. The repeaters drive
# wires that are routed around the macro columns, which the placement
# estimate does not see. On run r17's layout repair_design split TCM
# data-input nets with sg13g2_buf_1 cells that read up to 1.846 ns once
# routed, so the weakest buffer is left out. The clock nets are returned.
proc eco_freeze { block } {
  set clock_nets {}
  foreach net [$block getNets] {
    if { [$net getSigType] eq "CLOCK" } {
      $net setDoNotTouch 1
      lappend clock_nets $net
    }
  }
  set register_masters {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if { [$master isSequential] } {
        lappend register_masters [$master getName]
      }
    }
  }
  set_dont_use [get_lib_cells $register_masters]
  set_dont_use [get_lib_cells sg13g2_buf_1]
  return $clock_nets
}
