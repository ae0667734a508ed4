# Writes a copy of a floorplan database with one macro supply pin taken off its
# net and one macro moved onto another, for the flow gate's self-test.
read_db $::env(LSC_DB)
set block [ord::get_db_block]
set macros [lmap inst [$block getInsts] { expr { [[$inst getMaster] isBlock] ? $inst : [continue] } }]
set first [lindex $macros 0]
foreach iterm [$first getITerms] {
  if { [[$iterm getMTerm] getSigType] eq "POWER" } {
    $iterm disconnect
    break
  }
}
set second [lindex $macros 1]
$second setPlacementStatus PLACED
$second setLocation [[$first getBBox] xMin] [[$first getBBox] yMin]
write_db $::env(LSC_BAD_DB)
