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

# Tree
# Gated branches are balanced level by level against the free ones.
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable \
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
      set path [sta::vertex_worst_arrival_path $vertex max]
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

proc median {values} {
  set values [lsort -real $values]
  return [lindex $values [expr {[llength $values] / 2}]]
}

proc trim_late_branches {block limit} {
  sta::worst_slack_cmd max
  set arrivals {}
  set by_net [dict create]
  foreach iterm [clock_sinks $block] {
    set arrival [pin_arrival [$iterm getInst] [[$iterm getMTerm] getName]]
    if {![string match fakeram* [[[$iterm getInst] getMaster] getName]]} {
      lappend arrivals $arrival
    }
    dict lappend by_net [[$iterm getNet] getName] $arrival
  }
  set target [median $arrivals]
  puts "cts: register clock arrival [format %.1f [lindex [lsort -real $arrivals] 0]] to\
[format %.1f [lindex [lsort -real $arrivals] end]] ps, median [format %.1f $target] ps"

  set moved 0
  dict for {net_name values} $by_net {
    set late [expr {[tcl::mathop::+ {*}$values] / [llength $values] - $target}]
    if {$late < $limit} {
      continue
    }
    set leaf_buffer [[driver_of [$block findNet $net_name]] getInst]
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

for {set round 0} {$round < 3} {incr round} {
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
# The hold margin of 10 ps is what a block loses in flat timing.
repair_design
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_timing -hold -hold_margin 10 -max_buffer_percent 40
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_stage 5_cts
global_connect
write_db $out/5_cts.odb
