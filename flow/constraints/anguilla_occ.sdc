# Anguilla-OCC constraints

# Pick the mode
# Without MODE the flow gets the functional clocks with scan_en and
# test_mode left free, so that repair also sees the shift paths.
if {[info exists ::MODE]} {
    set mode $::MODE
} elseif {[info exists ::env(MODE)] && $::env(MODE) ne ""} {
    set mode $::env(MODE)
} else {
    set mode flow
}
if {$mode ni {func shift flow}} {
    error "anguilla_occ.sdc: unknown mode '$mode'"
}

# Clocks
if {$mode eq "shift"} {
    set core_period 40.0
    set mem_period 40.0
    set setup_margin_core 1.2
    set setup_margin_mem 1.2
} else {
    set core_period 7.518
    set mem_period 6.666
    set setup_margin_core 0.226
    set setup_margin_mem 0.2
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name mem_clk -period $mem_period [get_ports mem_clk]
set_clock_uncertainty -setup $setup_margin_core [get_clocks core_clk]
set_clock_uncertainty -setup $setup_margin_mem [get_clocks mem_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk mem_clk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Hold the test controls
# Functional mode runs with scan and the reset bypass off.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
}
# Shift mode runs the chains with the reset synchronizers bypassed.
if {$mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
}

# Drive and load every port
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Count budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set mem_outside [at_mean_arrival mem_clk]

# Vector input, north
set vector_in [get_ports {vec_valid vec_data[*]}]
set vector_out [get_ports vec_ready]
set_input_delay {*}$core_outside -max 3.4 $vector_in
set_input_delay {*}$core_outside -min 0.0 $vector_in
set_output_delay {*}$core_outside -max 3.4 $vector_out
set_output_delay {*}$core_outside -min 0.0 $vector_out

# Fetch request, west
set request_in [get_ports fetch_req_ready]
set request_out [get_ports {fetch_req_valid fetch_req_addr[*]}]
set_input_delay {*}$core_outside -max 3.8 $request_in
set_input_delay {*}$core_outside -min 0.0 $request_in
set_output_delay {*}$core_outside -max 3.8 $request_out
set_output_delay {*}$core_outside -min 0.0 $request_out

# Fetch return, west
set return_in [get_ports {fetch_rsp_valid fetch_rsp_data[*]}]
set return_out [get_ports fetch_rsp_ready]
set_input_delay {*}$core_outside -max 3.0 $return_in
set_input_delay {*}$core_outside -min 0.0 $return_in
set_output_delay {*}$core_outside -max 3.0 $return_out
set_output_delay {*}$core_outside -min 0.0 $return_out

# Results, east
set result_in [get_ports res_ready]
set result_out [get_ports {res_valid res_data[*]}]
set_input_delay {*}$core_outside -max 3.0 $result_in
set_input_delay {*}$core_outside -min 0.0 $result_in
set_output_delay {*}$core_outside -max 3.0 $result_out
set_output_delay {*}$core_outside -min 0.0 $result_out

# Pass-through bus, west to east
set_input_delay {*}$mem_outside -max 3.3 [get_ports {pass_in[*]}]
set_input_delay {*}$mem_outside -min 0.0 [get_ports {pass_in[*]}]
set_output_delay {*}$mem_outside -max 3.0 [get_ports {pass_out[*]}]
set_output_delay {*}$mem_outside -min 0.0 [get_ports {pass_out[*]}]

# Scan chains, west
set core_test [expr {0.3 * $core_period}]
set mem_test [expr {0.3 * $mem_period}]
set_input_delay {*}$core_outside -max $core_test [get_ports {scan_in[*]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_outside -max $core_test [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {scan_out[*]}]
set_input_delay {*}$mem_outside -max $mem_test [get_ports scan_mem_in]
set_input_delay {*}$mem_outside -min 0.0 [get_ports scan_mem_in]
set_output_delay {*}$mem_outside -max $mem_test [get_ports scan_mem_out]
set_output_delay {*}$mem_outside -min 0.0 [get_ports scan_mem_out]

# Test controls, west
# scan_en and test_mode reach registers of both clocks, so each gets a delay on each.
set test_controls [get_ports {scan_en test_mode}]
set_input_delay {*}$core_outside -max $core_test $test_controls
set_input_delay {*}$core_outside -min 0.0 $test_controls
set_input_delay {*}$mem_outside -max $mem_test -add_delay $test_controls
set_input_delay {*}$mem_outside -min 0.0 -add_delay $test_controls

# Resets, west
set resets [get_ports {core_rst_n mem_rst_n}]
set_input_delay 0.0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0.0 -clock mem_clk [get_ports mem_rst_n]
# Both resets are asserted asynchronously and released through occ_reset_sync,
# so the pins get a bound on their wiring in place of a clocked budget.
set_max_delay -ignore_clock_latency 5.0 -from $resets
# Assertion has no hold relation to either clock.
set_false_path -hold -from $resets

# Separate the two clocks
# core_clk and mem_clk come from unrelated sources and share no signal. Only
# the free test controls reach both, and those are constant in sign-off modes.
if {$mode eq "flow"} {
    set_clock_groups -asynchronous -group core_clk -group mem_clk
}
