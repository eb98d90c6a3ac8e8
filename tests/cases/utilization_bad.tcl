# Bad case for the utilization check: the east banks of the top moved 6 um
# further east, so both channels are about 14 um wide
set block [ord::get_db_block]
foreach name {u_bank1 u_bank3} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + 6 * [$block getDbUnitsPerMicron]}] $y
  $inst setPlacementStatus FIRM
}
