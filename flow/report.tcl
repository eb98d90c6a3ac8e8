# Stage summary: slack at each loaded corner, design rules, area and
# utilization, with the full paths in the stage's report file
proc corner_slack {corner side} {
  set paths [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    return 0.0
  }
  return [expr {[get_property [lindex $paths 0] slack] / 1000.0}]
}

proc report_stage {stage} {
  global out
  set report $out/${stage}_timing.rpt
  set corner_names [sta::scenes]
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap input_pin fanout} -digits 3 > $report
  foreach corner_name $corner_names {
    report_checks -path_delay min -scenes $corner_name -group_path_count 3 \
      -format full_clock_expanded -digits 3 >> $report
  }
  report_tns -digits 3 >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  report_clock_skew -digits 3 >> $report
  report_design_area >> $report

  set block [ord::get_db_block]
  set cell_area 0.0
  set fixed_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE}} {
      set fixed_area [expr {$fixed_area + $area}]
    } elseif {[$master getType] ne "CORE_SPACER" && ![string match DECAP* [$master getName]]} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  lassign [ord::get_core_area] x0 y0 x1 y1
  set utilization [expr {100.0 * ($cell_area + $fixed_area) / (($x1 - $x0) * ($y1 - $y0))}]

  set line "$stage: setup WNS [format %.3f [corner_slack [lindex $corner_names 0] max]] ns,\
TNS [format %.3f [expr {[sta::total_negative_slack_cmd max] * 1e9}]] ns"
  foreach corner_name $corner_names {
    append line ", hold $corner_name [format %.3f [corner_slack $corner_name min]] ns"
  }
  append line ", [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations,\
cell area [format %.0f $cell_area] um2, utilization [format %.1f $utilization]%"
  puts $line
  set handle [open $report a]
  puts $handle $line
  close $handle
}

# Parasitics of the routed wires, extracted once and read for every corner
proc read_extracted_parasitics {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $spef
  foreach corner_name [sta::scenes] {
    read_spef -corner $corner_name $spef
  }
}
