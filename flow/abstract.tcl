# Views of the level for the level above: LEF abstract, and the timing model
# of the session's corner (each corner in a session of its own, so that no
# view takes another corner's clock-to-output). The source is the placed
# database (ideal clocks, estimated wires), the database after the clock tree
# (built tree, estimated wires) or a routed one (built tree, extracted
# wires), as ABSTRACT_SOURCE says.
source flow/kit.tcl
set source $::env(ABSTRACT_SOURCE)
read_db $out/$source.odb

# The model is written without the driving cell, which the top supplies, and
# with the test controls free, so that it holds their arcs for every mode.
set ::sdc_no_driver 1
set ::sdc_test_free 1
set tree_built [expr {$source in {5_cts 5_1_grt 5_2_route 5_3_eco 6_final}}]
if {$tree_built} {
  set ::clock_tree_built 1
}
read_sdc constraints/$level.sdc
source $platform/setRC.tcl
if {$tree_built} {
  set_propagated_clock [all_clocks]
}
set suffix [string tolower $corner]

# Extraction alone leaves the timer without wires, so its SPEF is read back.
# A routed database before the final stage gives early views for the top.
if {$source in {5_2_route 5_3_eco 6_final}} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out/${level}_abstract_$suffix.spef
  read_spef $out/${level}_abstract_$suffix.spef
} else {
  estimate_parasitics -placement
}

# The model takes its output loads from the level above. With the
# constraints' 5 fF left on the outputs it counted them twice: the bank's
# clock-to-output came out 12 to 15 ps later than on the routed bank at SS,
# which gives the top hold margin that flat timing does not find.
set_load 0 [all_outputs]

# Median clock latency of the registers, which the top's tree lines its own up with
# (none with ideal clocks)
sta::worst_slack_cmd max
set arrivals {}
if {!$tree_built} {
  set arrivals 0.0
}
foreach pin [expr {$tree_built ? [get_pins -of_objects [get_cells -filter "ref_name=~SDF*"] -filter "name==CLK"] : {}}] {
  foreach vertex [$pin vertices] {
    if {$vertex ne "NULL"} {
      set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
      if {$path ne "NULL"} {
        lappend arrivals [expr {[$path arrival] * 1e12}]
      }
    }
  }
}
if {[llength $arrivals] == 0} {
  error "abstract: no register clock arrivals"
}
set arrivals [lsort -real $arrivals]
set handle [open $out/${level}_$suffix.latency w]
puts $handle [format %.1f [lindex $arrivals [expr {[llength $arrivals] / 2}]]]
close $handle
puts "abstract: register clock latency [format %.1f [lindex $arrivals 0]] to [format %.1f [lindex $arrivals end]] ps,\
median [format %.1f [lindex $arrivals [expr {[llength $arrivals] / 2}]]] ps"

write_timing_model -library_name ${level}_$suffix $out/${level}_$suffix.lib

# Setup and hold with the derates
# write_timing_model times the block with the constraints' derates set aside.
# That suits its delay arcs, which the level above derates as cell delays, but
# the level above never derates a setup or hold arc, so the bank's setup arcs
# came out up to 61 ps short at SS. Every check arc is therefore timed again
# with the derates (late data and early clock for setup, the reverse for hold)
# and its figure replaces the model's. CRPR is off so that the worst slack from
# a port is also its largest margin, since the port's input delay is launched
# from a register's clock.
# The worst path to every endpoint is taken, not the worst of each path
# group: the top's rst_n has maximum delays to registers of both clocks, all
# in one group, and one search per group gave the clk arc only (2,495
# endpoints on clk and 2 on hclk on the placed top).
set sta_crpr_enabled 0
set checks [dict create]
foreach port [all_inputs -no_clocks] {
  foreach edge {rise fall} {
    foreach end [find_timing_paths -${edge}_from $port -path_delay min_max -group_path_count 1000000 \
                   -endpoint_path_count 1] {
      # The model is timed without output delays.
      if {[$end is_output_delay]} {
        continue
      }
      set path [$end path]
      set data [expr {[$path arrival] - [[$path start_path] arrival]}]
      set latency [$end target_clk_delay]
      if {[$end min_max] eq "max"} {
        set type setup
        set margin [expr {$data - $latency + [$end margin]}]
      } else {
        set type hold
        set margin [expr {$latency - $data + [$end margin]}]
      }
      set clock [$end target_clk]
      set capture [expr {[[$end target_clk_edge] transition] eq "^" ? "rising" : "falling"}]
      set key [list [get_name $port] ${type}_$capture [get_name [get_property $clock sources]] $edge]
      set margin [sta::time_sta_ui $margin]
      if {[dict exists $checks $key]} {
        set margin [expr {max($margin, [dict get $checks $key])}]
      }
      dict set checks $key $margin
    }
  }
}

set library $out/${level}_$suffix.lib
set handle [open $library]
set lines [split [read $handle] \n]
close $handle
set pin ""
set related ""
set type ""
set edge ""
set replaced 0
set kept {}
set patched {}
foreach line $lines {
  regexp {^\s*pin\("(.*)"\)} $line -> pin
  regexp {^\s*related_pin : "(.*)";} $line -> related
  regexp {^\s*timing_type : (\w+);} $line -> type
  regexp {^\s*(rise|fall)_constraint\(} $line -> edge
  if {$edge ne "" && [regexp {^(\s*values\(")[^"]*("\);)$} $line -> head tail]} {
    set key [list $pin $type $related $edge]
    if {[dict exists $checks $key]} {
      set line $head[format %.5f [dict get $checks $key]]$tail
      incr replaced
    } else {
      # The model writer keeps a check that the constraints make false (the
      # top's scan_en into hclk registers has no hold check, since the
      # crossing's hold is false, and the model gives it -454 ps at SS on
      # the placed top). No path is timed for it, and the model's own figure
      # stays, listed here.
      lappend kept "$pin $type $related $edge"
    }
    set edge ""
  }
  lappend patched $line
}
set handle [open $library w]
puts -nonewline $handle [join $patched \n]
close $handle
puts "abstract: $replaced setup and hold figures of the model replaced by derated ones"
puts "abstract: [llength $kept] figures kept as the model wrote them, with no timed path in the block"
foreach arc $kept {
  puts "abstract:   kept $arc"
}
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/$level.lef
}
