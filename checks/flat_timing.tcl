# Flat timing of the top with its four banks, one corner and mode (OpenSTA)
set corner $::env(CORNER)
set mode $::env(MODE)
set out $::env(OUT)
set platform $::env(FLOW_HOME)/platforms/asap7

# Kit and macro views of the corner
foreach flavour {LVT RVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120 INVBUF_%s_%s_nldm_220122 OA_%s_%s_nldm_211120 SIMPLE_%s_%s_nldm_211120} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $flavour $corner].lib.gz
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
}
foreach macro {fakeram_256x128 fakeram7_64x28 fakeram7_64x256} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# Both netlists, linked flat under the top
read_verilog $::env(BANK_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design rce_top

# Each bank copy gets the bank's parasitics under its instance. They are
# read ahead of the constraints, because the port budgets take their
# reference register from the clock arrivals at the time the SDC is read.
if {$::env(TOP_SPEF) ne ""} {
  read_spef $::env(TOP_SPEF)
}
if {$::env(BANK_SPEF) ne ""} {
  foreach bank {u_bank0 u_bank1 u_bank2 u_bank3} {
    read_spef -path $bank $::env(BANK_SPEF)
  }
}

set ::sdc_mode $mode
set ::clock_tree_built 1
read_sdc constraints/rce_top.sdc

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, so with
# scan_en held in shift mode only the ungated flops would be timed. Shift
# mode is timed with scan_en freed, and the count under the held value is
# printed as a note.
proc timed_flops {} {
  set count 0
  foreach pin [get_pins -hierarchical */CLK] {
    set cell [get_cells -of_objects $pin]
    if {![regexp {^(SDF|DFF)} [get_property $cell ref_name]]} {
      continue
    }
    set data [get_pins -quiet [get_full_name $cell]/D]
    if {$data ne ""} {
      set slack [get_property $data slack_max]
      if {[string is double -strict $slack] && abs($slack) < 1e6} {
        incr count
      }
    }
  }
  return $count
}

if {$mode eq "shift"} {
  set held [timed_flops]
  unset_case_analysis [get_ports scan_en]
  puts "NOTE shift: $held flops timed at D with scan_en held at 1, [timed_flops] with it free"
}

# A trial on a placed level, which has no clock tree yet, keeps the clocks ideal.
if {$::env(PROPAGATED)} {
  set_propagated_clock [all_clocks]
} else {
  unset_propagated_clock [all_clocks]
}
if {[info exists ::env(CHECK_CASE)]} {
  source $::env(CHECK_CASE)
}

# Setup at SS, hold at both corners
set report $out/flat_${corner}_$mode.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 3 > $report
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 3 >> $report
foreach bank {u_bank0 u_bank1 u_bank2 u_bank3} {
  set inside [get_pins -quiet -hierarchical $bank/*/D]
  if {[llength $inside]} {
    report_checks -path_delay min_max -to $inside -digits 3 >> $report
  }
}
set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
puts [format "TIMING %s %s %.1f %.1f" $corner $mode $setup $hold]

# Skew: spread of the late clock arrival over every flop of the flat
# design, per clock, in functional and shift mode
if {$mode ne "mbist"} {
  report_clock_latency -digits 3 >> $report
  foreach clock {clk hclk} {
    set late {}
    set named {}
    foreach pin [get_pins -hierarchical */CLK] {
      set cell [get_cells -of_objects $pin]
      if {![regexp {^(SDF|DFF)} [get_property $cell ref_name]]} {
        continue
      }
      if {[lsearch -exact [get_property $pin clocks] [get_clocks $clock]] < 0} {
        continue
      }
      set arrival [get_property $pin arrival_max_rise]
      lappend late $arrival
      lappend named [list $arrival [get_full_name $pin]]
    }
    if {[llength $late] == 0} {
      puts "flat_timing: no flop on $clock"
      exit 1
    }
    set skew [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late]}]
    puts [format "SKEW %s %s %s %d %.1f" $corner $mode $clock [llength $late] $skew]

    # Earliest and latest flops, and how many lie over 50 ps from the median
    set named [lsort -real -index 0 $named]
    set median [lindex $named [expr {[llength $named] / 2}] 0]
    set far 0
    foreach item $named {
      if {abs([lindex $item 0] - $median) > 50} {
        incr far
      }
    }
    set handle [open $report a]
    puts $handle [format "skew %s %s %s: median %.1f ps, %d of %d flops over 50 ps from it" \
      $corner $mode $clock $median $far [llength $named]]
    foreach item [concat [lrange $named 0 9] [lrange $named end-9 end]] {
      puts $handle [format "  %8.1f  %s" {*}$item]
    }
    close $handle
  }
}
