# MODE
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
    error "prescreen.sdc: unknown mode $mode"
}

# CLOCKS
# The 1.5 GHz grade sets CLK_CORE_PERIOD (ps) in its flow and sign-off
# configurations; without it the period is release 1.0's.
set func_core_period 714
if {[info exists ::env(CLK_CORE_PERIOD)]} {
    set func_core_period $::env(CLK_CORE_PERIOD)
}
if {$mode eq "func"} {
    set core_period $func_core_period
    set fabric_period 1250
} else {
    set core_period 10000
    set fabric_period 10000
}

create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 21 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

create_clock -name clk_fabric -period $fabric_period [get_ports clk_fabric]
set_clock_uncertainty -setup 38 [get_clocks clk_fabric]
set_clock_uncertainty -hold 8 [get_clocks clk_fabric]

# CASE ANALYSIS
# Sign-off holds the test inputs per mode. The flow leaves them free, so that
# it repairs hold on the shift paths and times the functional paths in one run.
if {[info exists ::env(SIGNOFF_MODE)]} {
    if {$mode eq "func"} {
        set_case_analysis 0 [get_ports scan_en]
        set_case_analysis 0 [get_ports test_mode]
    } else {
        # Shift holds only test_mode. scan_en switches between shift and
        # capture, so its tree to every SE pin is timed at the shift period.
        set_case_analysis 1 [get_ports test_mode]
    }
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs] ;# fF

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The memories have a typical view alone, so they take 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_*]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set fabric [at_mean_arrival clk_fabric]

proc port_budget {clock delay inputs outputs} {
    if {[llength $inputs]} {
        set_input_delay {*}$clock -max $delay $inputs
        set_input_delay {*}$clock -min 0 $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$clock -max $delay $outputs
        set_output_delay {*}$clock -min 0 $outputs
    }
}

set intake_in [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast rst_core_n}]
set intake_out [get_ports s_axis_tready]
set verdict_in [get_ports m_verdict_ready]
set verdict_out [get_ports {m_verdict_valid m_verdict_data[*]}]
set ahb_in [get_ports {ahb_h* rst_fabric_n} -filter "direction == input"]
set ahb_out [get_ports {ahb_h* irq} -filter "direction == output"]

# Chains 0 to 38 shift on clk_core, chain 39 on clk_fabric.
proc bus_bits {bus first last} {
    set names {}
    for {set i $first} {$i <= $last} {incr i} {
        lappend names "$bus\[$i\]"
    }
    get_ports $names
}

set scan_core_in [bus_bits scan_in 0 38]
set scan_core_out [bus_bits scan_out 0 38]
set scan_fabric_in [bus_bits scan_in 39 39]
set scan_fabric_out [bus_bits scan_out 39 39]

# Functional budgets of each grade, in ps: intake, verdict.
set func_budgets {714 {321 250} 666 {300 233}}
if {![dict exists $func_budgets $func_core_period]} {
    error "prescreen.sdc: no port budgets for a clk_core period of $func_core_period ps"
}
if {$mode eq "func"} {
    lassign [dict get $func_budgets $func_core_period] intake_budget verdict_budget
    set ahb_budget 688
} else {
    set intake_budget [expr {0.30 * $core_period}]
    set verdict_budget $intake_budget
    set ahb_budget [expr {0.30 * $fabric_period}]
}
set core_scan_budget [expr {0.30 * $core_period}]
set fabric_scan_budget [expr {0.30 * $fabric_period}]

port_budget $core $intake_budget $intake_in $intake_out
port_budget $core $verdict_budget $verdict_in $verdict_out
port_budget $fabric $ahb_budget $ahb_in $ahb_out
port_budget $core $core_scan_budget $scan_core_in $scan_core_out
port_budget $fabric $fabric_scan_budget $scan_fabric_in $scan_fabric_out

# scan_en and test_mode reach flops of both clocks. In func mode they are
# constants at sign-off, and in shift mode scan_en gets 30% of the period.
set test_budget [expr {$mode eq "func" ? 0 : 0.30 * $core_period}]
set test_inputs [get_ports {scan_en test_mode}]
port_budget $core $test_budget $test_inputs {}
set_input_delay {*}$fabric -add_delay -max $test_budget $test_inputs
set_input_delay {*}$fabric -add_delay -min 0 $test_inputs
if {![info exists ::env(SIGNOFF_MODE)]} {
    # The test inputs only change in test, and sign-off times their setup in
    # shift mode at the shift period. Their setup at the functional period
    # would cost a buffer tree built for speed, so the flow times their hold.
    set_false_path -setup -from $test_inputs
}

# CROSSINGS
# Thresholds, snapshots and interrupt events cross between the clocks as
# four-phase handshakes through two-flop synchronizers, and every payload
# stays still in its sender until the request is acknowledged. One clk_core
# period from launch to capture keeps a payload settled before its request is
# seen at the other end. Hold between unrelated clocks has no meaning.
set crossing [expr {min($core_period, $fabric_period)}]
set_max_delay $crossing -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fabric]
set_max_delay $crossing -ignore_clock_latency -from [get_clocks clk_fabric] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fabric]
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_core]

# A reset port's delay counts from its own domain's mean register arrival.
proc mean_latency {clock} {
    if {[catch {mean_clock_arrival $clock} latency]} {
        # With both corners loaded, as in the layout flow, the slow one counts.
        set latency [mean_clock_arrival $clock slow]
    }
    return $latency
}

# rst_fabric_n also enters the clk_core synchronizer, and in test mode its
# bypass. It spends the AHB budget outside, so its bound runs one crossing
# past that budget and the clk_fabric mean arrival.
set_max_delay [expr {[mean_latency clk_fabric] + $ahb_budget + $crossing}] -ignore_clock_latency \
    -from [get_ports rst_fabric_n] -to [get_clocks clk_core]
# rst_core_n enters the clk_fabric synchronizer alike, after the intake budget
# and the clk_core mean arrival.
set_max_delay [expr {[mean_latency clk_core] + $intake_budget + $crossing}] -ignore_clock_latency \
    -from [get_ports rst_core_n] -to [get_clocks clk_fabric]
