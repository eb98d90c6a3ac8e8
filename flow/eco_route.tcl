# One round of the post-route stage (driven by flow/eco.sh): setup,
# slew, capacitance and hold repair on the extracted parasitics of ECO_IN,
# then the new and resized cells legalized around the others, and the
# changed nets routed again around the kept wires (flow/eco_tries.tcl).
# The round writes 5_3_eco_rROUND_placed.odb and 5_3_eco_rROUND.odb. With
# nothing to repair it writes 5_3_eco_rROUND.none instead.
source flow/kit.tcl
source flow/report.tcl
set round $::env(ECO_ROUND)
set prefix $out/5_3_eco_r$round
file delete -force $prefix.none ${prefix}_placed.odb $prefix.odb
read_db $::env(ECO_IN)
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
# the router's patches from the database that it reads. Without a repair the
# routed database is kept as it is.
set env(EXTRACT_DB) $::env(ECO_IN)
set env(EXTRACT_SPEF) ${prefix}_in.spef
exec openroad -no_splash -exit flow/extract.tcl >& ${prefix}_extract.log
# Nets that repair changes lose their extracted parasitics. They get the
# placement estimate, which is set up before the extraction is read; without
# it the repairs timed them by a wire load model (EST-0027), and hold at FF
# moved by up to 43 ps in route-7's first round's route.
estimate_parasitics -placement
foreach corner_name [sta::scenes] {
  read_spef -corner $corner_name ${prefix}_in.spef
}
# The port budgets count from the registers' mean clock arrival, which the
# SDC takes when it is read, so it is read again on the extracted wires.
# Read only before them, on the placement estimate, the bank's reference
# register was 31.8 ps earlier than sign-off's, and an input path that the
# flow read at +25.4 ps missed sign-off by 6.4 ps (bank at d3165b2).
read_sdc constraints/$level.sdc
set_propagated_clock [all_clocks]
report_stage 5_3_eco_r${round}_before_repair

# Clock leaf nets that the tree builder spread too far
# Sign-off limits the slew at clock pins (60 ps at TT). The tree builder
# leaves some leaf nets with sinks up to 100 um apart, where the wire alone
# breaks that limit. Each clock net with a sink over 55 ps at TT gets its
# sinks grouped on a 25 um grid and each group a buffer at its centre. Setup
# and hold repair below then see the new clock arrivals. The 5 ps below the
# limit cover the second route, after which route-5 E2 had 7 clock pins up
# to 63.1 ps at TT. The slews are read at TT in a session of its own
# (flow/clock_slew.tcl), on this round's extraction. Judged at SS, as
# before, the limit split nets that sign-off passes: on route-16's first
# round the leaf net of clkfix_138 read 61 ps at SS, got two BUFx12 in
# series, and its counter snapshot registers became the latest of the
# design (611.7 ps at SS); route-15's top read 47.1 ps at worst at TT after
# its rounds had split every net over 55 ps at SS.
set clock_slew_limit 55
set clock_group_pitch 25.0
set env(CLOCK_SLEW_SPEF) ${prefix}_in.spef
set env(CLOCK_SLEW_LIMIT) $clock_slew_limit
set env(CLOCK_SLEW_OUT) ${prefix}_clock_slew.txt
file delete -force ${prefix}_clock_slew.txt
exec env CORNER=TT openroad -no_splash -exit flow/clock_slew.tcl >& ${prefix}_clock_slew.log
set clock_nets [dict create]
set clock_worst [dict create]
set handle [open ${prefix}_clock_slew.txt]
set clock_pins_read -1
while {[gets $handle line] >= 0} {
  if {[regexp {^end ([0-9]+)$} $line -> clock_pins_read]} {
    break
  }
  if {![regexp {^(\S+) (\S+) ([0-9.]+)$} $line -> net_name pin_name slew]} {
    error "eco_route: cannot parse '$line' in ${prefix}_clock_slew.txt"
  }
  # Bus indices in a name are escaped, since get_nets reads brackets as a
  # pattern.
  set net [get_nets -quiet [string map {[ \\[ ] \\]} $net_name]]
  if {[llength $net] != 1} {
    error "eco_route: clock net $net_name of ${prefix}_clock_slew.txt not found"
  }
  dict set clock_nets $net_name $net
  if {![dict exists $clock_worst $net_name] || $slew > [dict get $clock_worst $net_name]} {
    dict set clock_worst $net_name $slew
  }
  puts "eco_route: clock pin $pin_name at $slew ps at TT"
}
close $handle
if {$clock_pins_read <= 0} {
  error "eco_route: ${prefix}_clock_slew.txt has no end line"
}

# A round repairs whenever the routed timing is inside a margin, since its
# route touches only the changed nets. Detailed routing can push a long net
# past the slew limit that global route left it under, and it took 36 ps of
# setup from the top, so electrical misses start a round as well.
# The third, fourth and fifth rounds (every round from the third on), which
# meet the last few paths, repair setup to 25 ps: on route-13's top the
# routes of the first two rounds took back 30 ps and 17 ps of the setup that
# their repair had read on the estimate (+10.6 and +10.3 ps before the
# route, -22 and -7 ps after it).
set setup_margin [expr {$round >= 3 ? 25 : 10}]
set hold_margin 12
set setup_slack [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold_slack [expr {[sta::worst_slack_cmd min] * 1e12}]
set slew_violations [sta::max_slew_violation_count]
set cap_violations [sta::max_capacitance_violation_count]
puts "eco_route: worst setup slack [format %.1f $setup_slack] ps, hold [format %.1f $hold_slack] ps,\
$slew_violations slew and $cap_violations capacitance violations"
if {[dict size $clock_nets] == 0 && $setup_slack >= $setup_margin && $hold_slack >= $hold_margin
    && $slew_violations == 0 && $cap_violations == 0} {
  puts "eco_route: round $round, no repair"
  set handle [open $prefix.none w]
  puts $handle "no repair: setup $setup_slack ps, hold $hold_slack ps"
  close $handle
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

# Clock leaf nets, mended without a level more
# A buffer in series on a clock net adds its delay to that net's registers
# alone: on route-16's top the first round put 5 BUFx12 in series on 3 nets
# and the second another on the counter gates behind one of them, and the
# counter snapshot and dispatch 3 registers came out the latest of the
# design (632.3 and 636.9 ps at SS, flat clk skew 132.4 ps). On route-15's
# top a series BUFx12 on clknet_4_14_0_u_stream.stage2_clk left the stream
# stage-2 registers the latest (610.2 ps, skew 104.4 ps). So a net over the
# limit is mended in this order, each step keeping its loads' depth in the
# tree:
# * a driving buffer that stands over one grid pitch from every group of its
#   loads moves to the nearest group's centre;
# * otherwise the driver (a buffer or a clock gate) takes the smallest
#   stronger size of its kind whose slew at SS on the kept wires scales
#   under the limit: the worst pin at SS must fall to the limit's share of
#   the worst pin at TT (for 68.7 ps at TT, to 55/68.7 of its SS slew);
# * only a net that neither mends gets, as before, a BUFx12 in series at the
#   centre of each group but the moved driver's, and is listed as such.
# Copies of a buffer fed from its input net, tried on route-16's first
# round in place of the series buffers, had that net routed again: the core
# gate's root net then took 150 ps to clkfix_138 at SS, and the counter
# snapshot registers came 60 ps later. A stronger driver adds only its
# larger input pin (2.4 fF for a BUFx16f or BUFx24 against 1.3 fF) to the
# net above.
set driver_sizes {
  BUF {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
  ICG {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}
}
proc clock_net_slew {net} {
  set worst 0.0
  foreach pin [get_pins -of_objects $net -filter "direction==input"] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}
proc stronger_driver {inst net target} {
  global driver_sizes
  set master [[$inst getMaster] getName]
  foreach {kind sizes} $driver_sizes {
    set index [lsearch -exact $sizes $master]
    if {$index < 0} {
      continue
    }
    set slew ""
    foreach name [lrange $sizes [expr {$index + 1}] end] {
      if {![$inst swapMaster [[ord::get_db] findMaster $name]]} {
        break
      }
      set slew [clock_net_slew $net]
      if {$slew <= $target} {
        return [list $name $slew]
      }
    }
    $inst swapMaster [[ord::get_db] findMaster $master]
    return [list "" $slew]
  }
  return [list "" ""]
}
set clock_buffers 0
set clock_moved 0
set clock_resized 0
set clock_series_nets {}
proc clock_centre {members} {
  set sum_x 0.0
  set sum_y 0.0
  foreach member $members {
    lassign $member pin x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
}
# Each net's load groups on the grid, its driver, and the group nearest to
# the driver with its distance
proc clock_groups {net pitch} {
  set groups [dict create]
  foreach pin [get_pins -of_objects $net -filter "direction==input"] {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] ok x y
    set x [ord::dbu_to_microns $x]
    set y [ord::dbu_to_microns $y]
    set key "[expr {int($x / $pitch)}],[expr {int($y / $pitch)}]"
    dict lappend groups $key [list $pin $x $y]
  }
  set driver_pin [get_pins -quiet -of_objects $net -filter "direction==output"]
  set driver_inst ""
  set nearest ""
  set nearest_distance 1e9
  if {[llength $driver_pin] == 1} {
    set driver_inst [[sta::sta_to_db_pin $driver_pin] getInst]
    lassign [[sta::sta_to_db_pin $driver_pin] getAvgXY] ok driver_x driver_y
    set driver_x [ord::dbu_to_microns $driver_x]
    set driver_y [ord::dbu_to_microns $driver_y]
    foreach {key members} $groups {
      lassign [clock_centre $members] x y
      set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      if {$distance < $nearest_distance} {
        set nearest $key
        set nearest_distance $distance
      }
    }
  }
  return [list $groups $driver_inst $nearest $nearest_distance]
}

# First the stronger drivers, tried on every net whose driver is not to be
# moved; a size is kept only where it mends the net.
set clock_mended [dict create]
set clock_tried 0
foreach {name net} $clock_nets {
  lassign [clock_groups $net $clock_group_pitch] groups driver_inst nearest nearest_distance
  if {$driver_inst eq ""
      || ([string match BUF* [[$driver_inst getMaster] getName]] && $nearest_distance > $clock_group_pitch)} {
    continue
  }
  set before [clock_net_slew $net]
  set target [expr {$before * $clock_slew_limit / [dict get $clock_worst $name]}]
  lassign [stronger_driver $driver_inst $net $target] size after
  incr clock_tried
  if {$size ne ""} {
    incr clock_resized
    dict set clock_mended $name 1
    puts "eco_route: clock net $name, [$driver_inst getName] made $size, worst pin [format %.1f $before] to\
[format %.1f $after] ps at SS (target [format %.1f $target] ps)"
  } else {
    puts "eco_route: clock net $name, no stronger size of [[$driver_inst getMaster] getName] takes it to\
[format %.1f $target] ps at SS (from [format %.1f $before] ps[expr {$after eq "" ? ", no sizes of its kind" : ", [format %.1f $after] ps at the strongest"}])"
  }
}
# A changed master leaves the parasitics estimator out of step with the
# network (EST-0104 at the next insert_buffer), so the parasitics are set up
# again as above, placement estimates first, before any buffer goes in.
if {$clock_tried > 0} {
  estimate_parasitics -placement
  foreach corner_name [sta::scenes] {
    read_spef -corner $corner_name ${prefix}_in.spef
  }
}

# Then the moves, and the series buffers where nothing else mends
foreach {name net} $clock_nets {
  if {[dict exists $clock_mended $name]} {
    continue
  }
  lassign [clock_groups $net $clock_group_pitch] groups driver_inst nearest nearest_distance
  set moved_key ""
  if {$driver_inst ne "" && [string match BUF* [[$driver_inst getMaster] getName]]
      && $nearest_distance > $clock_group_pitch} {
    lassign [clock_centre [dict get $groups $nearest]] x y
    $driver_inst setLocation [expr {round([ord::microns_to_dbu $x])}] [expr {round([ord::microns_to_dbu $y])}]
    set moved_key $nearest
    incr clock_moved
    puts "eco_route: clock net $name, [$driver_inst getName] moved [format %.0f $nearest_distance] um to its\
[llength [dict get $groups $nearest]] nearest loads"
  }
  if {[dict size $groups] > ($moved_key eq "" ? 0 : 1)} {
    lappend clock_series_nets $name
  }
  foreach {key members} $groups {
    if {$key eq $moved_key} {
      continue
    }
    set pins {}
    foreach member $members {
      lappend pins [lindex $member 0]
    }
    incr clock_buffers
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins $pins \
      -buffer_name eco_clock$clock_buffers -net_name eco_clock_net$clock_buffers \
      -location [clock_centre $members]
    [[sta::sta_to_db_pin [lindex $pins 0]] getNet] setSigType CLOCK
  }
  puts "eco_route: clock net $name split into [dict size $groups] groups"
}
puts "eco_route: $clock_moved leaf buffers moved, $clock_resized drivers made stronger and $clock_buffers clock\
buffers in series on [llength $clock_series_nets] nets, of [dict size $clock_nets] nets with a clock pin over\
$clock_slew_limit ps[expr {[llength $clock_series_nets] > 0 ? " (series: [join $clock_series_nets {, }])" : ""}]"
# The move is made in the database, which the parasitics estimator does not
# follow (EST-0104 at the next insert_buffer): the parasitics are set up
# again as above, placement estimates first, so that the moved buffer's
# nets carry estimates and the others their extracted wires.
if {$clock_moved > 0} {
  estimate_parasitics -placement
  foreach corner_name [sta::scenes] {
    read_spef -corner $corner_name ${prefix}_in.spef
  }
}

# Slew and capacitance repair
# repair_design sizes from its own wire estimate, which reads these nets as
# clean. Each violating load gets a line of buffers instead, one every 60 um
# of the straight path back to its driver, or one beside the driver on a
# short net.
proc driver_net {driver} {
  if {[get_pins -quiet [get_full_name $driver]] ne ""} {
    return [get_nets -of_objects $driver]
  }
  return [get_nets [[[[ord::get_db_block] findBTerm [get_full_name $driver]] getNet] getName]]
}

proc pin_location {name} {
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] ok x y
  } else {
    set box [[[ord::get_db_block] findBTerm $name] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# The scan reads the loads against a limit 20 ps under the design's 320 ps,
# since the second route took 12 pins of route-5 E2 from under the limit to
# up to 333.5 ps.
set slew_scan_limit 300
set_max_transition $slew_scan_limit [current_design]
set slew_violations [sta::max_slew_violation_count]
puts "eco_route: $slew_violations pins over $slew_scan_limit ps"
if {$slew_violations > 0 || $cap_violations > 0} {
  set report $out/5_3_eco_electrical.rpt
  report_check_types -max_slew -max_capacitance -violators > $report
  set loads {}
  set handle [open $report]
  foreach line [split [read $handle] \n] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin_name] && $pin_name ni $loads} {
      lappend loads $pin_name
    }
  }
  close $handle
  if {[llength $loads] == 0} {
    error "eco_route: no violating pin read from $report"
  }
  set step 60.0
  set groups [dict create]
  foreach load_name $loads {
    set load [get_pins -quiet $load_name]
    if {$load ne ""} {
      set net [get_nets -of_objects $load]
    } else {
      set net [get_nets [[[$block findBTerm $load_name] getNet] getName]]
    }
    # An input port drives its net directly when no port buffer stands there
    # (the scan inputs, over 300 ps on route-6).
    set driver [get_pins -of_objects $net -filter "direction==output"]
    if {[llength $driver] == 0} {
      set driver [get_ports -quiet -of_objects $net -filter "direction==input"]
    }
    if {[llength $driver] != 1} {
      error "eco_route: net [get_full_name $net] has no single driving pin"
    }
    if {[get_full_name $driver] ne $load_name} {
      dict lappend groups [get_full_name $driver] $load_name
    } elseif {![dict exists $groups $load_name]} {
      dict set groups $load_name {}
    }
  }

  set count 0
  foreach {driver_name members} $groups {
    set driver [get_pins -quiet $driver_name]
    if {$driver eq ""} {
      set driver [get_ports $driver_name]
    }
    lassign [pin_location $driver_name] driver_x driver_y
    set near 0
    if {[llength $members] == 0} {
      set near 1
    }
    foreach load_name $members {
      lassign [pin_location $load_name] load_x load_y
      set length [expr {abs($load_x - $driver_x) + abs($load_y - $driver_y)}]
      if {$length < $step} {
        set near 1
        continue
      }
      set db_net [sta::sta_to_db_net [driver_net $driver]]
      set single [expr {[llength [$db_net getITerms]] + [llength [$db_net getBTerms]] == 2}]
      # On a net of one load each buffer goes in after the driver, otherwise
      # ahead of the load and then of each new buffer.
      set load [get_pins -quiet $load_name]
      set buffers [expr {int($length / $step)}]
      for {set index $buffers} {$index >= 1} {incr index -1} {
        set fraction [expr {$index * $step / $length}]
        set x [expr {$driver_x + ($load_x - $driver_x) * $fraction}]
        set y [expr {$driver_y + ($load_y - $driver_y) * $fraction}]
        incr count
        if {$single} {
          insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [driver_net $driver] \
            -buffer_name eco_drive$count -net_name eco_drive_net$count -location [list $x $y]
        } else {
          insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $load \
            -buffer_name eco_drive$count -net_name eco_drive_net$count -location [list $x $y]
          set buffer [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $load] -filter "direction==output"]]
          set load [get_pins [get_full_name $buffer]/A]
        }
      }
      puts "eco_route: $load_name, [format %.0f $length] um from $driver_name, $buffers buffers on the way"
    }

    # Loads near the driver, or a driver over its own limit. On route-6 a
    # BUFx4 beside the driver took over a net of 67 loads from a BUFx5 and
    # left them at 482.7 ps. A net of up to eight loads now gets a BUFx6f
    # beside its driver; a larger one has its loads grouped on a 30 um grid,
    # each group a BUFx6f at its centre, so that no buffer drives more
    # than its own group.
    if {$near} {
      set net [driver_net $driver]
      set net_loads [get_pins -of_objects $net -filter "direction==input"]
      if {[llength $net_loads] <= 8} {
        incr count
        insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -net $net \
          -buffer_name eco_drive$count -net_name eco_drive_net$count -location [list $driver_x $driver_y]
        puts "eco_route: $driver_name buffered beside itself ([llength $net_loads] loads)"
      } else {
        set load_groups [dict create]
        foreach pin $net_loads {
          lassign [pin_location [get_full_name $pin]] x y
          dict lappend load_groups "[expr {int($x / 30.0)}],[expr {int($y / 30.0)}]" [list $pin $x $y]
        }
        foreach {key members} $load_groups {
          set pins {}
          set sum_x 0.0
          set sum_y 0.0
          foreach member $members {
            lassign $member pin x y
            lappend pins $pin
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
          }
          incr count
          insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -load_pins $pins \
            -buffer_name eco_drive$count -net_name eco_drive_net$count \
            -location [list [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]]
        }
        puts "eco_route: $driver_name, [llength $net_loads] loads in [dict size $load_groups] groups, a buffer each"
      }
    }
  }
}

set_max_transition 320 [current_design]

# Setup repair
# The margin covers the small change that the second detailed route makes
# to nets that repair did not touch. Rebuffering takes its trees from the
# incremental global routes, and on route-13's top the third round stopped
# there (RSZ-0074, a route to 2 of a net's 34 pins). After such a stop the
# repair runs again without buffering, by sizing, swapping and cloning.
if {[sta::worst_slack_cmd max] < $setup_margin * 1e-12} {
  if {[catch {repair_timing -setup -setup_margin $setup_margin -repair_tns 100} message]} {
    if {![string match "*RSZ-0074*" $message]} {
      error $message
    }
    puts "eco_route: setup repair stopped on RSZ-0074, repaired again without buffering"
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffering
  }
}

# Hold repair
# Each round's route moves hold from the stage's estimate: route-5 E2's
# second route by up to 12 ps (repaired to 4 ps, -8.3 ps at sign-off), so
# both rounds repair to 12. The second round reads the first round's new
# nets extracted.
# The repair keeps the setup repair's margin: on route-10's bank it stacked
# four hold buffers on an input to +3 ps of setup in the stage's timing,
# which sign-off read as -3.9 ps.
if {[sta::worst_slack_cmd min] < $hold_margin * 1e-12} {
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -max_buffer_percent 40
}

# Hold buffers beside their loads
# The hold repair puts its buffer beside the driver, where the buffer takes
# over the driver's wire. On route-7 a BUFx2 after a BUFx12f repeater drove
# that repeater's long wire and cost resp_ready 94 ps. A hold buffer whose
# loads lie more than 10 um away is moved to their centre, so that the
# driver keeps its wire, and is then sized for what it drives. Setup is
# repaired again on the new wires without taking buffers out.
set moved_hold 0
foreach inst [$block getInsts] {
  if {[dict exists $placed [$inst getName]] || ![string match hold* [$inst getName]]} {
    continue
  }
  set output_net [[$inst findITerm Y] getNet]
  set sum_x 0
  set sum_y 0
  set loads 0
  foreach iterm [$output_net getITerms] {
    if {![$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] ok x y
      incr sum_x $x
      incr sum_y $y
      incr loads
    }
  }
  foreach bterm [$output_net getBTerms] {
    set box [$bterm getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    incr loads
  }
  if {$loads == 0} {
    continue
  }
  set centre_x [expr {$sum_x / $loads}]
  set centre_y [expr {$sum_y / $loads}]
  lassign [$inst getLocation] x y
  if {[ord::dbu_to_microns [expr {abs($centre_x - $x) + abs($centre_y - $y)}]] > 10.0} {
    $inst setLocation $centre_x $centre_y
    incr moved_hold
  }
}
puts "eco_route: $moved_hold hold buffers moved to their loads"
if {$moved_hold > 0} {
  repair_design
  if {[sta::worst_slack_cmd max] < $setup_margin * 1e-12} {
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal
  }
}

# Existing cells are held in place, so only new, resized and moved ones
# move. A moved clock leaf buffer held at its unlegalized centre overlapped
# a neighbour: the two routes of the changed nets ended with 4 markers
# there, and the full route after them with 7.
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $placed $name]
      && [dict get $placed $name] eq [list [$inst getMaster] {*}[$inst getLocation]]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
# Cells beside the blocks and macros
# A global-route cell (gcell) that a bank or macro covers in part has its
# tracks in that part taken by the block's obstructions. On route-16's top
# the second round's incremental global route stopped on GRT-0232, with the
# overflow in 20 gcells at y 197.8 to 199.5 um along the south edge of
# u_bank1 (y 198.18 um), which had no capacity left; the stage then kept the
# first round, with its routed setup and slew misses. So the new, moved and
# resized cells of a round are legalized with a hard placement blockage
# over every block and macro grown to the gcells that it touches, and none
# of them stands in such a gcell; the blockages are taken out again after
# legalization. Each cell left in such a gcell is named, with the count.
proc gcell_lines {values low high} {
  set below [lindex $values 0]
  set above [lindex $values end]
  foreach value $values {
    if {$value <= $low} {
      set below $value
    }
  }
  foreach value [lreverse $values] {
    if {$value >= $high} {
      set above $value
    }
  }
  return [list $below $above]
}
set gcell_grid [$block getGCellGrid]
if {$gcell_grid eq "NULL"} {
  error "eco_route: the routed database has no gcell grid"
}
set grid_x [$gcell_grid getGridX]
set grid_y [$gcell_grid getGridY]
set die [$block getDieArea]
lappend grid_x [$die xMax]
lappend grid_y [$die yMax]
set bands {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  lassign [gcell_lines $grid_x [$box xMin] [$box xMax]] x1 x2
  lassign [gcell_lines $grid_y [$box yMin] [$box yMax]] y1 y2
  lappend bands [list $x1 $y1 $x2 $y2]
}
proc in_band {inst bands} {
  set box [$inst getBBox]
  foreach band $bands {
    lassign $band x1 y1 x2 y2
    if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
      return 1
    }
  }
  return 0
}
set blockages {}
foreach band $bands {
  lappend blockages [odb::dbBlockage_create $block {*}$band]
}
if {$level eq "rce_top"} {
  detailed_placement -max_displacement {150 150}
} else {
  detailed_placement
}
foreach blockage $blockages {
  odb::dbBlockage_destroy $blockage
}
foreach inst $held {
  $inst setPlacementStatus PLACED
}
set in_bands 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {(![dict exists $placed $name] || [dict get $placed $name] ne [list [$inst getMaster] {*}[$inst getLocation]])
      && [in_band $inst $bands]} {
    puts "eco_route: [$inst getName] stands in a gcell that a block or macro covers in part"
    incr in_bands
  }
}
puts "eco_route: $in_bands new, moved or resized cells in gcells that a block or macro covers in part,\
of [llength $bands] blocks and macros"

# Changed nets: those whose pins changed (new cells, buffers put in, pins
# swapped) and those of every new, moved or resized cell. Only their wires
# are removed.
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
# A round run again after a stop there (flow/eco.sh) allows the congestion,
# and its detailed route resolves the overflow.
if {[info exists ::env(ECO_ALLOW_CONGESTION)] && $::env(ECO_ALLOW_CONGESTION) eq "1"} {
  puts "eco_route: round $round, incremental global route with the congestion allowed"
  global_route -end_incremental -allow_congestion -congestion_report_file ${prefix}_congestion.rpt
} else {
  global_route -end_incremental -congestion_report_file ${prefix}_congestion.rpt
}
puts "eco_route: round $round, [llength $changed_cells] new, moved or resized cells,\
[dict size $changed_nets] changed nets, $torn of them with wires removed"
puts "eco_route: round $round after repair, setup WNS [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps,\
hold [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps (extracted wires, estimates on the changed nets)"
set eco_placed ${prefix}_placed.odb
write_db $eco_placed

# Detailed route of the changed nets around the kept wires
set eco_out $prefix.odb
source flow/eco_tries.tcl
