# rdoq scan shift mode

# Clocks
# The tester drives both clocks at 10 ns in phase, so shift paths between them are timed as synchronous.
create_clock -name clk -period 10000 [get_ports clk]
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
# Hold scan shift on: every scan flop takes SI and every clock gate passes the clock.
set_case_analysis 1 [get_ports scan_en]
# Hold test mode on: the reset synchronizers are held out of reset, so the flops shift freely.
set_case_analysis 1 [get_ports test_mode]

# Port loads and drivers
set_load 10 [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

# Budgets from the mean clock arrival at the registers, 40% of the shift period
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]

# Scan chains and core ports
set core_inputs [get_ports {scan_in* coef_valid* coef_data* lvl_ready* cost_ready* bin_valid bin_data*}]
set core_outputs [get_ports {scan_out* coef_ready* lvl_valid* lvl_data* cost_valid* cost_data*}]
set_input_delay {*}$outside -max 4000 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max 4000 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# APB ports
set apb_inputs [get_ports {paddr* psel penable pwrite pwdata*}]
set apb_outputs [get_ports {prdata* pready pslverr}]
set_input_delay {*}$apb_outside -max 4000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 4000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# Functional crossings between clk and pclk
# With scan_en held, every flop takes SI, so the D pins at the end of a crossing capture nothing in this mode.
# Their paths keep the functional mode's bound of one core period. Scan paths between the clocks end on SI
# pins or on the lockup latches, so they stay timed as synchronous shift paths.
set crossing_ends_clk [get_pins -of_objects [all_registers -clock clk -edge_triggered] -filter "name == D"]
set crossing_ends_pclk [get_pins -of_objects [all_registers -clock pclk -edge_triggered] -filter "name == D"]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks pclk] -to $crossing_ends_clk
# The clocks only share a phase in this mode because the tester gives them one, and the D pins are deselected.
set_false_path -hold -from [get_clocks pclk] -to $crossing_ends_clk
# Same for the core-to-APB direction.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk] -to $crossing_ends_pclk
# No hold check on those D pins either.
set_false_path -hold -from [get_clocks clk] -to $crossing_ends_pclk

# Reset inputs
# rst_n and presetn stay asynchronous inputs in test. Bound them to one core period, as in the functional mode.
set reset_inputs [get_ports {rst_n presetn}]
set_max_delay 1176 -ignore_clock_latency -from $reset_inputs
# A reset input has no clock, so it has no hold check.
set_false_path -hold -from $reset_inputs
