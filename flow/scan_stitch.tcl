# Scan chains stitched by location on the placed level
source flow/kit.tcl
read_db $out/4_place.odb

set block [ord::get_db_block]
set db [ord::get_db]
set port_buffer [$db findMaster BUFx4_ASAP7_75t_R]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
               [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Clock domain of a flop: its CLK traced back through clock gates and
# buffers to a clock port
proc clock_root {flop} {
  set net [[$flop findITerm CLK] getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set net [[$inst findITerm $input] getNet]
  }
  error "scan_stitch: no clock port behind [$flop getName]"
}

# Nearest clock gate above a flop, or the clock port of an ungated flop
proc clock_gate {flop} {
  set net [[$flop findITerm CLK] getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  error "scan_stitch: no clock gate or port behind [$flop getName]"
}

# Position in keyed of the flop nearest to x y
proc nearest {x y keyed} {
  set best 0
  set best_distance 1e18
  set i 0
  foreach item $keyed {
    set distance [expr {abs([lindex $item 0] - $x) + abs([lindex $item 1] - $y)}]
    if {$distance < $best_distance} {
      set best $i
      set best_distance $distance
    }
    incr i
  }
  return $best
}

# Greedy walk through the keyed flops, each step to the nearest one left
proc nearest_walk {x y keyed} {
  set walk {}
  while {[llength $keyed] > 0} {
    set best [nearest $x $y $keyed]
    set item [lindex $keyed $best]
    lassign $item x y
    lappend walk $item
    set keyed [lreplace $keyed $best $best]
  }
  return $walk
}

# A walk from x y shortened by reversing stretches of it (2-opt) while any
# reversal helps. The greedy walk leaves stragglers for its last steps,
# which put hops of up to 85 um on the weak scan flop outputs.
proc untangle {x y walk} {
  set points [linsert $walk 0 [list $x $y {}]]
  set count [llength $points]
  set improved 1
  while {$improved} {
    set improved 0
    for {set i 0} {$i < $count - 2} {incr i} {
      lassign [lindex $points $i] ax ay
      lassign [lindex $points [expr {$i + 1}]] bx by
      for {set j [expr {$i + 2}]} {$j < $count} {incr j} {
        lassign [lindex $points $j] cx cy
        set old [expr {abs($ax - $bx) + abs($ay - $by)}]
        set new [expr {abs($ax - $cx) + abs($ay - $cy)}]
        if {$j + 1 < $count} {
          lassign [lindex $points [expr {$j + 1}]] dx dy
          set old [expr {$old + abs($cx - $dx) + abs($cy - $dy)}]
          set new [expr {$new + abs($bx - $dx) + abs($by - $dy)}]
        }
        if {$new < $old - 1e-6} {
          set points [lreplace $points [expr {$i + 1}] $j {*}[lreverse [lrange $points [expr {$i + 1}] $j]]]
          lassign [lindex $points [expr {$i + 1}]] bx by
          set improved 1
        }
      }
    }
  }
  return [lmap point [lrange $points 1 end] {lindex $point 2}]
}

# Flop that a net reaches through at most two gates (the synchronous reset
# of a synchronizer puts one between its stages)
proc next_flop {net {depth 0}} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "D"} {
      return $inst
    }
  }
  if {$depth >= 2} {
    return NULL
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        set through [next_flop [$output getNet] [expr {$depth + 1}]]
        if {$through ne "NULL"} {
          return $through
        }
      }
    }
  }
  return NULL
}

# Scan flops by domain
# A synchronizer's first stage is kept out of the location order and put
# right ahead of its second stage, so that no chain ends on it and its output
# feeds only the next flop.
set domains {}
set first_stages {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {[regexp {(^|\.)meta(\\?\[\d+\\?\])?_reg$} [$inst getName]]} {
    set second [next_flop [[$inst findITerm QN] getNet]]
    if {$second eq "NULL"} {
      error "scan_stitch: synchronizer stage [$inst getName] feeds no flop"
    }
    dict set first_stages [$second getName] $inst
    continue
  }
  dict lappend domains [clock_root $inst] $inst
}
dict for {domain flops} $domains {
  puts "scan_stitch: [llength $flops] flops on $domain"
}
puts "scan_stitch: [dict size $first_stages] synchronizer first stages"

# Loop through a strip
# The strip's flops are split at their x median. The loop runs away from
# the scan pins through one half and back through the other, in bands of
# 2.16 um (eight rows) walked in alternate directions, so both ends lie on
# the pins' side. The chain visits the gate groups along it.
proc band_order {keyed ascending} {
  set order [expr {$ascending ? "-increasing" : "-decreasing"}]
  set bands {}
  foreach item $keyed {
    lassign $item x y flop
    dict lappend bands [expr {int(floor($y / 2.16))}] [list $x $flop]
  }
  set result {}
  set reverse 0
  foreach band [lsort -integer $order [dict keys $bands]] {
    set row [lmap item [lsort -real -index 0 [dict get $bands $band]] {lindex $item 1}]
    lappend result {*}[expr {$reverse ? [lreverse $row] : $row}]
    set reverse [expr {!$reverse}]
  }
  return $result
}

proc loop_order {keyed pins_north} {
  set by_x [lsort -real -index 0 $keyed]
  set half [expr {[llength $by_x] / 2}]
  return [concat \
    [band_order [lrange $by_x 0 [expr {$half - 1}]] [expr {!$pins_north}]] \
    [band_order [lrange $by_x $half end] $pins_north]]
}

proc pin_centre {block name} {
  set box [[$block findBTerm $name] getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
               [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Chains of each level: scan port index and clock domain
# The top's bank chains run through the bank pins and are stitched in the
# bank.
set chain_plan [dict get {
  rce_bank {0 clk 1 clk 2 clk 3 clk}
  rce_top {16 clk 17 clk 18 clk 19 hclk}
} $level]
set chain_domains {}
foreach {index domain} $chain_plan {
  dict lappend chain_domains $domain $index
}
if {[lsort [dict keys $chain_domains]] ne [lsort [dict keys $domains]]} {
  error "scan_stitch: domains [dict keys $domains] found, [dict keys $chain_domains] planned"
}

# Strips of equal count, one a chain
# A shift between flops on different clock gates crosses two unshared
# branches of the tree, and most such hops needed a hold buffer at FF. The
# flops of one gate are therefore kept together. The domain is sorted by the
# mean x of each gate's flops before it is cut, so a gate's flops go to two
# chains only at a strip boundary.
set chains {}
dict for {domain indices} $chain_domains {
  set groups {}
  foreach flop [dict get $domains $domain] {
    dict lappend groups [clock_gate $flop] [list {*}[centre $flop] $flop]
  }
  set keyed {}
  set gate_of {}
  set item_of {}
  dict for {gate members} $groups {
    set mean_x [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 0}]] / [llength $members]}]
    foreach member $members {
      lappend keyed [list {*}$member $mean_x]
      dict set gate_of [lindex $member 2] $gate
      dict set item_of [lindex $member 2] $member
    }
  }
  set keyed [lsort -real -index 3 [lsort -real -index 0 $keyed]]
  set count [llength $indices]
  set total [llength $keyed]
  set ys [lsort -real [lmap item $keyed {lindex $item 1}]]
  set median_y [lindex $ys [expr {$total / 2}]]
  for {set strip 0} {$strip < $count} {incr strip} {
    set index [lindex $indices $strip]
    set first [expr {$strip * $total / $count}]
    set last [expr {($strip + 1) * $total / $count - 1}]
    set strip_items [lrange $keyed $first $last]
    lassign [pin_centre $block scan_in\[$index\]] x y
    lassign [pin_centre $block scan_out\[$index\]] out_x out_y
    set pins_north [expr {$y > $median_y}]

    # Gate groups in the order of their mean position on the loop
    set members {}
    set positions {}
    set position 0
    foreach flop [loop_order $strip_items $pins_north] {
      set gate [dict get $gate_of $flop]
      dict lappend members $gate [dict get $item_of $flop]
      dict lappend positions $gate [incr position]
    }
    set gates [lmap item [lsort -real -index 1 [lmap {gate values} $positions {
      list $gate [expr {double([tcl::mathop::+ {*}$values]) / [llength $values]}]
    }]] {lindex $item 0}]

    # The groups of the flops nearest to scan_in and scan_out go first and
    # last, because a spread group can put its nearest flop far from the pin
    # and the port paths have a core-cycle budget.
    set first_gate [dict get $gate_of [lindex $strip_items [nearest $x $y $strip_items] 2]]
    set last_gate [dict get $gate_of [lindex $strip_items [nearest $out_x $out_y $strip_items] 2]]
    set gates [linsert [lsearch -all -inline -not -exact $gates $first_gate] 0 $first_gate]
    if {$last_gate ne $first_gate} {
      set gates [lsearch -all -inline -not -exact $gates $last_gate]
      lappend gates $last_gate
    }

    # Each group walked from the end of the one before, the first from
    # scan_in, and the last back from scan_out
    set ordered {}
    foreach gate $gates {
      if {$gate eq $last_gate && $gate ne $first_gate} {
        set walk [lreverse [untangle $out_x $out_y [nearest_walk $out_x $out_y [dict get $members $gate]]]]
      } else {
        set walk [untangle $x $y [nearest_walk $x $y [dict get $members $gate]]]
      }
      foreach flop $walk {
        if {[dict exists $first_stages [$flop getName]]} {
          lappend ordered [dict get $first_stages [$flop getName]]
        }
        lappend ordered $flop
      }
      lassign [centre [lindex $ordered end]] x y
    }
    dict set chains $index $ordered
  }
}

# Port buffers
# The scan ports were unread or tied low until now. Each gets its own
# buffer, placed at the chain's end flop and legalized below.
proc new_buffer {block master name location} {
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $inst
}

proc flop_location {flop} {
  return [$flop getLocation]
}

set stitched 0
dict for {index ordered} $chains {
  set in_name scan_in\[$index\]
  set out_name scan_out\[$index\]

  # scan_in to the first flop
  set in_bterm [$block findBTerm $in_name]
  set in_net [$in_bterm getNet]
  if {$in_net eq "NULL" || [llength [$in_net getITerms]] > 0} {
    error "scan_stitch: $in_name is not an unread port"
  }
  set buffer [new_buffer $block $port_buffer scan_in_buffer_$index [flop_location [lindex $ordered 0]]]
  [$buffer findITerm A] connect $in_net
  set shift_net [odb::dbNet_create $block scan_in_buffered_$index]
  [$buffer findITerm Y] connect $shift_net

  # Flop to flop, each SI from the QN before it
  foreach flop $ordered {
    [$flop findITerm SI] connect $shift_net
    set shift_net [[$flop findITerm QN] getNet]
    incr stitched
  }

  # Last flop to scan_out
  set out_bterm [$block findBTerm $out_name]
  set tie_net [$out_bterm getNet]
  $out_bterm disconnect
  set out_net [odb::dbNet_create $block scan_out_buffered_$index]
  $out_bterm connect $out_net
  set buffer [new_buffer $block $port_buffer scan_out_buffer_$index [flop_location [lindex $ordered end]]]
  [$buffer findITerm A] connect $shift_net
  [$buffer findITerm Y] connect $out_net

  # Tie cells left with no load
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    if {[string match TIE* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
    }
  }
  puts "scan_stitch: chain $index, $in_name to $out_name, [llength $ordered] flops"
}

# Every scan flop is on a chain
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
if {$stitched != $scan_flops} {
  error "scan_stitch: $stitched of $scan_flops scan flops stitched"
}

# Chain order for the shift simulation
# SDFH has only QN, so every flop inverts the shifted value. Position 1 is
# the flop next to scan_in.
set handle [open $out/chains.txt w]
puts $handle "# chain position instance clock (netlist names; every stage inverts, SI to QN)"
dict for {index ordered} $chains {
  set position 0
  foreach flop $ordered {
    incr position
    puts $handle "$index $position [string map {\\ {}} [$flop getName]] [clock_root $flop]"
  }
}
close $handle

# Legalize the new buffers
global_connect
detailed_placement
check_placement -verbose

write_db $out/4_1_scan.odb
