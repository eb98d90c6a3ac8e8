# Netlist of the level's latest database, for the simulations of the checks
source checks/database.tcl
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $::env(NETLIST)
puts "NETLIST $level $database"
