# Bad case for the floorplan check, applied to the placed bank before the
# checks: tag macro 0 turned to R0 in place (pins away from its column),
# req_valid moved to the north edge, and one cell pushed against a macro.
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend tags $inst
  }
}
set first [lindex [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $tags] 0]
set before [$first getBBox]
set x0 [$before xMin]
set y0 [$before yMin]
$first setPlacementStatus PLACED
$first setOrient R0
set after [$first getBBox]
lassign [$first getLocation] x y
$first setLocation [expr {$x + $x0 - [$after xMin]}] [expr {$y + $y0 - [$after yMin]}]
$first setPlacementStatus FIRM

lassign [ord::get_die_area] die_x0 die_y0 die_x1 die_y1
place_pin -pin_name req_valid -layer M5 -location [list 60.012 [expr {$die_y1 - 0.24}]] \
  -pin_size {0.024 0.48} -placed_status

set box [$first getBBox]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE"} {
    $inst setLocation [expr {[$box xMax] + 270}] [expr {[$box yMin] + 2700}]
    break
  }
}
