# Floorplan and scan targets of the placed level
source flow/kit.tcl
read_db $out/4_place.odb
if {[info exists ::env(CHECK_CASE)]} {
  source $::env(CHECK_CASE)
}

set block [ord::get_db_block]
set failures 0
proc verdict {ok item detail} {
  global failures
  if {$ok} {
    puts "PASS $item: $detail"
  } else {
    puts "FAIL $item: $detail"
    incr failures
  }
}
proc um {value} {
  return [ord::dbu_to_microns $value]
}
proc bbox {inst} {
  set box [$inst getBBox]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
proc macros_of {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -dictionary -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} $found]
}
lassign [ord::get_die_area] die_x0 die_y0 die_x1 die_y1
lassign [ord::get_core_area] core_x0 core_y0 core_x1 core_y1

# Targets of the specification and the flow
# The routed bank holds 56% (cells, taps and macros over the core). From
# placement to routing the cells grow by the tree, hold buffers at the macro
# pins and timing repair, about 16% of the placed cell area, so the placed
# cell area is projected by that factor and held within 2 points of 56%.
set growth 1.16
set targets [dict get {
  rce_bank {top_layer M6 supply_layer M6 utilization 56.0 chains 4 halo 2.0}
  rce_top {top_layer M7 supply_layer M9 utilization {} chains 4 halo 2.0}
} $level]
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer [dict get $targets top_layer]] getRoutingLevel]

# Legal placement
set placement_errors [catch {check_placement -verbose} message]
verdict [expr {!$placement_errors}] placement "check_placement [expr {$placement_errors ? $message : "clean"}]"

set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
verdict [expr {$unplaced == 0}] placement/all "$unplaced instances unplaced"

# Macros inside the core, on the grid, apart
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  lassign [bbox $inst] x0 y0 x1 y1
  set inside [expr {$x0 >= $core_x0 - 1e-6 && $y0 >= $core_y0 - 1e-6 && $x1 <= $core_x1 + 1e-6 && $y1 <= $core_y1 + 1e-6}]
  verdict $inside macros/inside "[$inst getName] at ($x0 $y0) ($x1 $y1)"
  lassign [$inst getLocation] lx ly
  verdict [expr {$lx % 1 == 0 && $ly % 1 == 0 && [$inst isFixed]}] macros/fixed "[$inst getName] [$inst getPlacementStatus]"
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    lassign [bbox [lindex $macros $i]] ax0 ay0 ax1 ay1
    lassign [bbox [lindex $macros $j]] bx0 by0 bx1 by1
    set overlap [expr {min($ax1, $bx1) - max($ax0, $bx0) > 1e-6 && min($ay1, $by1) - max($ay0, $by0) > 1e-6}]
    if {$overlap} {
      verdict 0 macros/overlap "[[lindex $macros $i] getName] and [[lindex $macros $j] getName]"
    }
  }
}

# Keep-out around every macro
set halo [dict get $targets halo]
set intruders {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  lassign [bbox $inst] x0 y0 x1 y1
  foreach macro $macros {
    lassign [bbox $macro] mx0 my0 mx1 my1
    if {$x1 > $mx0 - $halo + 1e-6 && $x0 < $mx1 + $halo - 1e-6 && $y1 > $my0 - $halo + 1e-6 && $y0 < $my1 + $halo - 1e-6} {
      lappend intruders [$inst getName]
    }
  }
}
verdict [expr {[llength $intruders] == 0}] macros/halo \
  "[llength $intruders] cells within $halo um of a macro [lrange $intruders 0 4]"

# Supplies
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set expected [dict get {POWER VDD GROUND VSS} $type]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict [expr {[llength $loose] == 0}] grid/connect "[llength $loose] supply pins off VDD/VSS [lrange $loose 0 4]"
foreach net {VDD VSS} {
  set grid_errors [catch {check_power_grid -net $net} message]
  verdict [expr {!$grid_errors}] grid/$net "check_power_grid [expr {$grid_errors ? $message : "connected"}]"
}

# Routing layers
set max_level [$block getMaxRoutingLayer]
verdict [expr {$max_level == $top_level}] layers/setting \
  "signal routing up to level $max_level, allowed [dict get $targets top_layer]"
set high_pins {}
set supply_pins {}
foreach bterm [$block getBTerms] {
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {$supply && [$layer getName] ne [dict get $targets supply_layer]} {
        lappend supply_pins "[$bterm getName]:[$layer getName]"
      }
      if {!$supply && [$layer getRoutingLevel] > $top_level} {
        lappend high_pins "[$bterm getName]:[$layer getName]"
      }
    }
  }
}
verdict [expr {[llength $high_pins] == 0}] layers/pins "[llength $high_pins] signal pins above [dict get $targets top_layer] [lrange $high_pins 0 4]"
verdict [expr {[llength $supply_pins] == 0}] layers/supply \
  "[llength $supply_pins] supply pin shapes off [dict get $targets supply_layer] [lrange [lsort -unique $supply_pins] 0 4]"
set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  foreach shape [$wire getShapes] {
    if {[[$shape getTechLayer] getRoutingLevel] > $top_level} {
      incr high_wires
    }
  }
}
verdict [expr {$high_wires == 0}] layers/wires "$high_wires signal wire shapes above [dict get $targets top_layer]"

# Utilization and Vt mix
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE CORE_SPACER}} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
}
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set placed [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
set projected [expr {100.0 * ($growth * $cell_area + $tap_area + $macro_area) / $core_area}]
set figures [format "cells %.0f um2, taps %.0f um2, macros %.0f um2, core %.0f um2: placed %.1f%%, routed %.1f%% projected" \
  $cell_area $tap_area $macro_area $core_area $placed $projected]
set target [dict get $targets utilization]
if {$target eq ""} {
  puts "NOTE utilization: $figures (no target at this level)"
} else {
  verdict [expr {abs($projected - $target) <= 2.0}] utilization "$figures, target $target%"
}
set slvt_share [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]
verdict [expr {$slvt_share <= 25.0}] vt_mix [format "SLVT %.1f%% of %d cells (at most 25%%)" $slvt_share $cells]

# Scan
set plain {}
set scan_flops {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(DFF|SDFL|DHL|DLL)} $name]} {
    lappend plain [$inst getName]
  } elseif {[string match SDFH* $name]} {
    lappend scan_flops $inst
  }
}
verdict [expr {[llength $plain] == 0}] scan/flops \
  "[llength $scan_flops] scan flops, [llength $plain] without scan [lrange $plain 0 4]"
# A net seen through the buffers that placement put on it
proc source_net {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  return $net
}
set unstitched 0
foreach flop $scan_flops {
  if {[source_net [[$flop findITerm SI] getNet]] eq [source_net [[$flop findITerm D] getNet]]} {
    incr unstitched
  }
}
# Chains are stitched by location after placement. Until then every SI is
# tied to its own D and the chains are reported as a note. A partly stitched
# level fails.
if {$unstitched == [llength $scan_flops]} {
  puts "NOTE scan/chains: not yet stitched ($unstitched flops with SI on their own D)"
} else {
  verdict [expr {$unstitched == 0}] scan/chains "$unstitched of [llength $scan_flops] flops left out of the chains"
  set chains 0
  foreach bterm [$block getBTerms] {
    if {[string match {scan_in*} [$bterm getName]] && [$bterm getNet] ne "NULL" && [llength [[$bterm getNet] getITerms]]} {
      incr chains
    }
  }
  verdict [expr {$chains == [dict get $targets chains]}] scan/count "$chains chains driven from scan_in, [dict get $targets chains] planned"
}

# Level floorplans
proc edge_of {bterm} {
  global die_x0 die_y0 die_x1 die_y1
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x0 [um [$box xMin]]
  set y0 [um [$box yMin]]
  set x1 [um [$box xMax]]
  set y1 [um [$box yMax]]
  set layer [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer]
  foreach {edge hit} [list west [expr {abs($x0 - $die_x0) < 1e-3}] east [expr {abs($x1 - $die_x1) < 1e-3}] \
                           south [expr {abs($y0 - $die_y0) < 1e-3}] north [expr {abs($y1 - $die_y1) < 1e-3}]] {
    if {$hit} {
      return [list $edge [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] [$layer getName]]
    }
  }
  return [list inside [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] [$layer getName]]
}
proc signal_bterms {block} {
  return [lmap bterm [$block getBTerms] {expr {[$bterm getSigType] in {POWER GROUND} ? [continue] : $bterm}}]
}

if {$level eq "rce_bank"} {
  # Tag macros: two facing pairs along the north edge
  set tags [macros_of $block fakeram_256x128]
  verdict [expr {[llength $tags] == 4}] bank/tag_macros "[llength $tags] tag macros"
  if {[llength $tags] == 4} {
    set orients [lmap inst $tags {$inst getOrient}]
    verdict [expr {$orients eq {MY R0 MY R0}}] bank/tag_orient "orientations $orients, planned MY R0 MY R0 (pins face the datapath columns)"
    set boxes [lmap inst $tags {bbox $inst}]
    set flush [lmap box $boxes {expr {$core_y1 - [lindex $box 3] < 0.1}}]
    verdict [expr {$flush eq {1 1 1 1}}] bank/tag_north "flush with the north core edge: $flush"
    set column_a [expr {[lindex $boxes 1 0] - [lindex $boxes 0 2]}]
    set column_b [expr {[lindex $boxes 3 0] - [lindex $boxes 2 2]}]
    set back [expr {[lindex $boxes 2 0] - [lindex $boxes 1 2]}]
    verdict [expr {$column_a >= 20 && $column_b >= 20 && abs($column_a - $column_b) < 1.0 && $back < 1.0}] bank/tag_columns \
      [format "datapath columns %.2f and %.2f um, macros 1 and 2 %.2f um apart" $column_a $column_b $back]
    set plru [macros_of $block fakeram7_64x28]
    if {[llength $plru] == 1} {
      lassign [bbox [lindex $plru 0]] px0 py0 px1 py1
      set tag_bottom [lindex $boxes 0 1]
      verdict [expr {$py1 <= $tag_bottom + 1e-3 && $py0 >= $core_y0 + 10.0}] bank/plru \
        [format "PLRU macro in the band below the tag macros at y %.2f to %.2f" $py0 $py1]
    } else {
      verdict 0 bank/plru "[llength $plru] PLRU macros"
    }
  }

  # Pin window on the south edge, M5
  set off {}
  set xs {}
  foreach bterm [signal_bterms $block] {
    lassign [edge_of $bterm] edge x y layer
    if {$edge ne "south" || $layer ne "M5"} {
      lappend off "[$bterm getName]:$edge:$layer"
    }
    lappend xs $x
  }
  verdict [expr {[llength $off] == 0}] bank/pin_side "[llength $off] pins off the south edge or M5 [lrange $off 0 4]"
  set window [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set centre [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2}]
  set die_centre [expr {($die_x0 + $die_x1) / 2}]
  verdict [expr {$window <= 60.0 && abs($centre - $die_centre) <= 5.0}] bank/pin_window \
    [format "window %.1f um wide (at most 60), centred %.1f um from the edge's middle" $window [expr {$centre - $die_centre}]]
}

if {$level eq "rce_top"} {
  # Banks around the spine
  set banks [macros_of $block rce_bank]
  verdict [expr {[llength $banks] == 4}] top/banks "[llength $banks] banks"
  if {[llength $banks] == 4} {
    set orients [lmap inst $banks {$inst getOrient}]
    verdict [expr {$orients eq {R0 MY MX R180}}] top/bank_orient "orientations $orients, planned R0 MY MX R180"
    set boxes [lmap inst $banks {bbox $inst}]
    set die_cx [expr {($die_x0 + $die_x1) / 2}]
    set die_cy [expr {($die_y0 + $die_y1) / 2}]
    set quadrants [lmap box $boxes {
      lassign $box x0 y0 x1 y1
      string cat [expr {($y0 + $y1) / 2 > $die_cy ? "N" : "S"}] [expr {($x0 + $x1) / 2 > $die_cx ? "E" : "W"}]
    }]
    verdict [expr {$quadrants eq {NW NE SW SE}}] top/bank_places "quadrants $quadrants, planned NW NE SW SE"
    set north_channel [expr {[lindex $boxes 1 0] - [lindex $boxes 0 2]}]
    set south_channel [expr {[lindex $boxes 3 0] - [lindex $boxes 2 2]}]
    verdict [expr {$north_channel > 0 && $north_channel <= 10.0 && $south_channel > 0 && $south_channel <= 10.0}] top/channels \
      [format "channels %.3f and %.3f um (at most 10)" $north_channel $south_channel]
    set spine_y0 [expr {max([lindex $boxes 2 3], [lindex $boxes 3 3])}]
    set spine_y1 [expr {min([lindex $boxes 0 1], [lindex $boxes 1 1])}]
    set spine [expr {$spine_y1 - $spine_y0}]
    verdict [expr {$spine >= 70.0 && $spine <= 80.0}] top/spine [format "spine %.2f um (about 75)" $spine]

    # Stream macros facing across the detector in the spine centre
    set streams [macros_of $block fakeram7_64x256]
    if {[llength $streams] == 2} {
      set stream_boxes [lmap inst $streams {bbox $inst}]
      set stream_orients [lmap inst $streams {$inst getOrient}]
      set west_first [expr {[lindex $stream_boxes 0 0] < [lindex $stream_boxes 1 0]}]
      set in_spine 1
      foreach box $stream_boxes {
        if {[lindex $box 1] < $spine_y0 || [lindex $box 3] > $spine_y1} {
          set in_spine 0
        }
      }
      set middle [expr {([lindex $stream_boxes 0 2] + [lindex $stream_boxes 1 0]) / 2}]
      verdict [expr {$west_first && $stream_orients eq {MY R0} && $in_spine && abs($middle - $die_cx) <= 10.0}] top/stream_macros \
        [format "orientations %s, in the spine %d, detector centred %.1f um from the die's middle" $stream_orients $in_spine [expr {$middle - $die_cx}]]
    } else {
      verdict 0 top/stream_macros "[llength $streams] stream macros"
    }

    # Pin sides
    set sides {
      lookup_* west resp_* west winv_* west fread_* east fill_* east
      ahb_* north hclk north hresetn north test_mode north scan_en north scan_in* north
      scan_out* north mbist_* north clk north rst_n north
    }
    set off {}
    foreach bterm [signal_bterms $block] {
      set name [$bterm getName]
      lassign [edge_of $bterm] edge x y layer
      set planned ""
      foreach {pattern side} $sides {
        if {[string match $pattern $name]} {
          set planned $side
          break
        }
      }
      if {$edge ne $planned} {
        lappend off "$name:$edge"
      } elseif {$edge in {west east} && ($y < $spine_y0 || $y > $spine_y1)} {
        lappend off "$name:outside_spine"
      } elseif {$name eq "clk" && ($x < [lindex $boxes 0 2] || $x > [lindex $boxes 1 0])} {
        lappend off "$name:outside_channel"
      }
    }
    verdict [expr {[llength $off] == 0}] top/pin_sides "[llength $off] pins off their planned side [lrange $off 0 4]"
  }
}

puts "check_floorplan $level: $failures failed"
if {$failures} {
  exit 1
}
