# barreleye_rc constraints

# Select mode
# Sign-off names the mode in SIGNOFF_MODE. The flow sets sdc_mode, where free is func with the test inputs left open.
if {[info exists ::sdc_mode]} {
    set mode $::sdc_mode
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    error "barreleye_rc.sdc: set sdc_mode or SIGNOFF_MODE to func, shift or free"
}
if {$mode ni {func shift free}} {
    error "barreleye_rc.sdc: unknown mode $mode"
}

# Periods by mode
if {$mode eq "shift"} {
    set clk_period 40.0
    set pclk_period 40.0
} else {
    set clk_period 7.233
    set pclk_period 20.0
}

# Core clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# APB clock
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 0.6 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks pclk]

# Propagate clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Hold test inputs in shift
if {$mode eq "shift"} {
    # test_mode opens the clock gates and bypasses the reset synchronizers while the chains shift
    set_case_analysis 1 [get_ports test_mode]
    # scan_en selects the scan data input of every scan flop
    set_case_analysis 1 [get_ports scan_en]
}

# Hold test inputs in func
if {$mode eq "func"} {
    # test_mode is low in functional operation
    set_case_analysis 0 [get_ports test_mode]
    # scan_en is low in functional operation
    set_case_analysis 0 [get_ports scan_en]
}

# Drive and load every port
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Limit fanout as the cell library does
set_max_fanout 8 [current_design]

# Derate cells and nets for variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Count port budgets from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk]
set apb_arrival [at_mean_arrival pclk]

# Budgets by mode
if {$mode eq "shift"} {
    set request_budget [expr {0.25 * $clk_period}]
    set result_budget [expr {0.25 * $clk_period}]
    set apb_budget [expr {0.25 * $pclk_period}]
} else {
    set request_budget 3.3
    set result_budget 3.9
    set apb_budget 8.0
}
set core_scan_budget [expr {0.25 * $clk_period}]
set apb_scan_budget [expr {0.25 * $pclk_period}]

# Request port, west
set request_inputs [get_ports {req_valid req_last req_data[*]}]
set request_outputs [get_ports req_ready]
set_input_delay {*}$core_arrival -max $request_budget $request_inputs
set_input_delay {*}$core_arrival -min 0.0 $request_inputs
set_output_delay {*}$core_arrival -max $request_budget $request_outputs
set_output_delay {*}$core_arrival -min 0.0 $request_outputs

# Result port and frame handshake, east
set result_inputs [get_ports {res_ready frame_req}]
set result_outputs [get_ports {res_valid res_last res_data[*] frame_ack}]
set_input_delay {*}$core_arrival -max $result_budget $result_inputs
set_input_delay {*}$core_arrival -min 0.0 $result_inputs
set_output_delay {*}$core_arrival -max $result_budget $result_outputs
set_output_delay {*}$core_arrival -min 0.0 $result_outputs

# APB and interrupt, north
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr irq}]
set_input_delay {*}$apb_arrival -max $apb_budget $apb_inputs
set_input_delay {*}$apb_arrival -min 0.0 $apb_inputs
set_output_delay {*}$apb_arrival -max $apb_budget $apb_outputs
set_output_delay {*}$apb_arrival -min 0.0 $apb_outputs

# Scan chains, shift and free modes
# In func the chains do not shift, and the specification gives their ports no budget.
if {$mode ne "func"} {
    # Scan chains 0 to 6 in clk
    set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
    set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
    set_input_delay {*}$core_arrival -max $core_scan_budget $core_scan_inputs
    set_input_delay {*}$core_arrival -min 0.0 $core_scan_inputs
    set_output_delay {*}$core_arrival -max $core_scan_budget $core_scan_outputs
    set_output_delay {*}$core_arrival -min 0.0 $core_scan_outputs

    # Scan chain 7 in pclk
    set apb_scan_inputs [get_ports {scan_in[7]}]
    set apb_scan_outputs [get_ports {scan_out[7]}]
    set_input_delay {*}$apb_arrival -max $apb_scan_budget $apb_scan_inputs
    set_input_delay {*}$apb_arrival -min 0.0 $apb_scan_inputs
    set_output_delay {*}$apb_arrival -max $apb_scan_budget $apb_scan_outputs
    set_output_delay {*}$apb_arrival -min 0.0 $apb_scan_outputs
}

# Scan outputs in func
if {$mode eq "func"} {
    # scan_out follows the last flop of its chain and carries data only in shift, so one period bounds it
    set_max_delay 7.0 -to [get_ports {scan_out[*]}]
    # scan_in is held low outside scan, as the integration notes ask, and reaches only the chain heads' scan inputs
    set_case_analysis 0 [get_ports {scan_in[*]}]
}

# Crossings between the clocks
# clk and pclk are asynchronous. Every crossing goes through a synchronizer or carries data held by a synchronized
# handshake, so it is bounded to one clk period to keep the capture window short, and its hold check is void.
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# Hold between asynchronous clocks has no meaning
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# Same bound from pclk to clk, for the request, its held address and data, and the core's flags
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# Hold between asynchronous clocks has no meaning
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Asynchronous resets
# Each reset asserts asynchronously and is released through its synchronizer, so it is bounded and has no hold check.
set_max_delay 7.0 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# Removal is covered by the synchronizers, not by the port's timing
set_false_path -hold -from [get_ports {rst_n presetn}]

# Test inputs left open in the flow
if {$mode eq "free"} {
    # test_mode and scan_en are static in every mode, so they are only bounded to let their fanout be buffered
    set_max_delay 7.0 -ignore_clock_latency -from [get_ports {test_mode scan_en}]
    # Static test inputs have no hold requirement
    set_false_path -hold -from [get_ports {test_mode scan_en}]
}
