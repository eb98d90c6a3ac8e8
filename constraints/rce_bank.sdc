# rce_bank constraints, in ps and fF

# Mode: func, shift or mbist. A caller may set ::sdc_mode before reading this
# file, ::sdc_no_driver to 1 for the view of the block that omits the driving
# cell, and ::sdc_test_free to 1 to leave the test controls free, as the
# implementation flow does so that scan_en gets its buffer tree and the shift
# paths get repaired.
if {![info exists ::sdc_mode]} {
  set ::sdc_mode func
  if {[info exists ::env(SIGNOFF_MODE)]} {
    set ::sdc_mode $::env(SIGNOFF_MODE)
  }
}
if {$::sdc_mode ni {func shift mbist}} {
  error "rce_bank.sdc: unknown mode $::sdc_mode"
}
if {![info exists ::sdc_no_driver]} {
  set ::sdc_no_driver 0
}
if {![info exists ::sdc_test_free]} {
  set ::sdc_test_free 0
}
set shift [expr {$::sdc_mode eq "shift"}]

# Core clock
set clk_period [expr {$shift ? 10000 : 1111}]
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Test controls
if {!$::sdc_test_free} {
  # scan_en opens every clock gate and selects the scan inputs, so it is held
  # at its mode's value: 1 while shifting, 0 in functional and MBIST operation.
  set_case_analysis $shift [get_ports scan_en]
  # test_mode only bypasses the reset synchronizer and is held with scan_en.
  set_case_analysis $shift [get_ports test_mode]
}

# Loads and drivers
set_load 5 [all_outputs]
if {!$::sdc_no_driver} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The tag and PLRU macros ship a typical view only, so they take 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x28}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x28}]

# Port budgets
# Both sides of the bank boundary launch from flops near the pin window,
# since the top's dispatch registers sit under it and every bank output
# leaves a flop. A launch takes about 75 ps of clock-to-output at SS, an
# inverter, a port buffer and 20 um of wire, so the launching side owns
# 200 ps and the receiving side gets the rest, 1111 - 35 - 200 = 876 ps.
# MBIST steps come from the controller in the spine centre, up to 80 um from
# each window, and the top's core reset spans the die, so those inputs take
# 400 and 600 ps.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set launch 200
set receive [expr {1111 - 35 - $launch}]

set request_ports [get_ports {req_valid req_data[*] bank_id[*] scan_in[*] scan_en test_mode}]
set_input_delay {*}$outside -max $launch $request_ports
set_input_delay {*}$outside -min 0 $request_ports

set bist_ports [get_ports {bist_valid bist_data[*]}]
set_input_delay {*}$outside -max 400 $bist_ports
set_input_delay {*}$outside -min 0 $bist_ports

set_input_delay {*}$outside -max 600 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

set_output_delay {*}$outside -max $receive [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# Test controls in the implementation flow
if {$::sdc_test_free} {
  # Left free in the flow, scan_en and test_mode still switch only around
  # shifting, whose clock runs at 10 ns, so their paths get nine core cycles.
  set_multicycle_path -setup 9 -from [get_ports {scan_en test_mode}]
  # The hold check stays on the launching edge.
  set_multicycle_path -hold 8 -from [get_ports {scan_en test_mode}]
}
