# Detailed route of one round of the post-route stage (driven by
# flow/eco.sh). Every signal wire is torn up and routed again from the
# global routes, which the round remade for the changed nets. With only the
# changed nets torn up, the router met the kept wires beside the new cells:
# on the bank (scratch trial, 224 new cells) 262 M1 and 442 M2 spacing
# markers stayed through two iterations of 45 minutes, and the third stopped
# with no access point on an unchanged pin (DRT-1231), as the top's first
# trial with kept wires did on route-5.
source flow/kit.tcl
source flow/report.tcl
read_db $::env(ECO_PLACED)
set top_layer [dict get {rce_bank M6 rce_top M7} $level]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set block [ord::get_db_block]

set torn 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net getSigType] ni {POWER GROUND} && $wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr torn
  }
}
puts "eco_detail: $torn signal nets routed again"

detailed_route \
  -output_drc [file rootname $::env(ECO_OUT)]_drc.rpt \
  -drc_report_iter_step 5 \
  -verbose 1

set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
}
if {$unrouted > 0} {
  error "eco_detail: $unrouted nets are not routed"
}
global_connect
write_db $::env(ECO_OUT)

# The round's figures on the extracted wires, after the database is written,
# since extraction drops the router's patches from the database it reads
set ::sdc_test_free 1
set ::clock_tree_built 1
read_sdc constraints/$level.sdc
set_propagated_clock [all_clocks]
read_extracted_parasitics [file rootname $::env(ECO_OUT)].spef
report_stage [file rootname [file tail $::env(ECO_OUT)]]
