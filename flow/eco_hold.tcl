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
report_stage 5_3_eco_before_repair

# Hold margin, the same as before routing
# ECO_HOLD_MARGIN (ps) raises it for a trial, so that the stage has buffers
# to route. Such a margin also starts the repair when hold is met by less.
set hold_margin [dict get {rce_bank 10 rce_top 4} $level]
set hold_floor 0
if {[info exists ::env(ECO_HOLD_MARGIN)] && $::env(ECO_HOLD_MARGIN) ne ""} {
  set hold_margin $::env(ECO_HOLD_MARGIN)
  set hold_floor $hold_margin
}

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
if {$setup_slack >= 0 && $hold_slack >= $hold_floor && $slew_violations == 0 && $cap_violations == 0} {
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
# The margin covers the small change that the second detailed route makes
# to nets that repair did not touch.
if {[sta::worst_slack_cmd max] < 0} {
  repair_timing -setup -setup_margin 10 -repair_tns 100
}

# Hold repair to the same margin as before routing
# It keeps the setup margin of the setup repair above: on route-10's bank the
# repair stacked four hold buffers on req_data[51] (200 ps outside) to +3 ps
# of setup in this session's timing, which sign-off read as -3.9 ps.
if {[sta::worst_slack_cmd min] < $hold_floor * 1e-12} {
  repair_timing -hold -hold_margin $hold_margin -setup_margin 10 -max_buffer_percent 40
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
write_db $out/5_3_eco_placed.odb

# Detailed route, each try in a session of its own (flow/eco_hold_route.tcl)
# The router routes the changed nets around the kept wires, which it reads
# as fixed metal. A try can stop on a pin without an access point (DRT-1231)
# or end with markers against kept wires. The nets that it names lose their
# wires as well, the cells whose pins it could not reach count as changed,
# and the route starts again from the placed database. After the last try,
# or when a try names nothing new, every signal net is routed again.
proc route_try {try mode torn_nets cells} {
  global out
  set handle [open $out/5_3_eco_torn.txt w]
  puts -nonewline $handle [join $torn_nets \n]
  close $handle
  set handle [open $out/5_3_eco_cells.txt w]
  puts -nonewline $handle [join $cells \n]
  close $handle
  file delete -force $out/5_3_eco.odb $out/5_3_eco_route${try}_drc.rpt
  set log $out/5_3_eco_route$try.log
  set start [clock seconds]
  set failed [catch {
    exec env ECO_ROUTE_MODE=$mode ECO_TRY=$try openroad -no_splash -exit flow/eco_hold_route.tcl >& $log
  }]
  set minutes [expr {([clock seconds] - $start) / 60.0}]
  set handle [open $log]
  set text [read $handle]
  close $handle
  foreach line [split $text \n] {
    if {[regexp {DRT-0199|DRT-1231|eco_hold_route:|5_3_eco:|ERROR} $line]} {
      puts $line
    }
  }
  puts "eco_hold: try $try ($mode) ended after [format %.1f $minutes] min"
  if {!$failed && [file exists $out/5_3_eco.odb]} {
    return {}
  }

  # Nets that the router names
  set block [ord::get_db_block]
  set named {}
  set named_cells {}
  foreach {match pin_name} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
    set iterm [$block findITerm $pin_name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend named [[$iterm getNet] getName]
      lappend named_cells [[$iterm getInst] getName]
    } elseif {[$block findBTerm $pin_name] ne "NULL"} {
      lappend named [[[$block findBTerm $pin_name] getNet] getName]
    }
  }
  set report $out/5_3_eco_route${try}_drc.rpt
  if {[file exists $report]} {
    set handle [open $report]
    foreach line [split [read $handle] \n] {
      if {![regexp {^\s*srcs:} $line]} {
        continue
      }
      foreach {match kind name} [regexp -all -inline {(net|inst|iterm):(\S+)} $line] {
        if {$kind eq "net"} {
          lappend named $name
        } elseif {$kind eq "iterm" && [$block findITerm $name] ne "NULL"} {
          set net [[$block findITerm $name] getNet]
          if {$net ne "NULL"} {
            lappend named [$net getName]
          }
        } elseif {$kind eq "inst" && [$block findInst $name] ne "NULL"} {
          foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
              lappend named [$net getName]
            }
          }
        }
      }
    }
    close $handle
  }
  set named [lsort -unique $named]
  puts "eco_hold: try $try named [llength $named] nets: [lrange $named 0 9][expr {[llength $named] > 10 ? " ..." : ""}]"
  return [list failed $named $named_cells]
}

set tries 3
if {[info exists ::env(ECO_ROUTE_TRIES)]} {
  set tries $::env(ECO_ROUTE_TRIES)
}
set torn_nets {}
set routed 0
for {set try 1} {$try <= $tries} {incr try} {
  set result [route_try $try changed $torn_nets $changed_cells]
  if {$result eq ""} {
    set routed 1
    break
  }
  set added 0
  foreach name [lindex $result 1] {
    if {$name ni $torn_nets} {
      lappend torn_nets $name
      incr added
    }
  }
  foreach name [lindex $result 2] {
    if {$name ni $changed_cells} {
      lappend changed_cells $name
      incr added
    }
  }
  if {$added == 0} {
    break
  }
}
if {!$routed} {
  puts "eco_hold: routing every signal net again"
  if {[route_try [expr {$tries + 1}] all {} {}] ne ""} {
    error "eco_hold: the full route did not end clean"
  }
}
puts "eco_hold: 5_3_eco.odb written"
