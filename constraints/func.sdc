# rdoq functional mode

# Clocks
create_clock -name clk -period 1176 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 35 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# Propagate once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM and register file macros have only a typical Liberty view, so their delays carry 10% instead of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# Test controls
# The functional mode runs with scan shift off and the reset synchronizers in use, so both test inputs are held at 0.
# The flow sets ::test_controls_free to time them as clocked inputs instead, so that shift paths get hold repair.
set test_inputs [get_ports {test_mode scan_en}]
if {![info exists ::test_controls_free] || !$::test_controls_free} {
    # Hold scan shift off in the functional mode.
    set_case_analysis 0 [get_ports scan_en]
    # Hold the reset synchronizer bypass off in the functional mode.
    set_case_analysis 0 [get_ports test_mode]
}

# Port loads and drivers
set_load 10 [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

# Budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]

# Coefficient stream, west
set coef_inputs [get_ports {coef_valid* coef_data*}]
set_input_delay {*}$outside -max 470 $coef_inputs
set_input_delay {*}$outside -min 0 $coef_inputs
set_output_delay {*}$outside -max 530 [get_ports coef_ready*]
set_output_delay {*}$outside -min 0 [get_ports coef_ready*]

# Level and cost streams, east
set ready_inputs [get_ports {lvl_ready* cost_ready*}]
set_input_delay {*}$outside -max 470 $ready_inputs
set_input_delay {*}$outside -min 0 $ready_inputs
set stream_outputs [get_ports {lvl_valid* lvl_data* cost_valid* cost_data*}]
set_output_delay {*}$outside -max 530 $stream_outputs
set_output_delay {*}$outside -min 0 $stream_outputs

# Bin feed, north
set bin_inputs [get_ports {bin_valid bin_data*}]
set_input_delay {*}$outside -max 620 $bin_inputs
set_input_delay {*}$outside -min 0 $bin_inputs

# APB, north
set apb_inputs [get_ports {paddr* psel penable pwrite pwdata*}]
set apb_outputs [get_ports {prdata* pready pslverr}]
set_input_delay {*}$apb_outside -max 5000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 5000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# Scan ports, south
set_input_delay {*}$outside -max 470 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 530 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
if {[info exists ::test_controls_free] && $::test_controls_free} {
    set_input_delay {*}$outside -max 470 $test_inputs
    set_input_delay {*}$outside -min 0 $test_inputs
}

# Crossings between clk and pclk
# Every path between the two clocks ends on a two-flop synchronizer, or on data held stable under a synchronized
# request or acknowledge. Bound it to one core period so that it settles within a cycle of the receiving side.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# The clocks have no phase relation, so a hold check between them means nothing. The synchronizer covers it.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# Same bound for the APB-to-core direction: synchronized request, or address and data held under it.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# No phase relation from pclk to clk either, so no hold check.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Reset inputs
# Time through the asynchronous clear of the reset synchronizers, which OpenSTA skips by default. The bounds below
# then reach the handshake outputs that the synchronized resets gate.
set ::sta_preset_clear_arcs_enabled 1

# rst_n and presetn assert asynchronously and are released through reset synchronizers. Bound their paths to one
# core period so that every synchronizer and reset gate sees the assertion within a cycle.
set reset_inputs [get_ports {rst_n presetn}]
set_max_delay 1176 -ignore_clock_latency -from $reset_inputs
# A reset input has no clock, so it has no hold check.
set_false_path -hold -from $reset_inputs

# coef_ready, lvl_valid and cost_valid fall as soon as rst_n falls, through the clear of the core reset
# synchronizer. Bound that path, with the 530 ps output budget that the timer subtracts, to one core period, so
# that the partner sees them low from the second clk edge after rst_n falls and no transfer happens there or
# later. At the first edge the partner can still see them high.
set_max_delay 1176 -ignore_clock_latency -from [get_ports rst_n] -to [get_ports {coef_ready* lvl_valid* cost_valid*}]
# pready also falls through the clear of the APB reset synchronizer, but a bound on that path would count the 5 ns
# APB output budget against one core period and can never be met. Cut it for setup. Its two pieces stay bounded:
# presetn to the synchronizer by the bound above, and the synchronizer to pready by the pclk output budget.
set_false_path -setup -from [get_ports presetn] -to [get_ports pready]
