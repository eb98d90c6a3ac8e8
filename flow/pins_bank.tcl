# Bank pin window: middle of the south edge, M5
# West to east: responses and status (toward the response merge), MBIST and
# test, the clock and reset in the middle, requests, then speculative reads
# (toward the flash-read queue). Every fourth M5 track carries a pin.
set pin_pitch 0.192
set pin_length 0.48
set track_offset 0.012

set pin_order {}
foreach pattern {
  resp_valid resp_data[*]
  bank_event[*] probe_done init_done idle pft_empty bist_error bist_ready
  bist_valid bist_data[*]
  scan_in[*] scan_out[*] scan_en test_mode bank_id[*]
  clk rst_n
  req_ready req_valid req_data[*]
  fread_valid fread_data[*]
} {
  set names [lmap port [get_ports $pattern] {get_full_name $port}]
  lappend pin_order {*}[lsort -dictionary $names]
}
if {[llength $pin_order] != [llength [get_ports *]]} {
  error "pin window lists [llength $pin_order] of [llength [get_ports *]] ports"
}

set window_width [expr {[llength $pin_order] * $pin_pitch}]
set window_x0 [expr {$core_x0 + ($core_width - $window_width) / 2}]
set index 0
foreach name $pin_order {
  set x [expr {$window_x0 + ($index + 0.5) * $pin_pitch}]
  set x [expr {$track_offset + round(($x - $track_offset) / 0.048) * 0.048}]
  place_pin -pin_name $name -layer M5 -location [list $x [expr {$pin_length / 2}]] \
    -pin_size [list 0.024 $pin_length] -placed_status
  incr index
}
