# Top pins
# Host and flash ports sit on the spine's west and east ends on M4, since the
# banks block M1 to M6 above and below it. AHB and test pins are spread along
# the north edge on M7, which runs over the north banks, and clk and rst_n
# sit at the north end of the channel.
proc ports_in_order {patterns} {
  set names {}
  foreach pattern $patterns {
    lappend names {*}[lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
  }
  return $names
}

# Pins on a vertical edge, north to south, centred on the spine
proc place_side {names x y_centre pitch} {
  set y [expr {$y_centre + ([llength $names] - 1) * $pitch / 2}]
  foreach name $names {
    set y_track [expr {0.012 + round(($y - 0.012) / 0.048) * 0.048}]
    place_pin -pin_name $name -layer M4 -location [list $x $y_track] -pin_size {0.48 0.024} -placed_status
    set y [expr {$y - $pitch}]
  }
}

# Pins on the north edge, west to east, spread evenly over a span
proc place_north {names x0 x1 y} {
  set pitch [expr {($x1 - $x0) / [llength $names]}]
  set x [expr {$x0 + $pitch / 2}]
  foreach name $names {
    set x_track [expr {0.016 + round(($x - 0.016) / 0.064) * 0.064}]
    place_pin -pin_name $name -layer M7 -location [list $x_track $y] -pin_size {0.032 0.48} -placed_status
    set x [expr {$x + $pitch}]
  }
}

set die [ord::get_die_area]
lassign $die die_x0 die_y0 die_x1 die_y1
set spine_centre [expr {($spine_y0 + $spine_y1) / 2}]

# West: host lookup, write-invalidate, response
set west [ports_in_order {lookup_valid lookup_ready lookup_data[*] winv_valid winv_ready winv_data[*] resp_valid resp_ready resp_data[*]}]
place_side $west [expr {$die_x0 + 0.24}] $spine_centre 0.288

# East: speculative reads, fill completions
set east [ports_in_order {fread_valid fread_ready fread_data[*] fill_valid fill_ready fill_data[*]}]
place_side $east [expr {$die_x1 - 0.24}] $spine_centre 0.288

# North: AHB over the west bank, test over the east bank, clock in the channel
set north_y [expr {$die_y1 - 0.24}]
set ahb [ports_in_order {hclk hresetn ahb_*}]
place_north $ahb [expr {$west_x + 10}] [expr {$west_x + $bank_width - 10}] $north_y
set test [ports_in_order {test_mode scan_en mbist_en mbist_done mbist_fail scan_in[*] scan_out[*]}]
place_north $test [expr {$east_x + 10}] [expr {$east_x + $bank_width - 10}] $north_y
set channel_centre [expr {$west_x + $bank_width + $channel / 2}]
place_north {rst_n clk} [expr {$channel_centre - 1.0}] [expr {$channel_centre + 1.0}] $north_y

set placed [expr {[llength $west] + [llength $east] + [llength $ahb] + [llength $test] + 2}]
if {$placed != [llength [get_ports *]]} {
  error "pins_top places $placed of [llength [get_ports *]] ports"
}
