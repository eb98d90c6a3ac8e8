# Clock tree step of the bank, sourced by flow/cts.tcl once the tree is
# built and legalized

# Delay buffers out of the free branch
# The tree builder pads the branch of the free registers (stage valids, issue
# slot, reset and initialization flops) with a chain of BUFx12 from the clock
# port, so that they meet the registers below the root and stage gates. That
# chain runs in every cycle, idle ones too. It is taken out here. The
# builder's chains below the gates stay, since they balance the stage gates'
# deeper trees.
set port_net [[$block findBTerm clk] getNet]
set removed 0
foreach inst [$block getInsts] {
  if {![string match delaybuf_*_clk [$inst getName]]} {
    continue
  }
  set input_net [[$inst findITerm A] getNet]
  if {[gate_of $input_net] ne ""} {
    continue
  }
  set output_net [[$inst findITerm Y] getNet]
  foreach load [$output_net getITerms] {
    if {![$load isOutputSignal]} {
      $load disconnect
      $load connect $input_net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
  incr removed
}
puts "cts: $removed delay buffers of the tree builder removed from the free branch"

# Root gate on the port
# The builder gives the root gate a tree of its own, two BUFx12 from the
# port, which run in every cycle and delay every gated register by about
# 45 ps at SS. The gate stands at the centre of its loads, 29 um from the
# port, so it takes its clock straight from the port instead.
set root_clock [[$block findInst u_root_gate.u_icg] findITerm CLK]
set net [$root_clock getNet]
set feed 0
while {[llength [$net getBTerms]] == 0} {
  set net [[[[driver_of $net] getInst] findITerm A] getNet]
  incr feed
}
$root_clock disconnect
$root_clock connect $port_net
puts "cts: root gate fed from the port, $feed buffers cut off"

# Free registers on a delay line
# The free registers leave the builder's branch for one line of BUFx4 from
# the port, each 60 um square of them a group with a tap of its own, at the
# net that brings them nearest the registers' median.
set free_registers {}
set free_gates {}
foreach {load registers} [register_branches $port_net free_gates] {
  set flops {}
  foreach register $registers {
    if {[string match SDF* [[[$register getInst] getMaster] getName]]} {
      lappend flops $register
    }
  }
  if {[llength $flops] == [llength $registers]} {
    lappend free_registers {*}$flops
  }
}
set groups {}
foreach members [square_groups $free_registers 60.0] {
  lappend groups $members $members
}
set free_line [build_line clkbuf_free $port_net $groups 24]

# The builder's branch is only cut off the port here, since deleting its
# buffers in this session crashed repair_design (ORD-2018). Global routing
# deletes it with the other unloaded clock buffers.
proc has_sinks {inst} {
  if {[is_dummy_load $inst]} {
    return 0
  }
  if {![string match BUF* [[$inst getMaster] getName]]} {
    return 1
  }
  foreach load [[[$inst findITerm Y] getNet] getITerms] {
    if {![$load isOutputSignal] && [has_sinks [$load getInst]]} {
      return 1
    }
  }
  return 0
}

set detached {}
foreach load [$port_net getITerms] {
  if {![$load isOutputSignal] && ![has_sinks [$load getInst]]} {
    lappend detached $load
  }
}
foreach load $detached {
  $load disconnect
}
puts "cts: [llength $free_registers] free registers on the clk delay line in [expr {[llength $groups] / 2}] groups"
detailed_placement
estimate_parasitics -placement
match_rounds clk $free_line [register_median $block clk]
puts "cts: clk delay line of [trim_line [lindex $free_line 0]] buffers"
detailed_placement
estimate_parasitics -placement
