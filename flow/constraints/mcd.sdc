# ------------------------------------------------------------------------------
# mcd.sdc : mcd constraints shared by every mode
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# mcd_func.sdc and mcd_shift.sdc name their mode. The flow reads this file
# alone and closes both modes in one pass, with scan_en and test_mode left
# free so that shift paths get hold repair.
set mode flow
if {[info exists ::sdc_mode]} {
    set mode $::sdc_mode
}
if {$mode ni {func shift flow}} {
    error "mcd.sdc: unknown mode $mode"
}

# ==============================================================================
# Clocks
# ==============================================================================
set core_period 7.30
set reg_period  40.0
if {$mode eq "shift"} {
    set core_period 40.0
}

create_clock -name core_clk -period $core_period [get_ports clk]
create_clock -name reg_clk  -period $reg_period  [get_ports reg_clk]

set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Clock-tree slew, held at every pin of the tree at both corners
set_max_transition 0.5 -clock_path [all_clocks]

# ==============================================================================
# Mode
# ==============================================================================
if {$mode eq "func"} {
    # Functional mode holds scan and test off
    set_case_analysis 0 [get_ports scan_en]
    # Functional mode keeps the reset synchronisers in the reset path
    set_case_analysis 0 [get_ports test_mode]
}
if {$mode eq "shift"} {
    # Shift mode selects the scan inputs of every register
    set_case_analysis 1 [get_ports scan_en]
    # Shift mode bypasses the reset synchronisers to the pins
    set_case_analysis 1 [get_ports test_mode]
}

# ==============================================================================
# Drivers, loads and derates
# ==============================================================================
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ==============================================================================
# core_clk interfaces
# ==============================================================================
set core_outside [at_mean_arrival core_clk]

# Receive lanes, west
set rx_inputs [get_ports {rx_data[*] rx_valid[*] rx_sof[*] rx_eof[*]}]
set_input_delay  {*}$core_outside -max 2.6 $rx_inputs
set_input_delay  {*}$core_outside -min 0.0 $rx_inputs
set_output_delay {*}$core_outside -max 2.9 [get_ports {rx_ready[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {rx_ready[*]}]

# Transmit lanes, east
set tx_outputs [get_ports {tx_data[*] tx_valid[*] tx_sof[*] tx_eof[*]}]
set_input_delay  {*}$core_outside -max 2.6 [get_ports {tx_ready[*]}]
set_input_delay  {*}$core_outside -min 0.0 [get_ports {tx_ready[*]}]
set_output_delay {*}$core_outside -max 2.9 $tx_outputs
set_output_delay {*}$core_outside -min 0.0 $tx_outputs

# Crossing bus, north to south
set_input_delay  {*}$core_outside -max 3.6 [get_ports {xbus_in[*]}]
set_input_delay  {*}$core_outside -min 0.0 [get_ports {xbus_in[*]}]
set_output_delay {*}$core_outside -max 3.3 [get_ports {xbus_out[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {xbus_out[*]}]

# ==============================================================================
# reg_clk interfaces
# ==============================================================================
set reg_outside [at_mean_arrival reg_clk]

# Register port, south
set reg_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay  {*}$reg_outside -max 16.0 $reg_inputs
set_input_delay  {*}$reg_outside -min 0.0  $reg_inputs
set_output_delay {*}$reg_outside -max 16.0 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$reg_outside -min 0.0  [get_ports {reg_ack reg_rdata[*]}]

# ==============================================================================
# Scan ports
# ==============================================================================
# Chains 0 to 6 shift on core_clk and chain 7 on reg_clk. A quarter of the
# period is left outside each way.
set scan_core_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_core_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set core_scan_budget [expr {0.25 * $core_period}]
set reg_scan_budget  [expr {0.25 * $reg_period}]

set_input_delay  {*}$core_outside -max $core_scan_budget $scan_core_in
set_input_delay  {*}$core_outside -min 0.0 $scan_core_in
set_output_delay {*}$core_outside -max $core_scan_budget $scan_core_out
set_output_delay {*}$core_outside -min 0.0 $scan_core_out

set_input_delay  {*}$reg_outside -max $reg_scan_budget [get_ports {scan_in[7]}]
set_input_delay  {*}$reg_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$reg_outside -max $reg_scan_budget [get_ports {scan_out[7]}]
set_output_delay {*}$reg_outside -min 0.0 [get_ports {scan_out[7]}]

set_input_delay {*}$core_outside -max $core_scan_budget [get_ports scan_en]
set_input_delay {*}$core_outside -min 0.0 [get_ports scan_en]

if {$mode eq "flow"} {
    # scan_en changes only between shift and capture, with the 40 ns test
    # clock, so the flow gives it five core periods to reach every register.
    set_multicycle_path -setup 5 -from [get_ports scan_en]
    # Hold stays at the launch edge of the five-period window
    set_multicycle_path -hold 4 -from [get_ports scan_en]
    # Into reg_clk registers the same window replaces the crossing bound
    set_max_delay [expr {5 * $core_period}] -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks reg_clk]

    # test_mode is static in every mode, so it is bounded like an asynchronous
    # input.
    set_max_delay $core_period -ignore_clock_latency -from [get_ports test_mode]
    # No hold check on a static pin
    set_false_path -hold -from [get_ports test_mode]
}

# ==============================================================================
# Resets
# ==============================================================================
# Both resets are asynchronous to their clocks and are released through
# two-stage synchronisers, so each pin is bounded at one core period.
set_max_delay 7.3 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
# No hold check on an asynchronous reset pin
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# ==============================================================================
# Clock-domain crossings
# ==============================================================================
# reg_clk to core_clk carries only the request into its synchroniser and the
# address, write enable and write data that the four-phase handshake holds
# stable until the acknowledge. Each path is bounded at one core period.
set_max_delay 7.3 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
# Synchronised and held paths have no hold relation between the clocks
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]

# core_clk to reg_clk carries only the acknowledge into its synchroniser and
# the read data, which is held while the acknowledge is high.
set_max_delay 7.3 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
# Synchronised and held paths have no hold relation between the clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
