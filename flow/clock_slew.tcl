# Clock pins over the post-route stage's clock slew limit at TT, the corner
# at which sign-off limits the slew at clock pins, in a session of its own
# (flow/eco_route.tcl runs it with CORNER=TT). Reads ECO_IN with the
# extraction CLOCK_SLEW_SPEF and writes one line a pin over CLOCK_SLEW_LIMIT
# ps to CLOCK_SLEW_OUT: net, pin and slew in ps. The file ends with a line
# "end N", N the number of clock pins read, so that a cut-off file is never
# read as a clean one.
source flow/kit.tcl
read_db $::env(ECO_IN)
set ::sdc_test_free 1
set ::clock_tree_built 1
read_sdc constraints/$level.sdc
set_propagated_clock [all_clocks]
read_spef $::env(CLOCK_SLEW_SPEF)
set limit $::env(CLOCK_SLEW_LIMIT)
set handle [open $::env(CLOCK_SLEW_OUT).new w]
set count 0
set over 0
foreach pin [concat [get_pins -hierarchical */CLK] [get_pins -hierarchical */clk]] {
  incr count
  set slew [get_property $pin slew_max]
  if {$slew ne "" && $slew > $limit} {
    puts $handle [format "%s %s %.1f" [get_full_name [get_nets -of_objects $pin]] [get_full_name $pin] $slew]
    incr over
  }
}
if {$count == 0} {
  puts stderr "clock_slew: no clock pin found"
  exit 1
}
puts $handle "end $count"
close $handle
file rename -force $::env(CLOCK_SLEW_OUT).new $::env(CLOCK_SLEW_OUT)
puts "clock_slew: $over of $count clock pins over $limit ps at $corner"
