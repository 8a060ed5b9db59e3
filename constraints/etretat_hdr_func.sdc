source /opt/signoff/sdc.tcl

# core clock
# The layout is built for the 140 MHz grade. The 115 MHz grade's sign-off sets CLOCK_PERIOD_NS to 8.695.
set clock_period 7.142
if {[info exists ::CLOCK_PERIOD_NS]} {
    set clock_period $::CLOCK_PERIOD_NS
} elseif {[info exists ::env(CLOCK_PERIOD_NS)]} {
    set clock_period $::env(CLOCK_PERIOD_NS)
}
create_clock -name clk -period $clock_period [get_ports clk]

# clk_axi is clk through the divider's clock gate, which passes every other pulse while clk_axi_en toggles.
# The gate has no arc from its enable to GCLK, so the latency is traced through CLK alone.
create_generated_clock -name clk_axi -source [get_ports clk] -master_clock clk -edges {1 2 5} \
    [get_pins u_clock_divider.u_gate.u_cell/GCLK]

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

# functional mode
# test_mode selects clk at the clock mux and the synchronizers at the reset muxes; scan_en selects the
# functional data at every scan flop.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# boundary
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# input stream and resets, on clk
set on_clk [at_mean_arrival clk]
set stream_inputs [get_ports {in_valid in_sof in_eol in_raw0[*] in_raw1[*] in_raw2[*]}]
set_input_delay {*}$on_clk -max 3.5 $stream_inputs
set_input_delay {*}$on_clk -min 0.0 $stream_inputs

# both resets go through a two-flop synchronizer on clk, so they are timed as ordinary inputs, with the
# stream's budget
set reset_inputs [get_ports {rst_n rst_axi_n}]
set_input_delay {*}$on_clk -max 3.5 $reset_inputs
set_input_delay {*}$on_clk -min 0.0 $reset_inputs

# output stream, on clk
set stream_outputs [get_ports {out_valid out_sof out_eol out_pixel[*]}]
set_output_delay {*}$on_clk -max 3.9 $stream_outputs
set_output_delay {*}$on_clk -min 0.0 $stream_outputs

# AXI4-Lite, on clk_axi; its clock enable on clk
set_input_delay {*}$on_clk -max 3.5 [get_ports clk_axi_en]
set_input_delay {*}$on_clk -min 0.0 [get_ports clk_axi_en]

set on_axi [at_mean_arrival clk_axi]
set axi_inputs [get_ports {axi_awaddr[*] axi_awprot[*] axi_awvalid axi_wdata[*] axi_wstrb[*] axi_wvalid
    axi_bready axi_araddr[*] axi_arprot[*] axi_arvalid axi_rready}]
set_input_delay {*}$on_axi -max 8.7 $axi_inputs
set_input_delay {*}$on_axi -min 0.0 $axi_inputs

set axi_outputs [get_ports {axi_awready axi_wready axi_bresp[*] axi_bvalid axi_arready axi_rdata[*]
    axi_rresp[*] axi_rvalid}]
set_output_delay {*}$on_axi -max 8.7 $axi_outputs
set_output_delay {*}$on_axi -min 0.0 $axi_outputs

# scan ports
# The delays give each port its clock for check_setup. scan_in is cut only once the chains are stitched,
# since before that it reaches no register. scan_out is not cut: in this mode it carries the last
# register of its chain and is timed like the output stream.
set scan_inputs [get_ports {scan_in[*]}]
set_input_delay {*}$on_clk -max 3.5 $scan_inputs
set_input_delay {*}$on_clk -min 0.0 $scan_inputs
set scan_outputs [get_ports {scan_out[*]}]
set_output_delay {*}$on_clk -max 3.9 $scan_outputs
set_output_delay {*}$on_clk -min 0.0 $scan_outputs
if {[llength [get_fanout -from $scan_inputs -endpoints_only]] > 0} {
    # scan_en is held 0 here, so no scan flop loads scan_in; the equivalence check of the stitched netlist,
    # run with scan_en at 0, proves that scan_in reaches no register
    set_false_path -from $scan_inputs
}

# spare flip-flops
# Each spare group's two flops hang on a clock gate whose enable is tied low until a metal-only change
# moves it to a tie-high. The timer reads a gate with a constant low enable as stopped, even where its
# test input is high in shift, so the spare flops are timed in both modes as such a change leaves them.
set spare_gate_enables [get_pins -quiet spare_*_slgcp_*/GATE]
if {[llength $spare_gate_enables] > 0} {
    set_case_analysis 1 $spare_gate_enables
}
