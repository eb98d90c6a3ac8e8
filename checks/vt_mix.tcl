# Vt flavours of the logic cells of one level
source checks/database.tcl

# Taps, fill and decap have no Vt choice and are left out
set counts [dict create L 0 R 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![string match CORE* [$master getType]] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
    dict incr counts $flavour
  } else {
    puts "vt_mix: [$inst getName] has an unknown flavour ([$master getName])"
    exit 1
  }
}
puts "CELLS $level [dict get $counts L] [dict get $counts R] [dict get $counts SL] [file tail $database]"
