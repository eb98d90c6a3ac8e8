# Post-route setup, slew, capacitance and hold repair on extracted parasitics
source flow/kit.tcl
source flow/report.tcl
read_db $out/5_2_route.odb
set ::sdc_test_free 1
set ::clock_tree_built 1
read_sdc constraints/$level.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

set top_layer [dict get {rce_bank M6 rce_top M7} $level]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFF* DHL* DLL* ICG*}
set block [ord::get_db_block]

# Extraction drops the router's patches from the database, so a database
# is never written after it. Without a repair the routed one is kept as it is.
read_extracted_parasitics $out/5_2_route.spef
report_stage 5_3_eco_before_repair

# Only a real miss starts a round, since each one reroutes. Detailed
# routing can push a long net past the slew limit that global route left it
# under, and it took 36 ps of setup from the top, so setup and electrical
# misses count as well as hold.
set setup_slack [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold_slack [expr {[sta::worst_slack_cmd min] * 1e12}]
set slew_violations [sta::max_slew_violation_count]
set cap_violations [sta::max_capacitance_violation_count]
puts "eco_hold: worst setup slack [format %.1f $setup_slack] ps, hold [format %.1f $hold_slack] ps,\
$slew_violations slew and $cap_violations capacitance violations"
if {$setup_slack >= 0 && $hold_slack >= 0 && $slew_violations == 0 && $cap_violations == 0} {
  puts "eco_hold: no repair"
  file copy -force $out/5_2_route.odb $out/5_3_eco.odb
  exit
}

set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [$inst getMaster] {*}[$inst getLocation]]
}

global_route -start_incremental

# Slew and capacitance repair
# repair_design sizes from its own wire estimate, which reads these nets as
# clean, so each net with a violating pin gets a buffer beside its driver.
if {$slew_violations > 0 || $cap_violations > 0} {
  set report $out/5_3_eco_electrical.rpt
  report_check_types -max_slew -max_capacitance -violators > $report
  set nets [dict create]
  set handle [open $report]
  foreach line [split [read $handle] \n] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin_name]} {
      set net [get_nets -of_objects [get_pins $pin_name]]
      dict set nets [get_full_name $net] $net
    }
  }
  close $handle
  if {[dict size $nets] == 0} {
    error "eco_hold: no violating pin read from $report"
  }
  set count 0
  foreach {name net} $nets {
    set driver [get_pins -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} {
      error "eco_hold: net $name has no single driving pin"
    }
    lassign [[[sta::sta_to_db_pin $driver] getInst] getLocation] x y
    incr count
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net $net \
      -buffer_name eco_drive$count -net_name eco_drive_net$count \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    puts "eco_hold: $name buffered after [get_full_name $driver]"
  }
}

# Setup repair
# The margin covers the small change that the second detailed route makes
# to nets that repair did not touch.
if {[sta::worst_slack_cmd max] < 0} {
  repair_timing -setup -setup_margin 10 -repair_tns 100
}

# Hold repair to the same margin as before routing
set hold_margin {rce_bank 10 rce_top 4}
if {[sta::worst_slack_cmd min] < 0} {
  repair_timing -hold -hold_margin [dict get $hold_margin $level] -max_buffer_percent 40
}

# Existing cells are held in place, so only new and resized ones move.
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $placed $name]
      && [lindex [dict get $placed $name] 0] eq [$inst getMaster]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
if {$level eq "rce_top"} {
  detailed_placement -max_displacement {150 150}
} else {
  detailed_placement
}
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# Every signal wire is torn up and routed again from the guides. With only
# the changed cells' nets torn up, or with none, the router read the other
# nets' wires as over 200,000 markers and stalled.
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placed $name] || [dict get $placed $name] ne [list [$inst getMaster] {*}[$inst getLocation]]} {
    incr changed
  }
}
puts "eco_hold: $changed new, moved or resized cells"
global_route -end_incremental -congestion_report_file $out/5_3_congestion.rpt
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net getSigType] ni {POWER GROUND} && $wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

detailed_route \
  -output_drc $out/5_3_eco_drc.rpt \
  -drc_report_iter_step 5 \
  -verbose 1

set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
}
if {$unrouted > 0} {
  error "eco_hold: $unrouted nets are not routed"
}
global_connect
write_db $out/5_3_eco.odb

read_extracted_parasitics $out/5_3_eco.spef
report_stage 5_3_eco
