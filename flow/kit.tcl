# Kit, macro and block views for every OpenROAD stage
set level $::env(LEVEL)
set out build/$level
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(THREADS)

# Physical views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram7_64x28 fakeram7_64x256} {
  read_lef $platform/lef/$macro.lef
}
if {$level eq "rce_top"} {
  read_lef build/rce_bank/rce_bank.lef
}

# Timing views of one corner, SS unless CORNER says TT or FF. Standard cells
# come first, so that the session works in ps and fF.
set corner SS
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
}
source $platform/liberty_suppressions.tcl
foreach flavour {LVT RVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120 INVBUF_%s_%s_nldm_220122 OA_%s_%s_nldm_211120 SIMPLE_%s_%s_nldm_211120} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $flavour $corner].lib.gz
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
}
foreach macro {fakeram_256x128 fakeram7_64x28 fakeram7_64x256} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
if {$level eq "rce_top"} {
  read_liberty build/rce_bank/rce_bank_[string tolower $corner].lib
}
