# Routed timing of a few port arcs at one corner, for flow/check_liberty.tcl
# The constraints, corner and SPEF are those with which flow/abstract.tcl
# wrote the corner's model. Each input then launches at 0 ps, each output
# drives 5 fF and the clocks have no uncertainty, so that each figure is what
# the model's arc should give. Setup and hold are taken with the derates, as
# the model's check arcs carry them.
source flow/kit.tcl
read_db $out/6_final.odb

# The port delays are read against the ideal clock edge, not the mean
# register arrival, because OpenSTA cannot replace an input delay that has a
# reference pin. The clocks are propagated right after.
set ::sdc_no_driver 1
set ::sdc_test_free 1
read_sdc constraints/$level.sdc
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
set suffix [string tolower $corner]
read_spef $out/${level}_abstract_$suffix.spef

# Arcs: port, clock
if {$level eq "rce_bank"} {
  set outputs {{resp_valid clk} {resp_data[0] clk} {fread_valid clk} {req_ready clk} {bist_ready clk}}
  set inputs {{req_valid clk} {req_data[0] clk} {bist_valid clk} {rst_n clk}}
} else {
  set outputs {{lookup_ready clk} {resp_valid clk} {resp_data[0] clk} {fread_valid clk} {fill_ready clk}
    {ahb_hrdata[0] hclk}}
  set inputs {{lookup_valid clk} {lookup_data[0] clk} {resp_ready clk} {winv_valid clk} {fill_data[0] clk}
    {ahb_haddr[0] hclk}}
}
foreach clock [all_clocks] {
  set_clock_uncertainty 0 $clock
}
foreach arc $inputs {
  set_input_delay 0 -clock [lindex $arc 1] [get_ports [lindex $arc 0]]
}
set load 5
foreach arc $outputs {
  set_load $load [get_ports [lindex $arc 0]]
}

file mkdir $out/liberty_check
set figures [open $out/liberty_check/routed_$corner.txt w]
foreach clock [all_clocks] {
  puts $figures "CLOCK [get_name $clock] [get_property $clock period] [get_name [get_property $clock sources]]"
}
foreach arc $outputs {
  set end [lindex [find_timing_paths -to [get_ports [lindex $arc 0]] -path_delay max] 0]
  puts $figures "OUTPUT [lindex $arc 0] [format %.2f [expr {[$end data_arrival_time] * 1e12}]] [lindex $arc 1] $load"
}
# Setup is the arrival less the required time's offset from the capture edge,
# hold the required time less the arrival.
foreach arc $inputs {
  set end [lindex [find_timing_paths -from [get_ports [lindex $arc 0]] -path_delay max] 0]
  puts $figures "SETUP [lindex $arc 0] [format %.2f [expr {([$end data_arrival_time] - [$end data_required_time] + [[$end target_clk] period]) * 1e12}]] [lindex $arc 1]"
  set end [lindex [find_timing_paths -from [get_ports [lindex $arc 0]] -path_delay min] 0]
  puts $figures "HOLD [lindex $arc 0] [format %.2f [expr {([$end data_required_time] - [$end data_arrival_time]) * 1e12}]] [lindex $arc 1]"
}
close $figures

# Wrapper of the model, with the block's ports
set buses [dict create]
set scalars {}
foreach term [[ord::get_db_block] getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$term getName]
  set direction [string tolower [$term getIoType]]
  if {[regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
    set width [expr {[dict exists $buses $base] ? max([lindex [dict get $buses $base] 1], $index + 1) : $index + 1}]
    dict set buses $base [list $direction $width]
  } else {
    lappend scalars [list $name $direction]
  }
}
set wrapper [open $out/liberty_check/model.v w]
set names [concat [lmap port $scalars {lindex $port 0}] [dict keys $buses]]
puts $wrapper "module ${level}_model ([join $names {, }]);"
foreach port $scalars {
  puts $wrapper "  [lindex $port 1] [lindex $port 0];"
}
dict for {base spec} $buses {
  puts $wrapper "  [lindex $spec 0] \[[expr {[lindex $spec 1] - 1}]:0\] $base;"
}
puts $wrapper "  $level u_model ([join [lmap name $names {format ".%s(%s)" $name $name}] {, }]);"
puts $wrapper "endmodule"
close $wrapper
puts "liberty_routed: [llength $outputs] outputs and [llength $inputs] inputs at $corner"
