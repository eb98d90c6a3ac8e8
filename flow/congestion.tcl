# Trial global route of the placed level: overflow, usage over the stream
# macros, and a congestion map
source flow/kit.tcl
read_db $out/4_place.odb

set top_layer [dict get {rce_bank M6 rce_top M7} $level]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.25

global_route -allow_congestion -verbose \
  -congestion_report_file $out/congestion_trial.rpt

# Usage against capacity of every global-routing cell, by direction
# Global routing counts a layer that a macro blocks as fully used, so over a
# macro only the layers above its obstructions are counted.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set columns [expr {[llength $grid_x] - 1}]
set rows [expr {[llength $grid_y] - 1}]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= 2 && [$layer getRoutingLevel] <= $top_level} {
    lappend layers $layer [string index [$layer getDirection] 0]
  }
}

proc cell_range {lines low high} {
  set first -1
  set last -1
  for {set i 0} {$i + 1 < [llength $lines]} {incr i} {
    set centre [expr {([lindex $lines $i] + [lindex $lines [expr {$i + 1}]]) / 2}]
    if {$centre >= $low && $centre <= $high} {
      if {$first < 0} {
        set first $i
      }
      set last $i
    }
  }
  return [list $first $last]
}

set lowest_level {}
set covered {}
set macro_boxes {}
set stream_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set blocked 0
  foreach obstruction [$master getObstructions] {
    set layer [$obstruction getTechLayer]
    if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
      set blocked [expr {max($blocked, [$layer getRoutingLevel])}]
    }
  }
  set box [$inst getBBox]
  lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  lassign [cell_range $grid_x [$box xMin] [$box xMax]] column0 column1
  lassign [cell_range $grid_y [$box yMin] [$box yMax]] row0 row1
  for {set row $row0} {$row <= $row1} {incr row} {
    for {set column $column0} {$column <= $column1} {incr column} {
      dict set lowest_level $column,$row [expr {$blocked + 1}]
      if {$blocked + 1 >= $top_level} {
        dict set covered $column,$row 1
      }
      if {[$master getName] eq "fakeram7_64x256"} {
        dict lappend stream_cells [$inst getName] $column,$row
      }
    }
  }
}

set ratio {}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set lowest 2
    if {[dict exists $lowest_level $column,$row]} {
      set lowest [dict get $lowest_level $column,$row]
    }
    set usage {H 0 V 0}
    set capacity {H 0 V 0}
    foreach {layer direction} $layers {
      if {[$layer getRoutingLevel] < $lowest} {
        continue
      }
      dict incr usage $direction [expr {int([$grid getUsage $layer $column $row])}]
      dict incr capacity $direction [expr {int([$grid getCapacity $layer $column $row])}]
    }
    foreach direction {H V} {
      set cap [dict get $capacity $direction]
      dict set ratio $column,$row $direction \
        [expr {$cap > 0 ? double([dict get $usage $direction]) / $cap : 0.0}]
    }
  }
}

# Horizontal usage over the stream macros, where only M6 crosses
dict for {name cells} $stream_cells {
  set values [lmap cell $cells {dict get $ratio $cell H}]
  set full [llength [lsearch -all -exact -real $values 1.0]]
  set over [llength [lmap value $values {expr {$value > 1.0 ? 1 : [continue]}}]]
  puts [format "congestion: over %s horizontal usage %.0f%% mean, %.0f%% worst, %d of %d cells full, %d over" \
    $name [expr {100.0 * [tcl::mathop::+ {*}$values] / [llength $values]}] \
    [expr {100.0 * [tcl::mathfunc::max {*}$values]}] $full [llength $values] $over]
}

# Map: one block of pixels a cell, the higher of the two directions, blue
# below half of capacity, through green and yellow, red at overflow. Macro
# and bank outlines are white, and blocks that leave only the top layer free
# are grey.
proc colour {value} {
  set stops {0.0 {20 30 120} 0.5 {30 160 60} 0.8 {230 220 40} 1.0 {220 30 30}}
  if {$value >= 1.0} {
    return {220 30 30}
  }
  for {set i 0} {$i + 3 < [llength $stops]} {incr i 2} {
    lassign [lrange $stops $i [expr {$i + 3}]] low low_rgb high high_rgb
    if {$value <= $high} {
      set t [expr {($value - $low) / ($high - $low)}]
      return [lmap a $low_rgb b $high_rgb {expr {int($a + $t * ($b - $a))}}]
    }
  }
  return {220 30 30}
}

proc png_chunk {type data} {
  set crc [zlib crc32 $type$data]
  return [binary format I [string length $data]]$type$data[binary format I $crc]
}

set scale 3
set width [expr {$columns * $scale}]
set height [expr {$rows * $scale}]
set middle_x [expr {$columns / 2}]
set middle_y [expr {$rows / 2}]
set step_x [expr {[lindex $grid_x [expr {$middle_x + 1}]] - [lindex $grid_x $middle_x]}]
set step_y [expr {[lindex $grid_y [expr {$middle_y + 1}]] - [lindex $grid_y $middle_y]}]
set raw ""
for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
  set y [expr {([lindex $grid_y $row] + [lindex $grid_y [expr {$row + 1}]]) / 2}]
  set line ""
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {([lindex $grid_x $column] + [lindex $grid_x [expr {$column + 1}]]) / 2}]
    set value [expr {max([dict get $ratio $column,$row H], [dict get $ratio $column,$row V])}]
    set rgb [colour $value]
    if {[dict exists $covered $column,$row]} {
      set rgb {90 90 90}
    }
    foreach box $macro_boxes {
      lassign $box x0 y0 x1 y1
      set inside [expr {$x > $x0 - $step_x && $x < $x1 + $step_x && $y > $y0 - $step_y && $y < $y1 + $step_y}]
      set edge [expr {abs($x - $x0) <= $step_x / 2 || abs($x - $x1) <= $step_x / 2 ||
                      abs($y - $y0) <= $step_y / 2 || abs($y - $y1) <= $step_y / 2}]
      if {$inside && $edge} {
        set rgb {255 255 255}
      }
    }
    append line [string repeat [binary format ccc {*}$rgb] $scale]
  }
  append raw [string repeat "\x00$line" $scale]
}
set image $out/congestion_trial.png
if {[info exists ::env(IMAGE)]} {
  set image $::env(IMAGE)
}
set handle [open $image wb]
puts -nonewline $handle "\x89PNG\r\n\x1a\n"
puts -nonewline $handle [png_chunk IHDR [binary format IIccccc $width $height 8 2 0 0 0]]
puts -nonewline $handle [png_chunk IDAT [zlib compress $raw]]
puts -nonewline $handle [png_chunk IEND ""]
close $handle
puts "congestion: map of $columns by $rows cells in $image"
