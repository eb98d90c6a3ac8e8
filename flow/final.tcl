# Fill, final database and DEF
source flow/kit.tcl
read_db $out/5_3_eco.odb

# Filler cells only: decap cells placed after routing can break spacing to
# the wires, and the taps stay as they are. Each Vt has its own fillers,
# since a gap takes the implant of its neighbours.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

write_db $out/6_final.odb
write_def $out/6_final.def
