# Top pins
# Host and flash ports sit on the spine's west and east ends on M4, since the
# banks block M1 to M6 above and below it. AHB, test, clk and rst_n pins sit
# on the north edge at the mouth of the channel between the north banks.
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

# Pins on the north edge across a span, west to east
# The global router takes the top routing layer over a hardened block as
# blocked, so a pin over a north bank could reach the spine only through the
# die margin. The pins therefore fill the channel's mouth on M7 and M5 tracks
# and run straight down the channel. M5 tracks within 0.15 um of the top's
# M5 straps are left out, since the straps reach the core's north edge.
proc place_north {names x0 x1 y avoid} {
  set slots {}
  for {set x [expr {0.016 + ceil(($x0 - 0.016) / 0.064) * 0.064}]} {$x <= $x1} {set x [expr {$x + 0.064}]} {
    lappend slots [list $x M7]
  }
  for {set x [expr {0.012 + ceil(($x0 - 0.012) / 0.096) * 0.096}]} {$x <= $x1} {set x [expr {$x + 0.096}]} {
    set clear 1
    foreach {low high} $avoid {
      if {$x > $low - 0.15 && $x < $high + 0.15} {
        set clear 0
      }
    }
    if {$clear} {
      lappend slots [list $x M5]
    }
  }
  set slots [lsort -real -index 0 $slots]
  if {[llength $slots] < [llength $names]} {
    error "pins_top: [llength $names] north pins, [llength $slots] slots between $x0 and $x1"
  }
  set step [expr {double([llength $slots]) / [llength $names]}]
  set index 0
  foreach name $names {
    lassign [lindex $slots [expr {int($index * $step)}]] x layer
    set width [dict get {M5 0.024 M7 0.032} $layer]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width 0.48] -placed_status
    incr index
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

# North: AHB, reset and clock in the middle, then test, across the channel
# less 0.3 um at each bank edge. The top's M5 straps in the channel are found
# from the strap pitch of the power grid (5.4 um from 0.3 um into the core).
set north_y [expr {$die_y1 - 0.24}]
set channel_x0 [expr {$west_x + $bank_width + 0.3}]
set channel_x1 [expr {$east_x - 0.3}]
set straps {}
set core_x0 [lindex [ord::get_core_area] 0]
for {set x [expr {$core_x0 + 0.3}]} {$x < $channel_x1} {set x [expr {$x + 5.4}]} {
  lappend straps $x [expr {$x + 0.312}]
}
set ahb [ports_in_order {hclk hresetn ahb_*}]
set test [ports_in_order {test_mode scan_en mbist_en mbist_done mbist_fail scan_in[*] scan_out[*]}]
place_north [concat $ahb {rst_n clk} $test] $channel_x0 $channel_x1 $north_y $straps

set placed [expr {[llength $west] + [llength $east] + [llength $ahb] + [llength $test] + 2}]
if {$placed != [llength [get_ports *]]} {
  error "pins_top places $placed of [llength [get_ports *]] ports"
}
