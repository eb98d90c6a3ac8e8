# rce_top constraints, in ps and fF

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
  error "rce_top.sdc: unknown mode $::sdc_mode"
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

# AHB-Lite clock
set hclk_period [expr {$shift ? 10000 : 2500}]
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 35 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# Test controls
if {!$::sdc_test_free} {
  # scan_en opens every clock gate and selects the scan inputs, so it is held
  # at its mode's value: 1 while shifting, 0 in functional and MBIST operation.
  set_case_analysis $shift [get_ports scan_en]
  # test_mode only bypasses the reset synchronizers and is held with scan_en.
  set_case_analysis $shift [get_ports test_mode]
}
if {!$::sdc_test_free && $::sdc_mode ne "func"} {
  # The tester holds mbist_en high for a whole MBIST run and low while it
  # shifts. In functional mode it stays free, as the asynchronous start it is.
  set_case_analysis [expr {$::sdc_mode eq "mbist"}] [get_ports mbist_en]
}

# Loads and drivers
set_load 5 [all_outputs]
set_load 10 [get_ports {fread_valid fread_data[*]}]
if {!$::sdc_no_driver} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
# The banks' timing views carry no transition limit on their inputs, so the
# kit's own 320 ps limit is set on the whole design to cover their pins.
set_max_transition 320 [current_design]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The stream macros ship a typical view only, so they take 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# Port budgets, from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ahb_clock [at_mean_arrival hclk]

# Host lookup and response (west)
set host_inputs [get_ports {lookup_valid lookup_data[*] resp_ready}]
set host_outputs [get_ports {lookup_ready resp_valid resp_data[*]}]
set_input_delay {*}$core_clock -max 500 $host_inputs
set_input_delay {*}$core_clock -min 0 $host_inputs
set_output_delay {*}$core_clock -max 500 $host_outputs
set_output_delay {*}$core_clock -min 0 $host_outputs

# Write-invalidate (west) and fill completion (east)
set near_inputs [get_ports {winv_valid winv_data[*] fill_valid fill_data[*]}]
set near_outputs [get_ports {winv_ready fill_ready}]
set_input_delay {*}$core_clock -max 445 $near_inputs
set_input_delay {*}$core_clock -min 0 $near_inputs
set_output_delay {*}$core_clock -max 445 $near_outputs
set_output_delay {*}$core_clock -min 0 $near_outputs

# Speculative flash-read request (east, far neighbour)
set_input_delay {*}$core_clock -max 555 [get_ports fread_ready]
set_input_delay {*}$core_clock -min 0 [get_ports fread_ready]
set_output_delay {*}$core_clock -max 555 [get_ports {fread_valid fread_data[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {fread_valid fread_data[*]}]

# AHB-Lite (north)
# AHB-Lite releases hresetn just after a rising edge of hclk, so it is timed
# as an AHB input into the one reset register.
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready
  hresetn}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set_input_delay {*}$ahb_clock -max 1250 $ahb_inputs
set_input_delay {*}$ahb_clock -min 0 $ahb_inputs
set_output_delay {*}$ahb_clock -max 1250 $ahb_outputs
set_output_delay {*}$ahb_clock -min 0 $ahb_outputs

# Test (north)
# The tester's scan and MBIST pins get 40% of the core clock's period, which
# leaves a shift path room for a repeater chain across the die. Chain 19 is
# the hclk chain, so its two ends are timed against hclk.
set test_budget [expr {0.4 * $clk_period}]
set clk_scan_in {}
set clk_scan_out {}
for {set chain 0} {$chain < 19} {incr chain} {
  lappend clk_scan_in "scan_in\[$chain\]"
  lappend clk_scan_out "scan_out\[$chain\]"
}
set test_inputs [get_ports [concat $clk_scan_in {scan_en test_mode}]]
set test_outputs [get_ports [concat $clk_scan_out {mbist_done mbist_fail}]]
set_input_delay {*}$core_clock -max $test_budget $test_inputs
set_input_delay {*}$core_clock -min 0 $test_inputs
set_output_delay {*}$core_clock -max $test_budget $test_outputs
set_output_delay {*}$core_clock -min 0 $test_outputs
set_input_delay {*}$ahb_clock -max $test_budget [get_ports {scan_in[19]}]
set_input_delay {*}$ahb_clock -min 0 [get_ports {scan_in[19]}]
set_output_delay {*}$ahb_clock -max $test_budget [get_ports {scan_out[19]}]
set_output_delay {*}$ahb_clock -min 0 [get_ports {scan_out[19]}]

# Asynchronous inputs
# rst_n and mbist_en enter two-flop synchronizers in the clk domain. Each is
# launched by the core clock and bounded by one period of it.
set_input_delay {*}$core_clock 0 [get_ports {rst_n mbist_en}]
# rst_n reaches only the core reset synchronizer, and in test mode the
# registers through its bypass, within one core cycle.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
# rst_n is synchronized before use, so it has no hold requirement.
set_false_path -hold -from [get_ports rst_n]
if {$::sdc_mode eq "func"} {
  # mbist_en reaches only its synchronizer, within one core cycle.
  set_max_delay $clk_period -ignore_clock_latency -from [get_ports mbist_en]
  # mbist_en is synchronized before use, so it has no hold requirement.
  set_false_path -hold -from [get_ports mbist_en]
}

# clk and hclk crossings
# Configuration crosses to clk through a request/acknowledge handshake with
# held data, and single-bit controls through synchronizers. Each of these
# paths is bounded by one core clock period.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# The held data is sampled at least two cycles after it settles.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
# Counter snapshots and status levels cross back to hclk alike, bounded by
# one core clock period.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# The snapshot data is held until the acknowledge returns.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]

# Test controls in the implementation flow
if {$::sdc_test_free} {
  # Left free in the flow, scan_en and test_mode still switch only around
  # shifting, whose clock runs at 10 ns, so their paths get nine core cycles.
  set_multicycle_path -setup 9 -from [get_ports {scan_en test_mode}]
  # The hold check stays on the launching edge.
  set_multicycle_path -hold 8 -from [get_ports {scan_en test_mode}]
  # Into the hclk domain the crossing's one-period maximum delay would win
  # over the multicycle path, so the same nine core cycles are given there
  # as a maximum delay from the ports. Its hold is already false.
  set_max_delay [expr {9 * $clk_period}] -from [get_ports {scan_en test_mode}] -to [get_clocks hclk]
  # rst_n reaches the registers through the reset synchronizer's bypass only
  # while test_mode is set, when the clock runs at 10 ns, so those paths get
  # the same nine core cycles. The synchronizer keeps its one cycle.
  set_max_delay [expr {9 * $clk_period}] -ignore_clock_latency -from [get_ports rst_n]
  set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n] \
    -to [get_pins u_core_reset_sync.meta_reg/D]
}
