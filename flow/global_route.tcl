# Global route, repair on its parasitics, antenna check
source flow/kit.tcl
source flow/report.tcl
read_db $out/5_cts.odb

# Clock buffers left without a load by the tree's skew trim, or without a
# driver where the bank's free branch was cut off, and the tree builder's
# dummy loads left behind. They are deleted before the timer builds its graph.
set block [ord::get_db_block]
set removed 0
set again 1
while {$again} {
  set again 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master] && ![string match INV* $master]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    set input_net [[$inst findITerm A] getNet]
    set unloaded [expr {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [llength [$net getITerms]] == 1
      && [llength [$net getBTerms]] == 0}]
    set undriven [expr {$input_net eq "NULL" && ($net eq "NULL" || [$net getSigType] eq "CLOCK")}]
    if {[string match BUF* $master] && $unloaded || $undriven} {
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
      set again 1
    }
  }
}
puts "global_route: $removed unloaded clock buffers removed"

set ::sdc_test_free 1
set ::clock_tree_built 1
read_sdc constraints/$level.sdc
source $platform/setRC.tcl
set_propagated_clock [all_clocks]

set top_layer [dict get {rce_bank M6 rce_top M7} $level]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
# Clock gates may be resized by repair, never added
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFF* DHL* DLL*}

# Layer adjustments
# M2 and M3 carry the cells' pin access, so the bank's global route leaves
# them half and 40% free to keep detailed routing short. The top's spine is
# denser, and with the bank's figures its route needed 33 extra iterations and
# sent clock leaf nets far round; it keeps 30% on both. The upper layers keep
# the platform's quarter in the bank and a fifth in the top: with the
# channels kept free of logic, the top's route ended after 50 extra
# iterations with 4 gcells one track over on M2 and M6 above the east stream
# macro's corner (GRT-0116; the router asked for 22%), while M5 to M7 were
# at most 21% used.
set adjustments [dict get {rce_bank {0.5 0.4 0.25} rce_top {0.3 0.3 0.2}} $level]
set_global_routing_layer_adjustment M2 [lindex $adjustments 0]
set_global_routing_layer_adjustment M3 [lindex $adjustments 1]
set_global_routing_layer_adjustment M4-$top_layer [lindex $adjustments 2]

# M6 is the only horizontal layer over the stream macros, and it has no cell
# pins in the top. On route-11's tree-stage top its usage over the east macro
# was 83% on the mean and up to 112% with a fifth held back, so the top holds
# back a tenth there.
if {$level eq "rce_top"} {
  set_global_routing_layer_adjustment M6 0.1
}

global_route -verbose -congestion_report_file $out/5_1_congestion.rpt
estimate_parasitics -global_routing
report_stage 5_1_grt_before_repair

# Repair on global-route parasitics
# Buffers that repair puts on long top nets can land over a bank, out of
# the legalizer's default reach of a row, so the top legalizes them at once
# with a wider one, and routes the changed nets again before setup repair
# reads their parasitics (without that, setup repair found new nets with no
# route, RSZ-0074).
if {$level eq "rce_top"} {
  global_route -start_incremental
  repair_design
  detailed_placement -max_displacement {150 150}
  global_route -end_incremental -congestion_report_file $out/5_1_congestion_design.rpt
  estimate_parasitics -global_routing
} else {
  repair_design
}
repair_timing -setup -setup_margin 0 -repair_tns 100
set hold_margin {rce_bank 10 rce_top 4}
repair_timing -hold -hold_margin [dict get $hold_margin $level] -max_buffer_percent 40

global_route -start_incremental
if {$level eq "rce_top"} {
  detailed_placement -max_displacement {150 150}
} else {
  detailed_placement
}
global_route -end_incremental -congestion_report_file $out/5_1_congestion_repair.rpt
check_placement -verbose
estimate_parasitics -global_routing

# Antennas
# The ASAP7 technology LEF has no antenna rules and the kit no diode cell,
# so this only confirms that nothing is found.
check_antennas -report_file $out/5_1_antennas.rpt

report_stage 5_1_grt
global_connect
write_db $out/5_1_grt.odb
