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
