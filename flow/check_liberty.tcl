# Liberty check: the corner's timing model of the level against the routed
# timing of the same arcs (flow/liberty_routed.tcl), in OpenSTA
set level $::env(LEVEL)
set corner SS
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
}
set suffix [string tolower $corner]
set out build/$level
set model $out/${level}_$suffix.lib
# largest difference allowed, ps
set tolerance 5.0

# A bad case may put another model in its place.
if {[info exists ::env(CHECK_CASE)]} {
  source $::env(CHECK_CASE)
}

read_liberty $model
read_verilog $out/liberty_check/model.v
link_design ${level}_model

# Same clocks, launch and loads as the routed session, with the clocks
# propagated as at the level above
set handle [open $out/liberty_check/routed_$corner.txt]
set routed [split [string trim [read $handle]] \n]
close $handle
foreach line $routed {
  lassign $line kind name value clock load
  if {$kind eq "CLOCK"} {
    create_clock -name $name -period $value [get_ports $clock]
  } elseif {$kind in {SETUP HOLD}} {
    set_input_delay 0 -clock $clock [get_ports $name]
  } else {
    set_load $load [get_ports $name]
    set_output_delay 0 -clock $clock [get_ports $name]
  }
}
set_propagated_clock [all_clocks]

# The level above times the model with the same 5% derates as the level's
# own constraints. They apply to the model's delay arcs but not to its setup
# and hold arcs, which carry the level's own derates.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay

set failures 0
foreach line $routed {
  lassign $line kind name value clock load
  if {$kind eq "OUTPUT"} {
    set end [lindex [find_timing_paths -to [get_ports $name] -path_delay max] 0]
    set figure [expr {[$end data_arrival_time] * 1e12}]
    set arc "clock-to-output"
  } elseif {$kind eq "SETUP"} {
    set end [lindex [find_timing_paths -from [get_ports $name] -path_delay max] 0]
    set figure [expr {([$end data_arrival_time] - [$end data_required_time] + [[$end target_clk] period]) * 1e12}]
    set arc "setup"
  } elseif {$kind eq "HOLD"} {
    set end [lindex [find_timing_paths -from [get_ports $name] -path_delay min] 0]
    set figure [expr {([$end data_required_time] - [$end data_arrival_time]) * 1e12}]
    set arc "hold"
  } else {
    continue
  }
  set ok [expr {abs($figure - $value) <= $tolerance}]
  puts "[expr {$ok ? "PASS" : "FAIL"}] liberty/$corner/$name: $arc [format %.1f $figure] ps in [file tail $model],\
[format %.1f $value] ps routed, off by [format %+.1f [expr {$figure - $value}]] ps"
  incr failures [expr {!$ok}]
}
puts "CHECK liberty_$suffix [expr {$failures ? "FAIL" : "PASS"}] $failures of [llength [lsearch -all -regexp $routed {^(SETUP|HOLD|OUTPUT)}]]\
arcs off by more than $tolerance ps"
exit [expr {$failures > 0}]
