# Utilization of the routed bank and channel widths of the routed top
set level $::env(LEVEL)
read_db build/$level/6_final.odb
if {[info exists ::env(CHECK_CASE)]} {
  source $::env(CHECK_CASE)
}
set block [ord::get_db_block]

proc um {value} {
  return [ord::dbu_to_microns $value]
}

# Cells, taps and macros over the core, as the layout check counts them
if {$level eq "rce_bank"} {
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
      continue
    }
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  lassign [ord::get_core_area] x0 y0 x1 y1
  puts [format "UTILIZATION rce_bank %.1f routed" [expr {100.0 * $used / (($x1 - $x0) * ($y1 - $y0))}]]
}

# Gaps between the bank pairs, north (u_bank0, u_bank1) and south (u_bank2, u_bank3)
if {$level eq "rce_top"} {
  foreach name {u_bank0 u_bank1 u_bank2 u_bank3} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      puts "utilization: no instance $name"
      exit 1
    }
    set box($name) [$inst getBBox]
  }
  set north [um [expr {[$box(u_bank1) xMin] - [$box(u_bank0) xMax]}]]
  set south [um [expr {[$box(u_bank3) xMin] - [$box(u_bank2) xMax]}]]
  puts [format "CHANNELS rce_top %.3f %.3f routed" $north $south]
}
