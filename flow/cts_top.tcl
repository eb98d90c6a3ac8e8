# Clock tree steps of the top, sourced by flow/cts.tcl once the tree is
# built and legalized

# Root and unit gates
# The top's root gate and the unit gates below it (dispatch and stream) get
# their enables late, so their clock pins are never moved earlier, and the
# stage gates below each of them are matched alike.
proc is_root_gate {name} {
  foreach pattern {*u_root_gate* *u_dispatch_gate* *u_stream_gate*} {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Delay buffers out of the top's tree
# The tree builder pads the top's free and root-gated branches with chains of
# delay buffers that run on every cycle. They are taken out here, and the
# branches are matched further down with one chain at the head of each. The
# builder's option without delay buffers would also give up its split of
# gates and registers into trees of their own.
set removed 0
foreach inst [$block getInsts] {
  if {![string match delaybuf_*_clk [$inst getName]]} {
    continue
  }
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm Y] getNet]
  foreach load [$output_net getITerms] {
    if {![$load isOutputSignal]} {
      $load disconnect
      $load connect $input_net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
  incr removed
}
puts "cts: $removed delay buffers of the tree builder removed"

detailed_placement
estimate_parasitics -placement

# Clock slew repair
# On route-11's top, 45 clock nets came out of detailed routing with a pin
# over 55 ps at SS, up to 232 ps on the delay lines' long tap wires, and the
# post-route stage split 23 of them with 60 buffers, which made their
# registers up to 158 ps late after the tree had been matched. Every one of
# the 45 already read over 40 ps on the placement estimate of the tree stage,
# so a clock net with a pin over 40 ps is mended here, before the matching
# steps that follow, which then see its delay. A gate (an ICGx1, which
# drove two buffers 33 um away at 116 ps) gets a repeater beside it for all
# its loads. A buffer whose loads stand in one 25 um square gets
# a repeater every 50 um of the straight path to them when they are far,
# else a BUFx12 in its place. A buffer with registers or gates among loads
# in several squares is copied for each square but the nearest, at the
# square's centre and on the buffer's own input net, so that its loads get
# no level more (a level added there instead delayed whole branches by 80 ps
# in a trial). A buffer whose loads are all buffers in several squares is
# left as it is: copies there loaded the nets above, which needed copies in
# turn, and the registers came 320 ps later in a trial. Once the
# banks' feed is matched to the top's tree, the repairs leave the nets above
# both alone: the root net, the feed and the delay chain ahead of the top's
# tree.
set ::clock_fixes 0
proc clock_repeater {input_net x y} {
  global block
  incr ::clock_fixes
  return [new_buffer clkfix_$::clock_fixes [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] \
    [expr {round($x)}] [expr {round($y)}] $input_net]
}

# Repeaters on the straight path from a driver to a point, the horizontal
# leg first; returns the net that reaches the point. The repeaters are the
# slew mending's clkfix_ buffers, or BUFx12 named NAME_1, NAME_2 and so on
# when a name is given (the bank feed).
proc clock_path {net from_x from_y to_x to_y step {name ""}} {
  set dx [expr {$to_x - $from_x}]
  set dy [expr {$to_y - $from_y}]
  set length [expr {abs($dx) + abs($dy)}]
  set count [expr {int($length / $step)}]
  for {set index 1} {$index <= $count} {incr index} {
    set along [expr {$length * $index / ($count + 1.0)}]
    if {$along <= abs($dx)} {
      set x [expr {$from_x + ($dx < 0 ? -$along : $along)}]
      set y $from_y
    } else {
      set x $to_x
      set y [expr {$from_y + ($dy < 0 ? -1 : 1) * ($along - abs($dx))}]
    }
    if {$name eq ""} {
      set buffer [clock_repeater $net $x $y]
    } else {
      set buffer [new_buffer ${name}_$index [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] \
        [expr {round($x)}] [expr {round($y)}] $net]
    }
    set net [[$buffer findITerm Y] getNet]
  }
  return $net
}

proc repair_clock_slew {block limit {skip {}}} {
  set first $::clock_fixes
  set step [ord::microns_to_dbu 50.0]
  set grid [ord::microns_to_dbu 25.0]
  for {set round 0} {$round < 3} {incr round} {
    sta::worst_slack_cmd max
    set over {}
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]] > 0} {
        continue
      }
      set skipped 0
      foreach pattern $skip {
        if {[string match $pattern [$net getName]]} {
          set skipped 1
        }
      }
      if {$skipped} {
        continue
      }
      set driver ""
      set loads {}
      set worst 0.0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
          continue
        }
        lappend loads $iterm
        set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        if {$pin ne ""} {
          set slew [get_property $pin slew_max]
          if {$slew ne "" && $slew > $worst} {
            set worst $slew
          }
        }
      }
      if {$driver ne "" && [llength $loads] > 0 && $worst > $limit} {
        lappend over $net $driver $loads $worst
      }
    }
    if {[llength $over] == 0} {
      break
    }
    set added $::clock_fixes
    set resized 0
    set left 0
    foreach {net driver loads worst} $over {
      set driver_inst [$driver getInst]
      lassign [$driver_inst getLocation] driver_x driver_y
      if {![string match BUF* [[$driver_inst getMaster] getName]]} {
        # A gate (ICGx1) drives a BUFx12 beside it, which takes its loads.
        set buffer [clock_repeater $net $driver_x $driver_y]
        foreach load $loads {
          $load disconnect
          $load connect [[$buffer findITerm Y] getNet]
        }
        continue
      }
      set groups [dict create]
      foreach load $loads {
        lassign [[$load getInst] getLocation] x y
        dict lappend groups "[expr {$x / $grid}],[expr {$y / $grid}]" $load
      }
      if {[dict size $groups] == 1} {
        # One group: repeaters on a long path, else a stronger driver
        lassign [[[lindex $loads 0] getInst] getLocation] load_x load_y
        # A repeater of this step that still stands far from its load was
        # moved there by legalization, and gets no further repeaters.
        if {abs($load_x - $driver_x) + abs($load_y - $driver_y) > $step
            && ![string match clkfix_* [$driver_inst getName]]} {
          set target [clock_path $net $driver_x $driver_y $load_x $load_y $step]
          foreach load $loads {
            $load disconnect
            $load connect $target
          }
        } elseif {[string match BUFx4_* [[$driver_inst getMaster] getName]]
                  || [string match BUFx8_* [[$driver_inst getMaster] getName]]} {
          $driver_inst swapMaster [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
          incr resized
        } else {
          incr left
        }
        continue
      }
      # Buffers in several squares are left as the tree builder made them:
      # copies of their drivers loaded the nets above, which then needed
      # copies in turn, and the top's registers came 320 ps later in a trial.
      set leaf 0
      foreach load $loads {
        if {![string match BUF* [[[$load getInst] getMaster] getName]]} {
          set leaf 1
        }
      }
      if {!$leaf} {
        incr left
        continue
      }
      # A copy of the buffer for each square but the nearest
      set input_net [[$driver_inst findITerm A] getNet]
      set nearest ""
      set nearest_distance 1e18
      dict for {key members} $groups {
        lassign [[[lindex $members 0] getInst] getLocation] x y
        set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
        if {$distance < $nearest_distance} {
          set nearest $key
          set nearest_distance $distance
        }
      }
      dict for {key members} $groups {
        if {$key eq $nearest} {
          continue
        }
        set sum_x 0.0
        set sum_y 0.0
        foreach load $members {
          lassign [[$load getInst] getLocation] x y
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
        }
        set centre_x [expr {$sum_x / [llength $members]}]
        set centre_y [expr {$sum_y / [llength $members]}]
        set target [[[clock_repeater $input_net $centre_x $centre_y] findITerm Y] getNet]
        foreach load $members {
          $load disconnect
          $load connect $target
        }
      }
    }
    puts "cts: clock slew round $round, [expr {[llength $over] / 4}] nets over $limit ps,\
[expr {$::clock_fixes - $added}] buffers added, $resized drivers resized, $left nets left"
    if {$::clock_fixes == $added && $resized == 0} {
      break
    }
    detailed_placement
    estimate_parasitics -placement
  }
  size_clock_repeaters $block $limit $first
}

# Repeater sizing
# The mending's repeaters are made as BUFx12, which route-16's extraction
# found drawing 0.744 mW of the top's 5.527 mW at quarter load: most stand
# above the clock gates and run on every cycle, and many drive one or two
# loads. Each repeater of the call gets the smallest of BUFx4, BUFx6f and
# BUFx8 that keeps every pin of its own input and output nets within the
# call's limit on the same estimate, else stays a BUFx12. A BUFx4 draws
# about 2 uW less than a BUFx12 at 900 MHz (internal energy at TT of the
# Liberty tables, 1.02 against 2.94 fJ a cycle at low slew).
proc net_worst_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {$pin ne ""} {
      set slew [get_property $pin slew_max]
      if {$slew ne "" && $slew > $worst} {
        set worst $slew
      }
    }
  }
  return $worst
}

proc size_clock_repeaters {block limit first} {
  set large [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
  set sized [dict create]
  for {set index [expr {$first + 1}]} {$index <= $::clock_fixes} {incr index} {
    set buffer [$block findInst clkfix_$index]
    if {$buffer eq "NULL" || [$buffer getMaster] ne $large} {
      continue
    }
    set input_net [[$buffer findITerm A] getNet]
    set output_net [[$buffer findITerm Y] getNet]
    if {$input_net eq "NULL" || $output_net eq "NULL"} {
      continue
    }
    set kept BUFx12_ASAP7_75t_L
    foreach name {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L} {
      $buffer swapMaster [[ord::get_db] findMaster $name]
      sta::worst_slack_cmd max
      if {[net_worst_slew $output_net] <= $limit && [net_worst_slew $input_net] <= $limit} {
        set kept $name
        break
      }
    }
    if {$kept eq "BUFx12_ASAP7_75t_L"} {
      $buffer swapMaster $large
    }
    dict incr sized $kept
  }
  set counts {}
  dict for {name count} $sized {
    lappend counts "[lindex [split $name _] 0] $count"
  }
  puts "cts: clock slew repeaters sized: [join $counts {, }]"
}
repair_clock_slew $block 40

# Gate trim
# In the top, the registers of a gate with a large tree below it, or of a
# gate that the branch match delayed too far, come out late as a group. Such
# a gate has its clock pin moved up its chain of buffers.
proc trim_late_gates {block limit} {
  sta::worst_slack_cmd max
  set arrivals [dict create]
  set by_gate [dict create]
  foreach iterm [clock_sinks $block] {
    if {[string match fakeram* [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    if {[catch {pin_arrival [$iterm getInst] [[$iterm getMTerm] getName]} arrival]} {
      continue
    }
    dict lappend arrivals [clock_port [$iterm getNet]] $arrival
    set gate [gate_of [$iterm getNet]]
    if {$gate ne ""} {
      dict lappend by_gate [$gate getName] $arrival
    }
  }
  set moved 0
  dict for {gate_name values} $by_gate {
    if {[is_root_gate $gate_name] || $gate_name in $::line_gates} {
      continue
    }
    set gate [$block findInst $gate_name]
    set input [$gate findITerm CLK]
    set net [$input getNet]
    set late [expr {[median $values] - [median [dict get $arrivals [clock_port $net]]]}]
    if {$late < $limit} {
      continue
    }
    set start [pin_arrival $gate CLK]
    set best $net
    set best_error $late
    while {[llength [$net getBTerms]] == 0} {
      set driver [[driver_of $net] getInst]
      if {![string match BUF* [[$driver getMaster] getName]]} {
        break
      }
      set net [[$driver findITerm A] getNet]
      if {[llength [$net getBTerms]] > 0} {
        break
      }
      set upper [driver_of $net]
      set error [expr {abs($late - ($start - [pin_arrival [$upper getInst] [[$upper getMTerm] getName]]))}]
      if {$error < $best_error} {
        set best $net
        set best_error $error
      }
    }
    if {$best ne [$input getNet]} {
      set pin [get_pins $gate_name/CLK]
      disconnect_pin [get_nets [[$input getNet] getName]] $pin
      connect_pin [get_nets [$best getName]] $pin
      incr moved
      puts "cts: $gate_name registers [format %.0f $late] ps late, clock moved to [$best getName]"
    }
  }
  puts "cts: $moved gates moved up"
  return $moved
}

# Bank feed
# Each bank gets a buffer beside its clock pin, fed by a buffer for its side,
# and the two side buffers by one at the centre of the four pins, from the
# net after the clock port's buffer. Each of these wires gets a BUFx12
# repeater every 50 um: on route-12 the feed's nets were left out of the slew
# mending, and routed, the centre buffer's net reached 102 ps of slew at SS
# and the east side buffer's 75 ps (48 ps on the estimate), so the banks
# launched late and their resp_valid paths missed by up to 58.6 ps. The
# banks' registers must line up with the top's, so the feed or the top's
# tree gets a chain of delay buffers above every gate, whichever is early.
proc bank_latency {} {
  set handle [open build/rce_bank/rce_bank_ss.latency]
  set latency [string trim [read $handle]]
  close $handle
  return $latency
}

# Chain of delay buffers spliced in after a driver, ahead of the loads given
proc insert_delay {name count driver_iterm loads {master_name BUFx12_ASAP7_75t_L}} {
  global block
  set master [[ord::get_db] findMaster $master_name]
  set net [$driver_iterm getNet]
  lassign [[$driver_iterm getInst] getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    set buffer [new_buffer ${name}_$index $master $x $y $net]
    set net [[$buffer findITerm Y] getNet]
  }
  foreach load $loads {
    $load disconnect
    $load connect $net
  }
}

if {[llength $bank_clocks] > 0} {
  set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
  set port_net [[$block findBTerm clk] getNet]
  set root_net $port_net
  set port_loads [$port_net getITerms]
  if {[llength $port_loads] == 1 && [string match BUF* [[[[lindex $port_loads 0] getInst] getMaster] getName]]} {
    set root_net [[[[lindex $port_loads 0] getInst] findITerm Y] getNet]
  }
  set tree_loads {}
  foreach iterm [$root_net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend tree_loads $iterm
    }
  }
  set centre_x 0
  set centre_y 0
  foreach iterm $bank_clocks {
    set box [$iterm getBBox]
    incr centre_x [expr {([$box xMin] + [$box xMax]) / 2 / [llength $bank_clocks]}]
    incr centre_y [expr {([$box yMin] + [$box yMax]) / 2 / [llength $bank_clocks]}]
  }
  set feed_step [ord::microns_to_dbu 50.0]
  set feed [new_buffer clkbuf_bank_feed $buffer_master $centre_x $centre_y $root_net]
  set feed_net [[$feed findITerm Y] getNet]
  # One buffer for each side, at the height of the centre and in the column
  # of its pair's clock pins, so that the west and east branches are the same
  # straight wires. With the one feed net to all four buffers, the router
  # took the east branch round the stream macros, and the east banks' pins
  # came 50 ps after the west ones on route-5.
  set sides {}
  foreach iterm $bank_clocks {
    set box [$iterm getBBox]
    dict lappend sides [expr {([$box xMin] + [$box xMax]) / 2 < $centre_x ? "west" : "east"}] $iterm
  }
  dict for {side iterms} $sides {
    set side_x 0
    foreach iterm $iterms {
      set box [$iterm getBBox]
      incr side_x [expr {([$box xMin] + [$box xMax]) / 2 / [llength $iterms]}]
    }
    set side_input [clock_path $feed_net $centre_x $centre_y $side_x $centre_y $feed_step clkbuf_bank_feed_${side}_rep]
    set side_buffer [new_buffer clkbuf_bank_feed_$side $buffer_master $side_x $centre_y $side_input]
    set side_net [[$side_buffer findITerm Y] getNet]
    foreach iterm $iterms {
      set bank [$iterm getInst]
      set box [$iterm getBBox]
      set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
      set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
      set bank_name [string map {. _} [$bank getName]]
      set bank_input [clock_path $side_net $side_x $centre_y $pin_x $pin_y $feed_step clkbuf_bank_feed_${bank_name}_rep]
      set buffer [new_buffer clkbuf_bank_$bank_name $buffer_master $pin_x $pin_y $bank_input]
      $iterm connect [[$buffer findITerm Y] getNet]
    }
  }

  set repeaters 0
  foreach inst [$block getInsts] {
    if {[string match clkbuf_bank_feed_*_rep_* [$inst getName]]} {
      incr repeaters
    }
  }
  puts "cts: bank feed of [llength $bank_clocks] pins with $repeaters repeaters"
  set_placement_padding -global -left 0 -right 0
  detailed_placement
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set latency [bank_latency]
  for {set round 0} {$round < 3} {incr round} {
    set registers [register_median $block clk]
    set banks [expr {[pin_mean_arrival $bank_clocks] + $latency}]
    set early [expr {$registers - $banks}]
    puts "cts: bank registers at [format %.1f $banks] ps, top registers at [format %.1f $registers] ps"
    # A delay buffer with its wire adds about 30 ps, so 20 ps is near enough.
    set count [expr {round(abs($early) / 30.0)}]
    if {abs($early) < 20 || $count == 0} {
      break
    }
    if {$early > 0} {
      set feed_input [$feed findITerm A]
      insert_delay delaybuf_bank_${round} $count [driver_of [$feed_input getNet]] [list $feed_input]
      puts "cts: $count delay buffers ahead of the bank feed"
    } else {
      insert_delay delaybuf_top_${round} $count [driver_of $root_net] $tree_loads
      set tree_loads [list [[$block findInst delaybuf_top_${round}_0] findITerm A]]
      puts "cts: $count delay buffers ahead of the top's tree"
    }
    detailed_placement
    estimate_parasitics -placement
  }
}

# Branch match
# The registers behind a root or unit gate alone come out well before those
# behind a stage gate. Each such branch gets one chain of delay buffers at
# its head, and so do the stage gates that come out early, per clock net. The
# gate trim below then takes back the gates that end up late. The chains use
# BUFx4, which costs a third of the BUFx12's power for about the same delay
# between buffers that stand together.
proc gate_registers {gate} {
  set registers {}
  set net [[$gate findITerm GCLK] getNet]
  if {$net ne "NULL"} {
    foreach load [$net getITerms] {
      if {![$load isOutputSignal]} {
        lappend registers {*}[lindex [branch_sinks $load] 0]
      }
    }
  }
  return $registers
}

# Gates grouped by clock net, with the registers behind them
proc gate_branches {gates} {
  set by_net [dict create]
  foreach gate $gates {
    dict lappend by_net [[$gate getNet] getName] $gate
  }
  set branches {}
  dict for {name net_gates} $by_net {
    set registers {}
    foreach gate $net_gates {
      lappend registers {*}[gate_registers [$gate getInst]]
    }
    lappend branches $net_gates $registers
  }
  return $branches
}

set ::line_gates {}

# Ungated branches of clk
# The free registers and the gates on the ungated clock (the port gates)
# must meet the registers behind two gates. They leave the tree builder's
# branches for one delay line from the root, each 60 um square of them a
# group of its own, so that the reset synchronizer beside the clock port no
# longer goes round through buffers far away.
set root_gates {}
foreach inst [$block getInsts] {
  if {[is_root_gate [$inst getName]] && [string match ICG* [[$inst getMaster] getName]]} {
    lappend root_gates $inst
  }
}

set free_gates {}
set free_registers {}
foreach {load registers} [register_branches $root_net free_gates] {
  set flops {}
  foreach register $registers {
    if {[string match SDF* [[[$register getInst] getMaster] getName]]} {
      lappend flops $register
    }
  }
  if {[llength $flops] == [llength $registers]} {
    lappend free_registers {*}$flops
  }
}
set port_gates {}
foreach gate $free_gates {
  if {![is_root_gate [[$gate getInst] getName]]} {
    lappend port_gates $gate
    lappend ::line_gates [[$gate getInst] getName]
  }
}
set groups {}
foreach members [square_groups $free_registers 60.0] {
  lappend groups $members $members
}
# Each port gate is a group of its own. In a square of five host interface
# gates, the port control gate's five registers sat 114 ps before the clk
# mean while the group's mean met it (placed-bank top; on route-12, the
# 159.5 ps port skew), since its tree below the gate is shallower than
# those of the four gates with about 100 registers each.
foreach gate $port_gates {
  lappend groups [list $gate] [gate_registers [$gate getInst]]
}
set clk_line [build_line clkbuf_free $root_net $groups 16]
foreach load [$root_net getITerms] {
  if {![$load isOutputSignal]} {
    remove_empty_buffers [$load getInst]
  }
}
puts "cts: [llength $free_registers] free registers and [llength $port_gates] gates on the clk delay line in [expr {[llength $groups] / 2}] groups"
detailed_placement
estimate_parasitics -placement
match_rounds clk $clk_line

# Branch match rounds
for {set round 0} {$round < 2} {incr round} {
  set target [register_median $block clk]
  set branches {}
  set early_gates {}
  foreach root_gate $root_gates {
    set gates {}
    foreach {load registers} [register_branches [[$root_gate findITerm GCLK] getNet] gates] {
      lappend branches [list $load] $registers
    }
    foreach gate $gates {
      if {[is_root_gate [[$gate getInst] getName]]} {
        continue
      }
      set mean [register_mean [gate_registers [$gate getInst]]]
      if {$mean ne "" && $target - $mean >= 25} {
        lappend early_gates $gate
      }
    }
  }
  lappend branches {*}[gate_branches $early_gates]

  set inserted 0
  foreach {loads registers} $branches {
    set mean [register_mean $registers]
    if {$mean eq ""} {
      continue
    }
    set early [expr {$target - $mean}]
    set count [expr {round($early / 30.0)}]
    if {$early < 20 || $count == 0} {
      continue
    }
    set net [[lindex $loads 0] getNet]
    insert_delay delaybuf_branch_${round}_$inserted $count [driver_of $net] $loads BUFx4_ASAP7_75t_L
    puts "cts: [llength $registers] registers from [$net getName] [format %.0f $early] ps early, $count delay buffers"
    incr inserted
  }
  if {$inserted == 0} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}
# The branch chains' last buffers drive the branches' wires: their nets and
# the delay line's tap wires are mended before the gate trim.
set trunk_nets [list [$root_net getName] clkbuf_bank_feed* delaybuf_top_* delaybuf_bank_*]
repair_clock_slew $block 40 $trunk_nets

# Gate trim rounds
# In the top's wide tree the upper nets are far from the leaf buffers, and
# moving leaves onto them made other branches later, so gates are moved
# instead. A gate moved onto an upper net may stand far from it, so its
# wire is mended after each round, and the next round sees that delay.
for {set round 0} {$round < 3} {incr round} {
  if {[trim_late_gates $block 25] == 0} {
    break
  }
  estimate_parasitics -placement
  repair_clock_slew $block 40 $trunk_nets
}


# AHB clock tree
# The tree builder's hclk tree reached its registers in seven to nine levels,
# and its delay buffers went with the clk tree's, which left the registers by
# the north pins 110 ps after the rest. It is taken down to its gates and
# registers and built again as one delay line from the port's buffer, on
# which every gate and every 30 um square of registers gets a tap. Gates
# cannot come earlier than their first tap, so the taps are matched to the
# latest group there, not to the mean.
set hclk_net [[$block findBTerm hclk] getNet]
set port_loads [$hclk_net getITerms]
if {[llength $port_loads] == 1 && [string match BUF* [[[[lindex $port_loads 0] getInst] getMaster] getName]]} {
  set hclk_net [[[[lindex $port_loads 0] getInst] findITerm Y] getNet]
}
set hclk_buffers {}
set hclk_registers {}
set hclk_gates {}
set hclk_others {}
set pending [list $hclk_net]
while {[llength $pending] > 0} {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  foreach load [$net getITerms] {
    if {[$load isOutputSignal]} {
      continue
    }
    set inst [$load getInst]
    set master [[$inst getMaster] getName]
    if {[is_dummy_load $inst]} {
      odb::dbInst_destroy $inst
    } elseif {[string match BUF* $master]} {
      set output_net [[$inst findITerm Y] getNet]
      if {$output_net ne "NULL"} {
        lappend pending $output_net
      }
      lappend hclk_buffers $inst
    } elseif {[string match SDF* $master]} {
      lappend hclk_registers $load
    } elseif {[string match ICG* $master]} {
      lappend hclk_gates $load
      lappend ::line_gates [$inst getName]
    } else {
      lappend hclk_others $load
    }
  }
}
foreach sink [concat $hclk_registers $hclk_gates $hclk_others] {
  $sink disconnect
}
foreach inst $hclk_buffers {
  set output_net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  if {$output_net ne "NULL"} {
    odb::dbNet_destroy $output_net
  }
}
foreach sink $hclk_others {
  $sink connect $hclk_net
}
set groups {}
foreach members [square_groups $hclk_registers 30.0] {
  lappend groups $members $members
}
foreach members [square_groups $hclk_gates 30.0] {
  set registers {}
  foreach gate $members {
    lappend registers {*}[gate_registers [$gate getInst]]
  }
  lappend groups $members $registers
}
set hclk_line [build_line clkbuf_hclk $hclk_net $groups 6 0]
puts "cts: hclk rebuilt, [llength $hclk_buffers] buffers out, [llength $hclk_registers] registers and\
[llength $hclk_gates] gates on a delay line in [expr {[llength $groups] / 2}] groups"
detailed_placement
estimate_parasitics -placement
repair_clock_slew $block 40 $trunk_nets
set latest 0.0
foreach {tap registers} [lindex $hclk_line 1] {
  if {[llength $registers] > 0} {
    set latest [expr {max($latest, [register_mean $registers])}]
  }
}
match_rounds hclk $hclk_line $latest
puts "cts: hclk delay line of [trim_line [lindex $hclk_line 0]] buffers"
detailed_placement
estimate_parasitics -placement

# The gated branches have moved the mean, and the slew mending after the
# hclk line also mends clk nets, so the clk line's taps follow last of all.
# Matched before that mending, the host interface's port gate came out
# 114 ps early on the placed-bank top (a repeater on its tap's 184 ps wire),
# and route-12's port skew was that gate's registers at 401 ps against a
# mean of 561 ps.
match_rounds clk $clk_line
puts "cts: clk delay line of [trim_line [lindex $clk_line 0]] buffers"
detailed_placement
estimate_parasitics -placement
