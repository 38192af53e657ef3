# MODE
# Sign-off names the mode. The flow leaves it unset and gets the functional
# period with scan_en and test_mode free, so that shift paths get hold repair.
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}

# CLOCKS
# The 1.5 GHz grade sets CLK_CORE_PERIOD (ps) in its flow and sign-off
# configurations; without it the period is release 1.0's.
set core_period 714.0
if {[info exists ::env(CLK_CORE_PERIOD)]} {
  set core_period $::env(CLK_CORE_PERIOD)
}
if {$mode eq "shift"} {
  set period 10000.0
} else {
  set period $core_period ;# ps
}
create_clock -name clk_core -period $period [get_ports clk_core]
set_clock_uncertainty -setup 21 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# TEST CONTROLS
if {$mode eq "func"} {
  # Functional mode: no shift and every clock gate under its own enable.
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
  # Shift mode: every clock gate is held open. scan_en stays free, so its
  # tree to every SE pin and the capture paths are timed at the shift period.
  set_case_analysis 1 [get_ports test_mode]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs] ;# fF

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register files have only a typical view, so they get 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64}]

# PORT BUDGETS
# Every lane input goes straight into a flop and every output comes from a
# flop, while the top carries the signal from its own flop across the sampler
# strip and the channel. The top gets 60% of the period, and the lane keeps
# 40% for its port buffer, the wire to its flop and setup.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]
set budget [expr {0.60 * $period}]
set_input_delay {*}$outside -max $budget [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0.0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max $budget [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]

# TEST CONTROLS IN THE FLOW
if {$mode eq "flow"} {
  # scan_en and test_mode only switch in test, and sign-off times scan_en's
  # setup in shift mode at the shift period, so the flow gives them 14
  # functional cycles, the shift period.
  set_multicycle_path -setup 14 -from [get_ports {scan_en test_mode}]
  set_multicycle_path -hold 13 -from [get_ports {scan_en test_mode}]
}
