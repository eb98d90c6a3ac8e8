# Bad case for the flat timing check: the flops of u_bank1 clocked about
# 150 ps late, by latency on their clock pins where the clocks are ideal
# (trial) and by a slow root clock gate where they are propagated
set_clock_latency 150 [get_pins u_bank1/*/CLK]
set gate u_bank1/u_root_gate.u_icg
set_assigned_delay -cell -from [get_pins $gate/CLK] -to [get_pins $gate/GCLK] 150
