# Bad case for the Vt check: every second LVT or RVT logic cell swapped to
# its SLVT twin
set block [ord::get_db_block]
set db [ord::get_db]
set flip 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $name -> stem] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  set flip [expr {!$flip}]
  set twin [$db findMaster ${stem}SL]
  if {$flip && $twin ne "NULL"} {
    $inst swapMaster $twin
  }
}
