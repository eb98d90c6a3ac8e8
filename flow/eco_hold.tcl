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

# Extraction runs in a session of its own (flow/extract.tcl), since it drops
# the router's patches from the database that it reads, and the routed wires
# of this session are kept. Nets that repair changes lose their extracted
# parasitics and get the placement estimate, which is set up first.
set env(EXTRACT_DB) $out/5_2_route.odb
set env(EXTRACT_SPEF) $out/5_2_route.spef
exec openroad -no_splash -exit flow/extract.tcl >& $out/5_3_eco_extract.log
estimate_parasitics -placement
foreach corner_name [sta::scenes] {
  read_spef -corner $corner_name $out/5_2_route.spef
}
# The port budgets count from the registers' mean clock arrival, which the
# SDC takes when it is read, so it is read again on the extracted wires.
# Read only before them, on the placement estimate, the reference register
# was 31.8 ps earlier than sign-off's, and an input path that this stage
# read at +25.4 ps missed sign-off by 6.4 ps (bank at d3165b2).
read_sdc constraints/$level.sdc
set_propagated_clock [all_clocks]
report_stage 5_3_eco_before_repair

# Margins
# Hold keeps the margin of the stages before routing (ECO_HOLD_MARGIN, in
# ps, raises it for a trial). Setup keeps 10 ps: sign-off read route-10's
# bank 7 ps worse than this session's timing on one input path, before the
# SDC was read again on the extracted wires (above).
set hold_margin 10
if {[info exists ::env(ECO_HOLD_MARGIN)] && $::env(ECO_HOLD_MARGIN) ne ""} {
  set hold_margin $::env(ECO_HOLD_MARGIN)
}
set setup_margin 10

# The stage repairs whenever the routed timing is inside a margin, since its
# route touches only the changed nets. Detailed routing can also push a long
# net past the slew limit that global route left it under, so electrical
# misses start it as well.
set setup_slack [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold_slack [expr {[sta::worst_slack_cmd min] * 1e12}]
set slew_violations [sta::max_slew_violation_count]
set cap_violations [sta::max_capacitance_violation_count]
puts "eco_hold: worst setup slack [format %.1f $setup_slack] ps, hold [format %.1f $hold_slack] ps,\
$slew_violations slew and $cap_violations capacitance violations"
if {$setup_slack >= $setup_margin && $hold_slack >= $hold_margin && $slew_violations == 0 && $cap_violations == 0} {
  puts "eco_hold: no repair"
  file copy -force $out/5_2_route.odb $out/5_3_eco.odb
  exit
}

# Each cell's master and place, and each net's pins, before repair
set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [$inst getMaster] {*}[$inst getLocation]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set connected [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set connected [$net getName] [net_pins $net]
  }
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
if {[sta::worst_slack_cmd max] < $setup_margin * 1e-12} {
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100
}

# Hold repair
# It keeps the setup margin: on route-10's bank the repair stacked four hold
# buffers on req_data[51] (200 ps outside) to +3 ps of setup here, which
# sign-off read as -3.9 ps.
if {[sta::worst_slack_cmd min] < $hold_margin * 1e-12} {
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -max_buffer_percent 40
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

# Changed nets: those whose pins changed (new cells, buffers put in, pins
# swapped) and those of every new, moved or resized cell. Only their wires
# are removed, and the router routes them around the kept wires of the rest.
set changed_cells {}
set changed_nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placed $name] || [dict get $placed $name] ne [list [$inst getMaster] {*}[$inst getLocation]]} {
    lappend changed_cells $name
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set changed_nets [$net getName] $net
      }
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND} || [dict exists $changed_nets $name]} {
    continue
  }
  if {![dict exists $connected $name] || [dict get $connected $name] ne [net_pins $net]} {
    dict set changed_nets $name $net
  }
}
set torn 0
foreach {name net} $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr torn
  }
}
puts "eco_hold: [llength $changed_cells] new, moved or resized cells, [dict size $changed_nets] changed nets,\
$torn of them with wires removed"
global_route -end_incremental -congestion_report_file $out/5_3_congestion.rpt
set eco_placed $out/5_3_eco_placed.odb
write_db $eco_placed

# Detailed route of the changed nets around the kept wires
set eco_out $out/5_3_eco.odb
source flow/eco_tries.tcl
