# Bad case for the shift check: in chain 17 of the top, the flop at position
# 101 takes its SI from the net ahead of position 100, so the chain skips a flop
if {$level eq "rce_top"} {
  set handle [open build/rce_top/chains.txt]
  foreach line [split [read $handle] "\n"] {
    lassign $line chain position name
    if {$chain eq "17" && $position in {100 101}} {
      set flop($position) $name
    }
  }
  close $handle

  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    foreach position {100 101} {
      if {[string map {\\ {}} [$inst getName]] eq $flop($position)} {
        set pin($position) [$inst findITerm SI]
      }
    }
  }
  set skipped_net [$pin(100) getNet]
  $pin(101) disconnect
  $pin(101) connect $skipped_net
}
