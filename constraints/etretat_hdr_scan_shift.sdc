source /opt/signoff/sdc.tcl

# shift clock
# In test mode the clock mux passes scan_clk to every register and the divider's gate is held open, so
# scan_clk is the only clock.
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]

set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# shift mode
# test_mode selects scan_clk at the clock mux and the reset pins at the reset muxes; scan_en selects the
# scan input at every scan flop.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# boundary
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# every other port, on scan_clk
set on_scan [at_mean_arrival scan_clk]
set shift_inputs [delete_from_list [all_inputs] [get_ports scan_clk]]
set_input_delay {*}$on_scan -max 16.0 $shift_inputs
set_input_delay {*}$on_scan -min 0.0 $shift_inputs
set_output_delay {*}$on_scan -max 16.0 [all_outputs]
set_output_delay {*}$on_scan -min 0.0 [all_outputs]
