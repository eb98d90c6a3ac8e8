# Timing of a routed stage on extracted parasitics, one corner a session
source flow/kit.tcl
source flow/report.tcl
set stage 6_final
if {[info exists ::env(STAGE)]} {
  set stage $::env(STAGE)
}
read_db $out/$stage.odb
set ::sdc_test_free 1
set ::clock_tree_built 1
read_sdc constraints/$level.sdc
set_propagated_clock [all_clocks]

read_extracted_parasitics $out/${stage}_[string tolower $corner].spef
report_stage ${stage}_[string tolower $corner]

# Clock arrival at the registers and macros
# report_clock_skew also counts the clock gates' enable checks, whose clock
# pins sit high in the tree, so the spread is taken at the sinks themselves.
set registers {}
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master] || [string match DFF* $master]} {
    set pin_name CLK
  } elseif {[string match fakeram* $master]} {
    set pin_name clk
  } else {
    continue
  }
  set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "name==$pin_name"]
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    error "timing: no clock at [$inst getName]/$pin_name"
  }
  set arrival [expr {[$path arrival] * 1e12}]
  if {$pin_name eq "clk"} {
    lappend macros [format "%s %.1f" [$inst getName] $arrival]
  } else {
    lappend registers $arrival
  }
}
set registers [lsort -real $registers]
set line "$stage $corner: register clock arrival [format %.1f [lindex $registers 0]] to\
[format %.1f [lindex $registers end]] ps, spread [format %.1f [expr {[lindex $registers end] - [lindex $registers 0]}]] ps,\
median [format %.1f [lindex $registers [expr {[llength $registers] / 2}]]] ps; macros: [join $macros {, }]"
puts $line
set handle [open $out/${stage}_[string tolower $corner]_timing.rpt a]
puts $handle $line
close $handle
