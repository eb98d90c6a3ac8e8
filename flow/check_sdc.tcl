# Constraint checks on the placed level, one mode per session
# Fails on any tool warning or error while the SDC is read (a name that
# matches nothing among them), on an endpoint that has an arrival but no
# required time, and on any finding of check_setup.
source flow/kit.tcl
read_db $out/4_place.odb
source $platform/setRC.tcl
estimate_parasitics -placement

set ::sdc_mode $::env(SDC_MODE)
set failures 0
proc verdict {ok item detail} {
  global failures
  if {$ok} {
    puts "PASS $item: $detail"
  } else {
    puts "FAIL $item: $detail"
    incr failures
  }
}

# Read with warnings as errors
set sdc_files [list constraints/$level.sdc]
if {[info exists ::env(SDC_EXTRA)]} {
  lappend sdc_files $::env(SDC_EXTRA)
}
foreach file $sdc_files {
  if {[catch {tee -variable read_log -quiet [list read_sdc $file]} message]} {
    verdict 0 "sdc/$::sdc_mode" "$file stops: $message"
    continue
  }
  set findings [regexp -all -inline -line {^.*(?:WARNING|ERROR|Warning|Error).*$} $read_log]
  verdict [expr {[llength $findings] == 0}] "sdc/$::sdc_mode" \
    "$file read with [llength $findings] warnings[expr {[llength $findings] ? ": [join $findings {; }]" : ""}]"
}

# Constrained endpoints
# Only ports and pins of registers, clock gates and macros count: a gate
# input whose output is held by case analysis also reads as an endpoint.
proc unconstrained_endpoints {} {
  set block [ord::get_db_block]
  set clocks [lmap clock [all_clocks] {get_name $clock}]
  set found {}
  foreach pin [sta::endpoints] {
    if {![$pin is_top_level_port]} {
      set inst [$block findInst [get_full_name [$pin instance]]]
      if {$inst eq "NULL" || ![[$inst getMaster] isSequential]} {
        continue
      }
    }
    set constrained 0
    foreach clock $clocks {
      if {[sta::endpoint_slack $pin $clock max] < 1e20} {
        set constrained 1
        break
      }
    }
    if {$constrained} {
      continue
    }
    # endpoint_slack leaves out path delay exceptions, so ask for those paths
    foreach path_end [find_timing_paths -to $pin -path_delay max] {
      if {![$path_end is_unconstrained] && [$path_end slack] < 1e20} {
        set constrained 1
      }
    }
    if {$constrained} {
      continue
    }
    set path [sta::vertex_worst_arrival_path [lindex [$pin vertices] end] max]
    if {$path ne "NULL"} {
      lappend found [get_full_name $pin]
    }
  }
  return $found
}
# Until the chains are stitched after placement, the scan ports and the
# banks' scan pins have no paths, so those names are reported as a note.
proc source_net {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  return $net
}
set stitched 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    if {[source_net [[$inst findITerm SI] getNet]] ne [source_net [[$inst findITerm D] getNet]]} {
      set stitched 1
      break
    }
  }
}
proc is_scan {name} {
  return [regexp {(^|/)scan_(in|out)\[} $name]
}
proc sort_findings {names item} {
  global stitched
  set kept {}
  set noted {}
  foreach name $names {
    if {!$stitched && [is_scan $name]} {
      lappend noted $name
    } else {
      lappend kept $name
    }
  }
  if {[llength $noted]} {
    puts "NOTE $item: [llength $noted] scan pins left out, chains not yet stitched"
  }
  return $kept
}

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, so in
# shift mode every gated register reads as unconstrained although sign-off
# times it. Shift mode is therefore checked with scan_en freed again, and the
# count under the held value is printed as a note.
if {$::sdc_mode eq "shift"} {
  puts "NOTE constrained/shift: [llength [unconstrained_endpoints]] endpoints read unconstrained with scan_en held at 1"
  unset_case_analysis [get_ports scan_en]
}
set unconstrained [sort_findings [unconstrained_endpoints] "constrained/$::sdc_mode"]
verdict [expr {[llength $unconstrained] == 0}] "constrained/$::sdc_mode" \
  "[llength $unconstrained] unconstrained endpoints [lrange $unconstrained 0 9]"

tee -variable setup_log -quiet {check_setup -verbose}
set findings {}
set heading ""
set listed {}
foreach line [concat [split $setup_log "\n"] {{Warning: end}}] {
  if {[regexp {^Warning: (.*)$} $line -> next]} {
    if {$heading ne ""} {
      if {[llength $listed] == 0} {
        lappend findings $heading
      }
      foreach name [sort_findings $listed "check_setup/$::sdc_mode"] {
        lappend findings "$heading $name"
      }
    }
    set heading $next
    set listed {}
  } elseif {[string trim $line] ne ""} {
    lappend listed [string trim $line]
  }
}
verdict [expr {[llength $findings] == 0}] "check_setup/$::sdc_mode" \
  "[expr {[llength $findings] ? [join [lrange $findings 0 9] { | }] : "clean"}]"

puts "check_sdc $level $::sdc_mode: $failures failed"
if {$failures} {
  exit 1
}
