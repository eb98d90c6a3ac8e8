# Placement: timing-driven global placement, design repair, legalization
source flow/kit.tcl
read_db $out/3_pdn.odb
set ::sdc_test_free 1
read_sdc constraints/$level.sdc
source $platform/setRC.tcl

set top_layer [dict get {rce_bank M6 rce_top M7} $level]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}

# Port buffers
# Synthesis buffers go first, so that timing-driven placement sees the real
# nets. Every port that switches then gets its own buffer at the pin.
remove_buffers
buffer_ports -inputs -outputs

# Global placement
# The top's placement is also routability-driven. Without it the trial global
# route of the tree-stage top (bank views of the routed bank) took 27 extra
# iterations to clear overflow in the strips above and below the east stream
# macro, where the stream's row buffers and stage 2 spread around the macro,
# and 1,424 nets cross the macro's centre line against 795 at the west one.
set routability {}
if {$level eq "rce_top"} {
  set routability -routability_driven
}
global_placement -timing_driven {*}$routability -density 0.60 -pad_left 1 -pad_right 1
estimate_parasitics -placement

# Design repair
repair_design
estimate_parasitics -placement

# Legalization
set_placement_padding -global -left 0 -right 0
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Reports at SS, ideal clocks
set report $out/4_place_timing.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 3 > $report
report_checks -path_delay min -group_path_count 3 -digits 3 >> $report
report_tns -digits 3 >> $report
report_wns -digits 3 >> $report
report_worst_slack -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
puts "place: setup WNS [format %.3f [expr {[sta::worst_slack_cmd max] * 1e9}]] ns,\
TNS [format %.3f [expr {[sta::total_negative_slack_cmd max] * 1e9}]] ns,\
hold WNS [format %.3f [expr {[sta::worst_slack_cmd min] * 1e9}]] ns,\
[sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
report_design_area

# Supplies of the new buffers
global_connect

write_db $out/4_place.odb
