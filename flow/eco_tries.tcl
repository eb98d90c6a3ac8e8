# Detailed route of a post-route stage's changed nets, each try in a session
# of its own (flow/eco_hold_route.tcl). Sourced after the repair, with the
# placed database written as eco_placed, the changed nets' wires removed and
# their cells in changed_cells; the routed database is written as eco_out.
# The router routes the changed nets around the kept wires, which it reads
# as fixed metal. A try can stop on a pin without an access point (DRT-1231)
# or end with markers against kept wires. The nets that it names lose their
# wires as well, the cells whose pins it could not reach count as changed,
# and the route starts again from the placed database. After the last try,
# or when a try names nothing new, every signal net is routed again.
set eco_prefix [file rootname $eco_out]
proc route_try {try mode torn_nets cells} {
  global eco_placed eco_out eco_prefix
  set handle [open ${eco_prefix}_torn.txt w]
  puts -nonewline $handle [join $torn_nets \n]
  close $handle
  set handle [open ${eco_prefix}_cells.txt w]
  puts -nonewline $handle [join $cells \n]
  close $handle
  file delete -force $eco_out ${eco_prefix}_route${try}_drc.rpt
  set log ${eco_prefix}_route$try.log
  set start [clock seconds]
  set failed [catch {
    exec env ECO_ROUTE_MODE=$mode ECO_TRY=$try ECO_PLACED=$eco_placed ECO_OUT=$eco_out openroad -no_splash -exit flow/eco_hold_route.tcl >& $log
  }]
  set minutes [expr {([clock seconds] - $start) / 60.0}]
  set handle [open $log]
  set text [read $handle]
  close $handle
  foreach line [split $text \n] {
    if {[regexp {DRT-0199|DRT-1231|eco_hold_route:|5_3_eco|ERROR} $line]} {
      puts $line
    }
  }
  puts "eco_tries: try $try ($mode) ended after [format %.1f $minutes] min"
  if {!$failed && [file exists $eco_out]} {
    return {}
  }

  # Nets that the router names
  set block [ord::get_db_block]
  set named {}
  set named_cells {}
  foreach {match pin_name} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
    set iterm [$block findITerm $pin_name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend named [[$iterm getNet] getName]
      lappend named_cells [[$iterm getInst] getName]
    } elseif {[$block findBTerm $pin_name] ne "NULL"} {
      lappend named [[[$block findBTerm $pin_name] getNet] getName]
    }
  }
  set report ${eco_prefix}_route${try}_drc.rpt
  if {[file exists $report]} {
    set handle [open $report]
    foreach line [split [read $handle] \n] {
      if {![regexp {^\s*srcs:} $line]} {
        continue
      }
      foreach {match kind name} [regexp -all -inline {(net|inst|iterm):(\S+)} $line] {
        if {$kind eq "net"} {
          lappend named $name
        } elseif {$kind eq "iterm" && [$block findITerm $name] ne "NULL"} {
          set net [[$block findITerm $name] getNet]
          if {$net ne "NULL"} {
            lappend named [$net getName]
          }
        } elseif {$kind eq "inst" && [$block findInst $name] ne "NULL"} {
          foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
              lappend named [$net getName]
            }
          }
        }
      }
    }
    close $handle
  }
  set named [lsort -unique $named]
  puts "eco_tries: try $try named [llength $named] nets: [lrange $named 0 9][expr {[llength $named] > 10 ? " ..." : ""}]"
  return [list failed $named $named_cells]
}

set tries 3
if {[info exists ::env(ECO_ROUTE_TRIES)]} {
  set tries $::env(ECO_ROUTE_TRIES)
}
set torn_nets {}
set routed 0
for {set try 1} {$try <= $tries} {incr try} {
  set result [route_try $try changed $torn_nets $changed_cells]
  if {$result eq ""} {
    set routed 1
    break
  }
  set added 0
  foreach name [lindex $result 1] {
    if {$name ni $torn_nets} {
      lappend torn_nets $name
      incr added
    }
  }
  foreach name [lindex $result 2] {
    if {$name ni $changed_cells} {
      lappend changed_cells $name
      incr added
    }
  }
  if {$added == 0} {
    break
  }
}
if {!$routed} {
  puts "eco_tries: routing every signal net again"
  if {[route_try [expr {$tries + 1}] all {} {}] ne ""} {
    error "eco_tries: the full route did not end clean"
  }
}
puts "eco_tries: [file tail $eco_out] written"
