# One detailed route of a post-route stage (driven by flow/eco_tries.tcl)
source flow/kit.tcl
source flow/report.tcl
read_db $::env(ECO_PLACED)
set prefix [file rootname $::env(ECO_OUT)]
set top_layer [dict get {rce_bank M6 rce_top M7} $level]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set block [ord::get_db_block]
set try $::env(ECO_TRY)

# Wires removed
# ECO_ROUTE_MODE=changed keeps every wire but those of the nets listed in
# the stage's torn list (the changed nets have none already). ECO_ROUTE_MODE=all
# removes every signal wire.
set torn 0
if {$::env(ECO_ROUTE_MODE) eq "all"} {
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net getSigType] ni {POWER GROUND} && $wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr torn
    }
  }
} else {
  set handle [open ${prefix}_torn.txt]
  foreach name [split [read $handle] \n] {
    set net [$block findNet $name]
    if {$name ne "" && $net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr torn
    }
  }
  close $handle
}

# Kept wires held as special wiring
# In its incremental mode the router still reads every kept net in each of
# its regions: on the bank its first iteration took 20 minutes at 4 threads
# for 1,244 changed nets, and kept nets beside the new cells left some 700
# M1 and M2 spacing markers that it may not clear before its fourth. Each
# kept net is therefore made special for the route, its wire detached and
# its shapes copied as special wiring, so that the router reads them as
# fixed metal and routes only the nets without wires. A kept net with
# metal on M1 or M2 over a cell on the stage's cell list (new, moved or
# resized cells, and cells that the router found without pin access) loses
# its wire instead. The wires are put back after the route.
proc wire_shapes {wire} {
  set shapes {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set rule NULL
  set previous {}
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $::odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
                      $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
      set previous {}
      set rule NULL
    } elseif {$opcode == $::odb::dbWireDecoder_RULE} {
      set rule [$decoder getRule]
    } elseif {$opcode == $::odb::dbWireDecoder_POINT || $opcode == $::odb::dbWireDecoder_POINT_EXT} {
      set layer [$decoder getLayer]
      set width [$layer getWidth]
      if {$rule ne "NULL" && [[$rule getLayer] getName] eq [$layer getName]} {
        set width [$rule getWidth]
      }
      if {$opcode == $::odb::dbWireDecoder_POINT} {
        lassign [$decoder getPoint] x y
        set extension [expr {$width / 2}]
      } else {
        lassign [$decoder getPoint_ext] x y extension
      }
      if {$previous ne ""} {
        lassign $previous x0 y0 extension0
        set half [expr {$width / 2}]
        if {$x0 == $x} {
          if {$y0 <= $y} {
            lappend shapes [list layer $layer [expr {$x - $half}] [expr {$y0 - $extension0}] \
              [expr {$x + $half}] [expr {$y + $extension}]]
          } else {
            lappend shapes [list layer $layer [expr {$x - $half}] [expr {$y - $extension}] \
              [expr {$x + $half}] [expr {$y0 + $extension0}]]
          }
        } elseif {$x0 <= $x} {
          lappend shapes [list layer $layer [expr {$x0 - $extension0}] [expr {$y - $half}] \
            [expr {$x + $extension}] [expr {$y + $half}]]
        } else {
          lappend shapes [list layer $layer [expr {$x - $extension}] [expr {$y - $half}] \
            [expr {$x0 + $extension0}] [expr {$y + $half}]]
        }
      }
      set previous [list $x $y $extension]
    } elseif {$opcode == $::odb::dbWireDecoder_VIA || $opcode == $::odb::dbWireDecoder_TECH_VIA} {
      if {$opcode == $::odb::dbWireDecoder_VIA} {
        set via [$decoder getVia]
      } else {
        set via [$decoder getTechVia]
      }
      lassign $previous x y
      set box [$via getBBox]
      lappend shapes [list via $via [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] $x $y]
    } elseif {$opcode == $::odb::dbWireDecoder_RECT} {
      # The patch's offsets follow its opcode in the wire's data, since the
      # decoder's own getRect needs integer references that Tcl cannot pass.
      lassign $previous x y
      set index [$decoder getJunctionId]
      lassign [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}] dx1 dy1 dx2 dy2
      lappend shapes [list layer [$decoder getLayer] [expr {$x + $dx1}] [expr {$y + $dy1}] \
        [expr {$x + $dx2}] [expr {$y + $dy2}]]
    }
  }
  return $shapes
}

set bin [ord::microns_to_dbu 2.0]
set bloat [ord::microns_to_dbu 0.1]
set cell_bins [dict create]
if {$::env(ECO_ROUTE_MODE) ne "all"} {
  set handle [open ${prefix}_cells.txt]
  foreach name [split [read $handle] \n] {
    set inst [$block findInst $name]
    if {$name eq "" || $inst eq "NULL"} {
      continue
    }
    set box [$inst getBBox]
    set cell [list [expr {[$box xMin] - $bloat}] [expr {[$box yMin] - $bloat}] \
      [expr {[$box xMax] + $bloat}] [expr {[$box yMax] + $bloat}]]
    lassign $cell x1 y1 x2 y2
    for {set i [expr {$x1 / $bin}]} {$i <= $x2 / $bin} {incr i} {
      for {set j [expr {$y1 / $bin}]} {$j <= $y2 / $bin} {incr j} {
        dict lappend cell_bins $i,$j $cell
      }
    }
  }
  close $handle
}
proc over_cell {x1 y1 x2 y2} {
  global bin cell_bins
  for {set i [expr {$x1 / $bin}]} {$i <= $x2 / $bin} {incr i} {
    for {set j [expr {$y1 / $bin}]} {$j <= $y2 / $bin} {incr j} {
      if {![dict exists $cell_bins $i,$j]} {
        continue
      }
      foreach cell [dict get $cell_bins $i,$j] {
        lassign $cell cx1 cy1 cx2 cy2
        if {$x1 < $cx2 && $cx1 < $x2 && $y1 < $cy2 && $cy1 < $y2} {
          return 1
        }
      }
    }
  }
  return 0
}

set low_layers {M1 V1 M2}
set held {}
set cleared 0
if {$::env(ECO_ROUTE_MODE) ne "all"} {
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net getSigType] in {POWER GROUND} || $wire eq "NULL"} {
      continue
    }
    set shapes [wire_shapes $wire]
    set near 0
    foreach shape $shapes {
      lassign $shape kind object x1 y1 x2 y2
      if {$kind eq "layer"} {
        set low [expr {[$object getName] in $low_layers}]
      } else {
        set low [expr {[[$object getBottomLayer] getName] eq "M1"}]
      }
      if {$low && [over_cell $x1 $y1 $x2 $y2]} {
        set near 1
        break
      }
    }
    if {$near} {
      odb::dbWire_destroy $wire
      incr cleared
      continue
    }
    # The router reads a special box of shape type NONE as a path that it
    # extends by half its width at both ends. Any other type keeps the box.
    $wire detach
    set swire [odb::dbSWire_create $net ROUTED]
    foreach shape $shapes {
      lassign $shape kind object x1 y1 x2 y2 x y
      if {$kind eq "layer"} {
        odb::dbSBox_create $swire $object $x1 $y1 $x2 $y2 COREWIRE
      } else {
        odb::dbSBox_create $swire $object $x $y COREWIRE
      }
    }
    # A special net's guides reach no pin that the router routes (DRT-0218).
    set guides {}
    foreach guide [$net getGuides] {
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested]]
    }
    $net clearGuides
    $net setSpecial
    # The router computes no access for a special net's pins, and the access
    # points that the database keeps for them from the first route stop it
    # when it writes its own (DRT-0300).
    foreach iterm [$net getITerms] {
      $iterm clearPrefAccessPoints
    }
    lappend held [list $net $wire $guides]
  }
}
puts "eco_hold_route: try $try, [llength $held] kept nets held as special wiring,\
$cleared more wires removed beside the listed cells"
set open_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial]
      && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
    incr open_nets
  }
}
puts "eco_hold_route: try $try, $torn listed wires removed, $open_nets signal nets to route"

# Detailed route
# A try on kept wires stops after 20 iterations, so that markers it cannot
# clear cost a new try rather than the router's full 64.
set end_iteration {}
if {$::env(ECO_ROUTE_MODE) ne "all"} {
  set end_iteration {-droute_end_iter 20}
}
detailed_route \
  -output_drc ${prefix}_route${try}_drc.rpt \
  -drc_report_iter_step 5 \
  -verbose 1 \
  {*}$end_iteration

# Kept wires back
foreach pair $held {
  lassign $pair net wire guides
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
  $wire attach $net
  foreach guide $guides {
    odb::dbGuide_create $net {*}$guide
  }
}

set markers 0
set handle [open ${prefix}_route${try}_drc.rpt]
foreach line [split [read $handle] \n] {
  if {[string match "violation type:*" $line]} {
    incr markers
  }
}
close $handle
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
}
set antenna_nets [check_antennas -report_file ${prefix}_antennas.rpt]
puts "eco_hold_route: try $try, $markers markers, $unrouted nets without wires, $antenna_nets antenna nets"
if {$markers > 0 || $unrouted > 0} {
  error "eco_hold_route: try $try did not end clean"
}
global_connect
write_db $::env(ECO_OUT)

# The stage's figures on the extracted wires, after the database is written,
# since extraction drops the router's patches from the database it reads
# The SDC comes after the parasitics, so that the port budgets count from
# the mean clock arrival on the extracted wires, as at sign-off.
set ::sdc_test_free 1
set ::clock_tree_built 1
read_extracted_parasitics $prefix.spef
read_sdc constraints/$level.sdc
set_propagated_clock [all_clocks]
report_stage [file tail $prefix]
