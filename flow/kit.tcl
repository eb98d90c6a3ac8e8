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

# Timing views of one corner, SS unless CORNER says TT or FF, or of the
# corners that CORNERS lists together (slow and fast for repair). Standard
# cells come first, so that the session works in ps and fF.
set corner SS
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
}
set corners [list $corner]
set corner_option {}
if {[info exists ::env(CORNERS)]} {
  set corners $::env(CORNERS)
  define_corners {*}[string tolower $corners]
}
source $platform/liberty_suppressions.tcl
foreach corner_name $corners {
  if {[llength $corners] > 1} {
    set corner_option [list -corner [string tolower $corner_name]]
  }
  foreach flavour {LVT RVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120 INVBUF_%s_%s_nldm_220122 OA_%s_%s_nldm_211120 SIMPLE_%s_%s_nldm_211120} {
      read_liberty {*}$corner_option $platform/lib/NLDM/asap7sc7p5t_[format $group $flavour $corner_name].lib.gz
    }
    read_liberty {*}$corner_option $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_${corner_name}_nldm_220123.lib
  }
  foreach macro {fakeram_256x128 fakeram7_64x28 fakeram7_64x256} {
    read_liberty {*}$corner_option $platform/lib/NLDM/$macro.lib
  }
  if {$level eq "rce_top"} {
    read_liberty {*}$corner_option build/rce_bank/rce_bank_[string tolower $corner_name].lib
  }
}
