# Bad case for the constraint check: a clock pin that the bank does not have,
# and a response output left without its delay.
set_clock_latency 50 [get_pins u_missing/CLK]
unset_output_delay -clock clk [get_ports resp_valid]
