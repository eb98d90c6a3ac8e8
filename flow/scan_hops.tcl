# Scan hops of a level: shared clock net and gate, length and buffers
# STAGE names the stage (5_cts unless set), DATABASE another database.
source flow/kit.tcl
set stage 5_cts
if {[info exists ::env(STAGE)]} {
  set stage $::env(STAGE)
}
set database $out/$stage.odb
if {[info exists ::env(DATABASE)]} {
  set database $::env(DATABASE)
}
read_db $database
set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Nearest clock gate above a flop, or the clock port when there is none
proc clock_gate {flop} {
  set net [[$flop findITerm CLK] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

proc net_hpwl {net} {
  set boxes {}
  foreach iterm [$net getITerms] {
    lappend boxes [centre [$iterm getInst]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend boxes [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set xs [lsort -integer [lmap point $boxes {lindex $point 0}]]
  set ys [lsort -integer [lmap point $boxes {lindex $point 1}]]
  return [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
}

# Each SI traced back through buffers to the flop that shifts into it
set hops 0
set same_leaf 0
set same_gate 0
set length 0
set buffered 0
set buffers 0
set ports 0
set shift_nets [dict create]
set kind_hops [dict create leaf 0 gate 0 apart 0]
set kind_buffered [dict create leaf 0 gate 0 apart 0]
set kind_buffers [dict create leaf 0 gate 0 apart 0]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm SI] getNet]
  set count 0
  set source NULL
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set driving [$driver getInst]
    if {[string match SDFH* [[$driving getMaster] getName]]} {
      set source $driving
      break
    }
    set input [$driving findITerm A]
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
    incr count
  }
  if {$source eq "NULL"} {
    incr ports
    continue
  }
  dict set shift_nets [[$source findITerm QN] getNet] 1

  incr hops
  incr buffers $count
  if {$count > 0} {
    incr buffered
  }
  if {[[$inst findITerm CLK] getNet] eq [[$source findITerm CLK] getNet]} {
    set kind leaf
    incr same_leaf
  } elseif {[clock_gate $inst] eq [clock_gate $source]} {
    set kind gate
  } else {
    set kind apart
  }
  if {$kind ne "apart"} {
    incr same_gate
  }
  dict incr kind_hops $kind
  dict incr kind_buffered $kind [expr {$count > 0}]
  dict incr kind_buffers $kind $count
  lassign [centre $inst] x0 y0
  lassign [centre $source] x1 y1
  incr length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

set hpwl 0
foreach net [dict keys $shift_nets] {
  incr hpwl [net_hpwl $net]
}

# Scan ports to the chain ends, through their buffers
set port_length 0
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]] && ![string match scan_out* [$bterm getName]]} {
    continue
  }
  set box [$bterm getBBox]
  set pin [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  set net [$bterm getNet]
  set end NULL
  for {set depth 0} {$depth < 16 && $end eq "NULL"} {incr depth} {
    if {[string match scan_in* [$bterm getName]]} {
      set next NULL
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          set next [$iterm getInst]
        }
      }
    } elseif {[driver_of $net] ne "NULL"} {
      set next [[driver_of $net] getInst]
    } else {
      set next NULL
    }
    if {$next eq "NULL" || [[$next getMaster] isBlock]} {
      break
    }
    if {[string match SDFH* [[$next getMaster] getName]]} {
      set end $next
    } elseif {[string match scan_in* [$bterm getName]]} {
      set net [[$next findITerm Y] getNet]
    } else {
      set net [[$next findITerm A] getNet]
    }
  }
  if {$end eq "NULL"} {
    continue
  }
  lassign [centre $end] x y
  incr port_length [expr {abs($x - [lindex $pin 0]) + abs($y - [lindex $pin 1])}]
}

proc share {part whole} {
  return [format "%d of %d (%.1f%%)" $part $whole [expr {100.0 * $part / max($whole, 1)}]]
}
puts "scan_hops: $database, $hops flop to flop hops, $ports from a port"
puts "scan_hops: same leaf clock net [share $same_leaf $hops]"
puts "scan_hops: same clock gate [share $same_gate $hops]"
puts "scan_hops: buffered [share $buffered $hops], $buffers buffers"
foreach {kind label} {leaf "same leaf net" gate "same gate, other leaf net" apart "other gate"} {
  puts "scan_hops: $label, [dict get $kind_hops $kind] hops, [dict get $kind_buffered $kind] buffered,\
[dict get $kind_buffers $kind] buffers"
}
puts "scan_hops: hop length [format %.0f [ord::dbu_to_microns $length]] um,\
ports to chain ends [format %.0f [ord::dbu_to_microns $port_length]] um,\
shift net HPWL [format %.0f [ord::dbu_to_microns $hpwl]] um"
