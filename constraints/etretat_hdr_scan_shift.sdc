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

# spare flip-flops
# Each spare group's two flops hang on a clock gate whose enable is tied low until a metal-only change
# moves it to a tie-high. The timer reads a gate with a constant low enable as stopped, even where its
# test input is high in shift, so the spare flops are timed in both modes as such a change leaves them.
set spare_gate_enables [get_pins -quiet spare_*_slgcp_*/GATE]
if {[llength $spare_gate_enables] > 0} {
    set_case_analysis 1 $spare_gate_enables
}
