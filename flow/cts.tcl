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

# Steps of each level: the free branch of the bank; delay buffers out, bank
# feed, branch match and gate trim in the top
source flow/cts_line.tcl
source flow/cts_[string map {rce_ {}} $level].tcl

# Leaf trim rounds in the bank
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
# TRIAL_STOP keeps the built tree for a look before repair, and stops.
if {[info exists ::env(TRIAL_STOP)]} {
  write_db $out/5_cts_tree.odb
  exit
}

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
