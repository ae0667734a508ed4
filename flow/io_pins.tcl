source $::env(OBJECTS_DIR)/floorplan.tcl

# PIN BANDS BY QUERY
array set side_region {west left east right south bottom north top}
set unplaced {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  lappend unplaced [$bterm getName]
}

foreach band $::lsc_floorplan(pins) {
  lassign $band pattern side range
  set names [lsearch -all -inline -regexp $unplaced $pattern]
  set unplaced [lsearch -all -inline -not -regexp $unplaced $pattern]
  if { [llength $names] == 0 } {
    utl::error FLW 920 "No port matches $pattern."
  }
  lassign $range low high
  set_io_pin_constraint -pin_names $names -region $side_region($side):$low-$high
  utl::info FLW 921 "[llength $names] ports matching $pattern on the $side edge, $low to $high um."
}
if { [llength $unplaced] > 0 } {
  utl::error FLW 922 "Ports without a band: $unplaced"
}
