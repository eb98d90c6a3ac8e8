# Detailed route
source flow/kit.tcl
read_db $out/5_1_grt.odb

set top_layer [dict get {rce_bank M6 rce_top M7} $level]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
detailed_route \
  -output_drc $out/5_2_route_drc.rpt \
  -drc_report_iter_step 5 \
  -verbose 1

check_antennas -report_file $out/5_2_antennas.rpt
set block [ord::get_db_block]
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
}
puts "detail_route: $unrouted signal nets without wires"
if {$unrouted > 0} {
  error "detail_route: $unrouted nets are not routed"
}
report_design_area
write_db $out/5_2_route.odb
