# Share of flops clocked through an integrated clock gate
source checks/database.tcl
set block [ord::get_db_block]

# Driver of a clock net, seen through buffers and inverters
proc clock_source {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return port
    }
    set master [[$driver getInst] getMaster]
    if {[string match ICG* [$master getName]]} {
      return gate
    }
    if {![regexp {^(BUF|INV|HB|CKINV)} [$master getName]]} {
      return [$master getName]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return unknown
}

set flops 0
set gated 0
set sources {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(SDF|DFF)} [$master getName]]} {
    continue
  }
  incr flops
  set source [clock_source [[$inst findITerm CLK] getNet]]
  if {$source eq "gate"} {
    incr gated
  } else {
    dict incr sources $source
  }
}
puts "FLOPS $level $flops $gated [file tail $database]"
dict for {source count} $sources {
  puts "UNGATED $level $source $count"
}
