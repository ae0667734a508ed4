# SCAN FLOPS
# Every flop becomes its scan twin here, ahead of the power grid, because
# scan_replace crashes on IHP once the grid exists. The chains are stitched
# after the first global placement.
scan_replace

set plain 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { [$master findMTerm CLK] ne "NULL" && [$master findMTerm D] ne "NULL" && [$master findMTerm SCE] eq "NULL" } {
    incr plain
    utl::warn FLW 910 "Flop [$inst getName] ([$master getName]) has no scan twin."
  }
}
if { $plain > 0 } {
  utl::error FLW 911 "$plain flops were not replaced by scan flops."
}
