# Standard-cell power of one level for each workload's window, at TT
set ::env(CORNER) TT
source flow/kit.tcl
source checks/database.tcl

read_sdc constraints/$level.sdc
source $platform/setRC.tcl

# Parasitics: extracted on the routed level, estimated from placement before
set spef build/$level/views/${level}_tt.spef
if {[file tail $database] eq "6_final.odb"} {
  if {![file exists $spef]} {
    puts "power: $database has no SPEF at $spef"
    exit 1
  }
  read_spef $spef
  set_propagated_clock [all_clocks]
  set parasitics extracted
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
puts "POWER_BASIS $level $database $parasitics"

# Each workload's waves are read once for every copy of the level. The
# figures leave out macros and pads (in the top, the banks are macros too).
foreach {workload vcd} $::env(WORKLOAD_WAVES) {
  foreach scope $::env(SCOPES) {
    read_vcd -scope $scope $vcd
    lassign [sta::design_power [sta::cmd_scene]] \
      _ _ _ total _ _ _ sequential _ _ _ combinational _ _ _ clock _ _ _ macro _ _ _ pad

    # share of pins whose activity came from the waves
    set annotation $::env(OUT)/annotation_${level}_${workload}_[file tail $scope].txt
    report_activity_annotation > $annotation
    set handle [open $annotation]
    set pins 0
    set unannotated 0
    foreach {kind count} [read $handle] {
      incr pins $count
      if {$kind eq "unannotated"} {
        set unannotated $count
      }
    }
    close $handle
    puts [format "ANNOTATION %s %s %s %.1f" $level $workload $scope [expr {100.0 * ($pins - $unannotated) / $pins}]]
    set std_cell [expr {$total - $macro - $pad}]
    puts [format "POWER %s %s %s %.4f %.4f %.4f %.4f %.4f" $level $workload $scope \
      [expr {$std_cell * 1e3}] [expr {$sequential * 1e3}] [expr {$combinational * 1e3}] \
      [expr {$clock * 1e3}] [expr {$total * 1e3}]]
  }
}
