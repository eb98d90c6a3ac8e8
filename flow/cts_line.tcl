# Clock delay lines and the tree walks they use, for both levels

# Nearest clock gate above a net, or none below the port
proc gate_of {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver [[driver_of $net] getInst]
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return $driver
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc new_buffer {name master x y input_net} {
  global block
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input_net
  set output_net [odb::dbNet_create $block ${name}_out]
  $output_net setSigType CLOCK
  [$buffer findITerm Y] connect $output_net
  return $buffer
}

proc pin_mean_arrival {iterms} {
  sta::worst_slack_cmd max
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [pin_arrival [$iterm getInst] [[$iterm getMTerm] getName]]}]
  }
  return [expr {$sum / [llength $iterms]}]
}

proc branch_sinks {iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    return [list {} [list $iterm]]
  }
  if {![string match BUF* $master]} {
    return [list [list $iterm] {}]
  }
  set registers {}
  set gates {}
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} {
    return [list {} {}]
  }
  foreach load [$net getITerms] {
    if {![$load isOutputSignal]} {
      lassign [branch_sinks $load] load_registers load_gates
      lappend registers {*}$load_registers
      lappend gates {*}$load_gates
    }
  }
  return [list $registers $gates]
}

# Highest buffers of a net's tree that lead to registers only, and the gates
# met on the way
proc register_branches {net gates_name} {
  upvar $gates_name gates
  set branches {}
  foreach load [$net getITerms] {
    if {[$load isOutputSignal]} {
      continue
    }
    lassign [branch_sinks $load] registers load_gates
    if {[llength $load_gates] == 0} {
      lappend branches $load $registers
    } elseif {[string match ICG* [[[$load getInst] getMaster] getName]]} {
      lappend gates $load
    } else {
      lappend branches {*}[register_branches [[[$load getInst] findITerm Y] getNet] gates]
    }
  }
  return $branches
}

proc register_mean {registers} {
  set flops {}
  foreach iterm $registers {
    if {[string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      lappend flops $iterm
    }
  }
  if {[llength $flops] == 0} {
    return ""
  }
  return [pin_mean_arrival $flops]
}

# Mean rise arrival at the registers of one clock port, which is what the
# port budgets count from
proc clock_mean {port} {
  set registers {}
  foreach iterm [clock_sinks [ord::get_db_block]] {
    if {[string match SDF* [[[$iterm getInst] getMaster] getName]] && [clock_port [$iterm getNet]] eq $port} {
      lappend registers $iterm
    }
  }
  return [pin_mean_arrival $registers]
}

# Buffers of a branch whose sinks have all moved away, with the tree
# builder's dummy loads on them
proc is_dummy_load {inst} {
  set output [$inst findITerm Y]
  return [expr {$output ne "NULL" && [$output getNet] eq "NULL"}]
}

proc remove_empty_buffers {inst} {
  if {[is_dummy_load $inst]} {
    odb::dbInst_destroy $inst
    return
  }
  if {![string match BUF* [[$inst getMaster] getName]]} {
    return
  }
  set output_net [[$inst findITerm Y] getNet]
  foreach load [$output_net getITerms] {
    if {![$load isOutputSignal]} {
      remove_empty_buffers [$load getInst]
    }
  }
  if {[llength [$output_net getITerms]] == 1 && [llength [$output_net getBTerms]] == 0} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
  }
}

# Sinks by square of the given size, at most 16 to a group
proc square_groups {iterms size} {
  set squares [dict create]
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    dict lappend squares "[expr {int([ord::dbu_to_microns $x] / $size)}],[expr {int([ord::dbu_to_microns $y] / $size)}]" $iterm
  }
  set groups {}
  foreach members [dict values $squares] {
    set count [expr {([llength $members] + 15) / 16}]
    set size [expr {([llength $members] + $count - 1) / $count}]
    set members [lsort -command {apply {{a b} {
      expr {[lindex [[$a getInst] getLocation] 0] - [lindex [[$b getInst] getLocation] 0]}
    }}} $members]
    for {set first 0} {$first < [llength $members]} {incr first $size} {
      lappend groups [lrange $members $first [expr {$first + $size - 1}]]
    }
  }
  return $groups
}

# Delay line
# Sinks that must meet registers deeper in the tree hang on one chain of
# BUFx4 instead of a chain each. Every group gets a relay buffer at the
# centre of its sinks, fed by a tap beside the line, and the tap is moved
# along the line to the net whose arrival brings the group's registers
# nearest the clock's mean. Groups are pairs of sinks and the registers that
# judge them (the sinks themselves, or the registers behind gates).
proc build_line {name root_net groups length {start end}} {
  global block
  set line_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set bterms [$root_net getBTerms]
  if {[llength $bterms] > 0} {
    set box [[lindex $bterms 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  } else {
    lassign [[[driver_of $root_net] getInst] getLocation] x y
  }
  set nets [list $root_net]
  for {set index 0} {$index < $length} {incr index} {
    set buffer [new_buffer ${name}_line_$index $line_master $x $y [lindex $nets end]]
    lappend nets [[$buffer findITerm Y] getNet]
  }
  set taps {}
  set index 0
  foreach {sinks registers} $groups {
    set sum_x 0
    set sum_y 0
    foreach sink $sinks {
      lassign [[$sink getInst] getLocation] sink_x sink_y
      incr sum_x $sink_x
      incr sum_y $sink_y
    }
    set relay_x [expr {$sum_x / [llength $sinks]}]
    set relay_y [expr {$sum_y / [llength $sinks]}]
    # A tap that drives a long wire is a BUFx12, so that a far group does
    # not come out late for its wire alone.
    set tap_master $line_master
    if {[ord::dbu_to_microns [expr {abs($relay_x - $x) + abs($relay_y - $y)}]] > 40} {
      set tap_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
    }
    set tap [new_buffer ${name}_tap_$index $tap_master $x $y [lindex $nets $start]]
    set relay_master [expr {[llength $sinks] > 8 ? "BUFx12_ASAP7_75t_L" : "BUFx8_ASAP7_75t_L"}]
    set relay [new_buffer ${name}_relay_$index [[ord::get_db] findMaster $relay_master] \
      $relay_x $relay_y [[$tap findITerm Y] getNet]]
    foreach sink $sinks {
      $sink disconnect
      $sink connect [[$relay findITerm Y] getNet]
    }
    lappend taps $tap $registers
    incr index
  }
  return [list $nets $taps]
}

proc match_line {port nets taps target} {
  sta::worst_slack_cmd max
  if {$target eq ""} {
    set target [clock_mean $port]
  }
  set arrivals {}
  foreach net [lrange $nets 1 end] {
    lappend arrivals [pin_arrival [[driver_of $net] getInst] A]
  }
  set last [driver_of [lindex $nets end]]
  lappend arrivals [pin_arrival [$last getInst] Y]
  set moved 0
  foreach {tap registers} $taps {
    if {[llength $registers] == 0} {
      continue
    }
    set input [$tap findITerm A]
    set current [lsearch -exact $nets [$input getNet]]
    set want [expr {$target - ([register_mean $registers] - [lindex $arrivals $current])}]
    set best $current
    for {set index 0} {$index < [llength $nets]} {incr index} {
      if {abs([lindex $arrivals $index] - $want) < abs([lindex $arrivals $best] - $want)} {
        set best $index
      }
    }
    # A move must gain 5 ps, so that a tap between two nets stays put.
    if {abs([lindex $arrivals $current] - $want) - abs([lindex $arrivals $best] - $want) > 5} {
      $input disconnect
      $input connect [lindex $nets $best]
      incr moved
    }
  }
  puts "cts: $port target [format %.1f $target] ps, $moved of [expr {[llength $taps] / 2}] taps moved along the line"
  return $moved
}

# Line buffers past the last tap
# Every net but the last also feeds the next line buffer, which is no tap.
proc trim_line {nets} {
  set last 0
  set count [llength $nets]
  for {set index 1} {$index < $count} {incr index} {
    set loads [expr {[llength [[lindex $nets $index] getITerms]] - 1}]
    if {$index < $count - 1} {
      incr loads -1
    }
    if {$loads > 0} {
      set last $index
    }
  }
  for {set index [expr {[llength $nets] - 1}]} {$index > $last} {incr index -1} {
    set net [lindex $nets $index]
    odb::dbInst_destroy [[driver_of $net] getInst]
    odb::dbNet_destroy $net
  }
  return $last
}

proc match_rounds {port line {target ""}} {
  lassign $line nets taps
  for {set round 0} {$round < 3} {incr round} {
    if {[match_line $port $nets $taps $target] == 0} {
      break
    }
    estimate_parasitics -placement
  }
}
