source $::env(OBJECTS_DIR)/floorplan.tcl

# MACROS BY QUERY
# Synthesis may write the hierarchy as '.' or '/', so names are compared with
# both read as '/'.
proc lsc_hierarchy_path { name } {
  return [string map {. / \\ {}} $name]
}

set block [ord::get_db_block]
set placed {}
foreach slot $::lsc_floorplan(macros) {
  lassign $slot path master x y orient
  set found {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] eq $master && [lsc_hierarchy_path [$inst getName]] eq $path } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    utl::error FLW 901 "Macro slot $path ($master) matches [llength $found] instances."
  }
  set inst [lindex $found 0]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  lappend placed $inst
}

foreach inst [find_macros] {
  if { [lsearch -exact $placed $inst] < 0 } {
    utl::error FLW 902 "Macro [$inst getName] ([[$inst getMaster] getName]) has no slot in the floorplan."
  }
}

# KEEP-OUTS
# Back-to-back gaps take no cells at all. Channel mouths get soft blockages so
# that global placement leaves them to the wires, while repair may still use them.
set dbu [$block getDbUnitsPerMicron]
foreach box $::lsc_floorplan(hard_blockages) {
  lassign [lmap value $box { expr { round($value * $dbu) } }] x0 y0 x1 y1
  odb::dbBlockage_create $block $x0 $y0 $x1 $y1
}
foreach box $::lsc_floorplan(soft_blockages) {
  lassign [lmap value $box { expr { round($value * $dbu) } }] x0 y0 x1 y1
  [odb::dbBlockage_create $block $x0 $y0 $x1 $y1] setSoft
}

# The TCM channels between their mouths are partial blockages. Global placement
# honours the density, and the soft flag lets detailed placement and the clock
# tree still legalize a cell there.
foreach box $::lsc_floorplan(partial_blockages) {
  lassign [lmap value [lrange $box 0 3] { expr { round($value * $dbu) } }] x0 y0 x1 y1
  set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
  $blockage setSoft
  $blockage setMaxDensity [lindex $box 4]
}
