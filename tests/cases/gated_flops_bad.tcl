# Bad case for the gated-flop check: every second flop clocked straight
# from the level's clk port, as if its clock gate had been bypassed
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set flip 0
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    continue
  }
  set flip [expr {!$flip}]
  if {$flip} {
    set pin [$inst findITerm CLK]
    $pin disconnect
    $pin connect $clock_net
  }
}
