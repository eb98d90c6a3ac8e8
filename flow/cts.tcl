# Clock trees and timing repair at the slow and fast corners
source flow/kit.tcl
source flow/report.tcl
read_db $out/4_1_scan.odb
set ::sdc_test_free 1
read_sdc constraints/$level.sdc
source $platform/setRC.tcl

# Clock wires are routed on M5 and above, not at the platform's average
set_wire_rc -clock -layer M5

set top_layer [dict get {rce_bank M6 rce_top M7} $level]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
# Clock gates may be resized by repair, never added
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFF* DHL* DLL*}
set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "cts: net [$net getName] has no driver"
}

# Macro clock pins off the tree
# The tree builder gives SRAMs a macro tree of their own, clocked well
# before the registers. Their clock pins are taken off before the tree is
# built and hung on the register tree's leaf nearest to them afterwards.
# The banks stay on the top's tree, which launches them early by their own
# insertion delay.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  set sinks {}
  foreach sink [$net getITerms] {
    set sink_inst [$sink getInst]
    if {[string match SDFH* [[$sink_inst getMaster] getName]] && [[$sink getMTerm] getName] eq "CLK"} {
      lappend sinks $sink
    }
  }
  if {[llength $sinks] == 0} {
    error "cts: no register shares the clock net [$net getName] of [$inst getName]"
  }
  lappend macro_clocks $iterm $sinks
  $iterm disconnect
}

# Bank clock pins off the tree
# The tree builder would balance the banks on a macro tree and pad every
# register branch, below its clock gates, to their insertion delay. The banks
# are fed from the root instead, and any delay that balances the two levels
# is put above the gates.
set bank_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rce_bank"} {
    set iterm [$inst findITerm clk]
    lappend bank_clocks $iterm
    $iterm disconnect
  }
}

# Tree
# Gated branches are balanced level by level against the free ones.
# The top's registers go up to 16 to a leaf buffer, about twice what the
# buffer's capacitance limit gives, to save leaf buffers.
set cluster_options {}
if {$level eq "rce_top"} {
  set cluster_options {-sink_clustering_size 16 -sink_clustering_max_diameter 40}
}
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable \
  {*}$cluster_options \
  -balance_levels \
  -repair_clock_nets

# Delay buffers out of the top's tree
# The tree builder pads the top's free and root-gated branches with chains of
# delay buffers that run on every cycle. They are taken out here, and the
# branches are matched further down with one chain at the head of each. The
# builder's option without delay buffers would also give up its split of
# gates and registers into trees of their own.
if {$level eq "rce_top"} {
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
}

# Each macro gets a buffer of its own beside its clock pin, a sibling of the
# leaf buffer that clocks the nearest register of its old net, so it sees the
# registers' latency without the long leaf wire.
foreach {iterm sinks} $macro_clocks {
  set macro [$iterm getInst]
  lassign [$macro getLocation] macro_x macro_y
  set nearest ""
  set nearest_distance 1e18
  foreach sink $sinks {
    lassign [[$sink getInst] getLocation] x y
    set distance [expr {abs($x - $macro_x) + abs($y - $macro_y)}]
    if {$distance < $nearest_distance} {
      set nearest $sink
      set nearest_distance $distance
    }
  }
  set leaf_buffer [[driver_of [$nearest getNet]] getInst]
  set parent_net [[$leaf_buffer findITerm A] getNet]
  set name [string map {\\ {} [ _ ] _ . _} [$macro getName]]
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] clkbuf_macro_$name]
  set box [$iterm getBBox]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $parent_net
  set macro_net [odb::dbNet_create $block clknet_macro_$name]
  $macro_net setSigType CLOCK
  [$buffer findITerm Y] connect $macro_net
  $iterm connect $macro_net
  puts "cts: [$macro getName] clocked beside [$leaf_buffer getName] from [$parent_net getName]"
}

# Legalize the tree
set_placement_padding -global -left 0 -right 0
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Skew trim
# The tree builder pads the free and the root-gated branches with delay
# buffers to meet the branches behind two gates, and overshoots by up to
# 120 ps at SS. A leaf net that arrives late is moved up its chain of
# buffers, never past a clock gate. Early branches are left alone. The
# buffers left without a load are removed at the start of global routing,
# because deleting them here leaves stale pins that crash repair_design.
proc pin_arrival {inst pin_name} {
  set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "name==$pin_name"]
  foreach vertex [$pin vertices] {
    if {$vertex ne "NULL"} {
      set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
      if {$path ne "NULL"} {
        return [expr {[$path arrival] * 1e12}]
      }
    }
  }
  error "cts: no clock arrival at [$inst getName]/$pin_name"
}

proc clock_sinks {block} {
  set sinks {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] || [string match DFF* $master]} {
      lappend sinks [$inst findITerm CLK]
    } elseif {[string match fakeram* $master]} {
      lappend sinks [$inst findITerm clk]
    }
  }
  return $sinks
}

# Clock port that a clock net descends from, through buffers and gates
proc clock_port {net} {
  global port_of_net
  set name [$net getName]
  if {[info exists port_of_net($name)]} {
    return $port_of_net($name)
  }
  set bterms [$net getBTerms]
  if {[llength $bterms] > 0} {
    set port [[lindex $bterms 0] getName]
  } else {
    set driver [[driver_of $net] getInst]
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      set input [$driver findITerm CLK]
    }
    set port [clock_port [$input getNet]]
  }
  set port_of_net($name) $port
  return $port
}

proc median {values} {
  set values [lsort -real $values]
  return [lindex $values [expr {[llength $values] / 2}]]
}

# Median rise arrival at the registers of one clock port
proc register_median {block port} {
  sta::worst_slack_cmd max
  set arrivals {}
  foreach iterm [clock_sinks $block] {
    if {[string match fakeram* [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    if {[clock_port [$iterm getNet]] eq $port} {
      lappend arrivals [pin_arrival [$iterm getInst] [[$iterm getMTerm] getName]]
    }
  }
  return [median $arrivals]
}

proc trim_late_branches {block limit} {
  sta::worst_slack_cmd max
  set arrivals [dict create]
  set by_net [dict create]
  foreach iterm [clock_sinks $block] {
    set arrival [pin_arrival [$iterm getInst] [[$iterm getMTerm] getName]]
    set port [clock_port [$iterm getNet]]
    if {![string match fakeram* [[[$iterm getInst] getMaster] getName]]} {
      dict lappend arrivals $port $arrival
    }
    dict lappend by_net [[$iterm getNet] getName] $arrival
  }
  set targets [dict create]
  dict for {port values} $arrivals {
    set values [lsort -real $values]
    dict set targets $port [median $values]
    puts "cts: $port register clock arrival [format %.1f [lindex $values 0]] to\
[format %.1f [lindex $values end]] ps, median [format %.1f [median $values]] ps"
  }

  set moved 0
  dict for {net_name values} $by_net {
    set net [$block findNet $net_name]
    set target [dict get $targets [clock_port $net]]
    set late [expr {[tcl::mathop::+ {*}$values] / [llength $values] - $target}]
    if {$late < $limit} {
      continue
    }
    set leaf_buffer [[driver_of $net] getInst]
    if {![string match BUF* [[$leaf_buffer getMaster] getName]]} {
      continue
    }
    set input [$leaf_buffer findITerm A]
    set net [$input getNet]
    set start [pin_arrival [[driver_of $net] getInst] [[[driver_of $net] getMTerm] getName]]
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
      set pin [get_pins [$leaf_buffer getName]/A]
      disconnect_pin [get_nets [[$input getNet] getName]] $pin
      connect_pin [get_nets [$best getName]] $pin
      incr moved
      puts "cts: $net_name [format %.0f $late] ps late, [$leaf_buffer getName] moved to [$best getName]"
    }
  }

  puts "cts: $moved leaf nets moved up"
  return $moved
}

# Gate trim
# In the top, the registers of a gate with a large tree below it, or of a
# gate that the branch match delayed too far, come out late as a group. Such
# a gate has its clock pin moved up its chain of buffers.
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
    # A root gate stays where it is, since its enable comes late.
    if {[string match *u_root_gate* $gate_name]} {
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
# net after the clock port's buffer. The
# banks' registers must line up with the top's, so the feed or the top's
# tree gets a chain of delay buffers above every gate, whichever is early.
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

proc bank_latency {} {
  set handle [open build/rce_bank/rce_bank_ss.latency]
  set latency [string trim [read $handle]]
  close $handle
  return $latency
}

proc pin_mean_arrival {iterms} {
  sta::worst_slack_cmd max
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [pin_arrival [$iterm getInst] [[$iterm getMTerm] getName]]}]
  }
  return [expr {$sum / [llength $iterms]}]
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
    set side_buffer [new_buffer clkbuf_bank_feed_$side $buffer_master $side_x $centre_y $feed_net]
    set side_net [[$side_buffer findITerm Y] getNet]
    foreach iterm $iterms {
      set bank [$iterm getInst]
      set box [$iterm getBBox]
      set buffer [new_buffer clkbuf_bank_[string map {. _} [$bank getName]] $buffer_master \
        [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $side_net]
      $iterm connect [[$buffer findITerm Y] getNet]
    }
  }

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
      insert_delay delaybuf_bank_${round} $count [driver_of $root_net] [list [$feed findITerm A]]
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
# In the top, the free registers, the registers behind the root gate alone
# and the free gates' registers come out well before those behind a stage
# gate. Each of these branches gets one chain of delay buffers at its head,
# and so do the stage gates that come out early, per clock net. The gate
# trim below then takes back the gates that end up late. The chains use
# BUFx4, which costs a third of the BUFx12's power for about the same delay
# between buffers that stand together.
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

if {$level eq "rce_top"} {
  set root_gate ""
  foreach inst [$block getInsts] {
    if {[string match *u_root_gate* [$inst getName]] && [string match ICG* [[$inst getMaster] getName]]} {
      set root_gate $inst
    }
  }
  set gate_net [[$root_gate findITerm GCLK] getNet]
  for {set round 0} {$round < 2} {incr round} {
    set target [register_median $block clk]
    set branches {}
    set gates {}
    foreach {load registers} [register_branches $root_net gates] {
      lappend branches [list $load] $registers
    }
    set free_gates {}
    foreach gate $gates {
      if {[$gate getInst] ne $root_gate} {
        lappend free_gates $gate
      }
    }
    set gates {}
    foreach {load registers} [register_branches $gate_net gates] {
      lappend branches [list $load] $registers
    }
    set early_gates {}
    foreach gate $gates {
      set mean [register_mean [gate_registers [$gate getInst]]]
      if {$mean ne "" && $target - $mean >= 25} {
        lappend early_gates $gate
      }
    }
    lappend branches {*}[gate_branches $early_gates] {*}[gate_branches $free_gates]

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
}

# Trim rounds
# Leaves in the bank, gates in the top. In the top's wide tree the upper nets
# are far from the leaf buffers, and moving leaves onto them made other
# branches later.
if {$level eq "rce_top"} {
  for {set round 0} {$round < 2} {incr round} {
    if {[trim_late_gates $block 25] == 0} {
      break
    }
    estimate_parasitics -placement
  }
}
set trim_rounds [dict get {rce_bank 3 rce_top 0} $level]
for {set round 0} {$round < $trim_rounds} {incr round} {
  if {[trim_late_branches $block 25] == 0} {
    break
  }
  estimate_parasitics -placement
}

# Constraints again on the built tree: the port budgets follow the mean
# clock arrival at the registers
set ::clock_tree_built 1
read_sdc constraints/$level.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage 5_cts_before_repair

# Repair, setup first
# A bank keeps 10 ps of hold margin, which is what a block loses in flat
# timing. The top keeps 4 ps: most of its scan shift paths sit 5 to 10 ps
# above zero, and a 10 ps margin had hold buffers on 6,700 endpoints.
set hold_margin {rce_bank 10 rce_top 4}
repair_design
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_timing -hold -hold_margin [dict get $hold_margin $level] -max_buffer_percent 40
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_stage 5_cts
global_connect
write_db $out/5_cts.odb
