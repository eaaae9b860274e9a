source /opt/signoff/sdc.tcl

# MODE
# Sign-off sets SIGNOFF_MODE for each of its modes, and the flow's own SDC sets
# it to flow.
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode func
}
if {$mode ni {func shift mbist flow}} {
    error "tmu_channel.sdc: unknown mode $mode"
}

# CORE PERIOD
# The 133 MHz part runs clk at 7.5 ns and the 166 MHz grade at 6.0 ns, in func
# and mbist. Sign-off gives the grade's period as SIGNOFF_CLK_NS, and the
# reset bound follows it as the budgets note derives it.
if {[info exists ::SIGNOFF_CLK_NS]} {
    set core_period $::SIGNOFF_CLK_NS
} elseif {[info exists ::env(SIGNOFF_CLK_NS)]} {
    set core_period $::env(SIGNOFF_CLK_NS)
} else {
    set core_period 7.5
}
switch -- $core_period {
    7.5 {
        set reset_bound 4.0
    }
    6.0 {
        set reset_bound 2.5
    }
    default {
        error "tmu_channel.sdc: no budgets for a $core_period ns core period"
    }
}

# CLOCKS
# In shift both pins carry the tester's scan clock, so both run at 40 ns in phase.
set clk_period [expr {$mode eq "shift" ? 40.0 : $core_period}]
set ring_period 40.0
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 0.225 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# CASE ANALYSIS
switch $mode {
    func {
        # Scan, test and MBIST are off in functional operation.
        set_case_analysis 0 [get_ports scan_en]
        # test_mode is static and low outside scan.
        set_case_analysis 0 [get_ports test_mode]
        # mbist_mode is static and low outside MBIST.
        set_case_analysis 0 [get_ports mbist_mode]
    }
    shift {
        # Every flop takes its scan input in shift.
        set_case_analysis 1 [get_ports scan_en]
        # test_mode holds the synchronized resets released and every clock gate open.
        set_case_analysis 1 [get_ports test_mode]
        # mbist_mode is static and low during scan.
        set_case_analysis 0 [get_ports mbist_mode]
    }
    mbist {
        # At-speed MBIST runs with the functional capture path and no scan.
        set_case_analysis 0 [get_ports scan_en]
        # test_mode is static and low during MBIST.
        set_case_analysis 0 [get_ports test_mode]
        # mbist_mode is static and high for the whole MBIST run.
        set_case_analysis 1 [get_ports mbist_mode]
    }
}

# DRIVERS AND LOADS
# A block's timing views are written with TIMING_VIEWS set, and then the clock
# ports have no driver, which the views would count into every arc.
if {[info exists ::env(TIMING_VIEWS)] && $::env(TIMING_VIEWS)} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
} else {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}

# South outputs see 15 um of wire and the top's port buffer, north outputs the
# strip up to the top's first repeater.
set_load 0.010 [get_ports {fail[*]}]
set_load 0.040 [get_ports {rec_data[*] rec_valid bist_fail[*] ring_out[*] scan_out[*]}]

set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# SOUTH EDGE, CLK
set_input_delay {*}$core -max 3.0 [get_ports {sample[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {sample[*]}]
set_input_delay {*}$core -max 4.05 [get_ports {vector[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {vector[*]}]
set_output_delay {*}$core -max 4.05 [get_ports {fail[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {fail[*]}]

# NORTH EDGE, CLK
set_input_delay {*}$core -max 4.0 [get_ports {bist_cmd[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {bist_cmd[*]}]
set_output_delay {*}$core -max 4.0 [get_ports {rec_data[*] rec_valid bist_fail[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {rec_data[*] rec_valid bist_fail[*]}]

# NORTH EDGE, RING_CLK
set_input_delay {*}$ring -max 23.775 [get_ports {ring_in[*]}]
set_input_delay {*}$ring -min 0.0 [get_ports {ring_in[*]}]
set_output_delay {*}$ring -max 23.775 [get_ports {ring_out[*]}]
set_output_delay {*}$ring -min 0.0 [get_ports {ring_out[*]}]

# SCAN PORTS
# The scan flops check their scan input whatever scan_en is, so the chain ends
# are timed in every mode. They get half the 40 ns shift clock outside in
# shift, and the 133 MHz part's half period, 3.75 ns, in func and mbist at
# either grade.
set scan_budget [expr {$mode eq "shift" ? 20.0 : 3.75}]
set_input_delay {*}$core -max $scan_budget [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[*]}]

# The flow leaves the test controls free, so that it builds their trees and
# repairs the shift paths as well as the functional ones.
if {$mode eq "flow"} {
    set_input_delay {*}$core -max 0.0 [get_ports {scan_en test_mode mbist_mode}]
    set_input_delay {*}$core -min 0.0 [get_ports {scan_en test_mode mbist_mode}]
}

# RESETS
# rst_n and ring_rst_n are asserted asynchronously and released through each
# domain's reset synchronizer, and rst_n is also sampled by a two-flop
# synchronizer for the registers in front of the SRAMs. The bound is the
# partition's share of one core period from the top's pin, and a hold check
# has no meaning for them.
set_max_delay -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}] $reset_bound
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# STATIC INPUTS
# chan_id is tied at the top and never changes. It is bounded only so that no
# path from it is left unconstrained.
set_max_delay -ignore_clock_latency -from [get_ports {chan_id[*]}] $core_period
set_false_path -hold -from [get_ports {chan_id[*]}]

# CROSSINGS BETWEEN CLK AND RING_CLK
# The two clocks are asynchronous outside shift. Every path between them is a
# request or acknowledge into a two-flop synchronizer, a reset state into one,
# or held data that such a synchronizer qualifies. Bounding each to one core
# period lets the data settle before the first stage can see the request.
# In shift both pins carry one tester clock, so the chain hops through the
# lockup latches are timed as ordinary paths, with no exception.
if {$mode ne "shift"} {
    set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk] $core_period
    set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk] $core_period
}

# A hold check between the asynchronous clocks has no meaning in func and
# mbist. The flow keeps it, with both clocks rising together as in shift,
# because the flip-flops check hold on their data inputs whatever scan_en is
# and shift times these paths too, so the flow must repair them.
if {$mode in {func mbist}} {
    set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
    set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
}
