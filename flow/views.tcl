# Hand-off views of the final level: netlist and SPEF, and the constraints
# of the session's mode (SDC_MODE) as the timer reads them on the built tree
source flow/kit.tcl
read_db $out/6_final.odb
file mkdir $out/views

set ::sdc_mode $::env(SDC_MODE)
set ::clock_tree_built 1
read_sdc constraints/$level.sdc
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_sdc -digits 3 $out/views/${level}_$::sdc_mode.sdc

if {$::sdc_mode eq "func"} {
  write_verilog -remove_cells {FILLER* TAPCELL*} $out/views/$level.v
  write_spef $out/views/$level.spef
}
