set design [expr {[info exists ::env(DESIGN)] ? $::env(DESIGN) : "etretat_hdr"}]
set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
# the count given to the router on its command line (-threads) stands
set thread_count [expr {[llength [info commands thread_count]] ? [thread_count] : 8}]

# inputs
set synth_netlist [expr {[info exists ::env(SYNTH_NETLIST)] ? $::env(SYNTH_NETLIST) : "$flow_dir/1_synth.v"}]
set func_sdc [expr {[info exists ::env(FUNC_SDC)] ? $::env(FUNC_SDC) : "constraints/etretat_hdr_func.sdc"}]
set shift_sdc constraints/etretat_hdr_scan_shift.sdc
set dont_use_file [expr {[info exists ::env(DONT_USE_FILE)] ? $::env(DONT_USE_FILE) : "build/dont_use.txt"}]

# parts
# The product and the derivative share every setting below but these. The core height is the one
# outline figure, frozen at each part's RTL freeze from its synthesized cell area (make outline). A
# macro named under orients takes that orientation instead of its row's. The SRAM clock window is min,
# max and aim of the lead at the slow corner, in ns. The read reach holds each SRAM read register
# within that many um of its A_DOUT pin after global placement; the product, whose layout is frozen,
# leaves them where timing-driven placement puts them.
set parts {
  etretat_hdr {
    core_height 1530.9
    wide_macro RM_IHPSG13_1P_512x64_c2_bm_bist
    orients {}
    sram_clock_advance {0.85 1.0 0.925}
    sram_read_reach {}
  }
  etretat_hdr_xga {
    core_height 1406.16
    wide_macro RM_IHPSG13_1P_256x64_c2_bm_bist
    orients {u_band R0}
    sram_clock_advance {0.85 1.2 1.025}
    sram_read_reach 50.0
  }
}
if {![dict exists $parts $design]} {
  error "no settings for part $design"
}
set part [dict get $parts $design]

# kit views
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set rc_script $platform_dir/setRC.tcl
set rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
# the kit's own SRAM Liberty is read: the flow platform's 512x64 copy gives A_DOUT a limit of 6.4e-14 pF
set macro_masters [list RM_IHPSG13_1P_256x32_c2_bm_bist [dict get $part wide_macro]]
set corner_tags {
  slow {slow_1p08V_125C slow_1p08V_125C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
  typ  {typ_1p20V_25C typ_1p20V_25C}
}
set timing_corners {slow fast}

# floorplan
set core_height [dict get $part core_height]
set die_aspect 1.5
set core_inset_x 30.0
set core_inset_y 20.0
set target_utilization 52.0
set utilization_tolerance 1.0
set site_name CoreSite

set macro_halo 20.0
set grid_row_gap 40.0
set grid_channel 170.0
set table_west_offset 40.0
set table_gap 40.0
set table_lift 150.0
set channel_mouth 50.0

set macro_rows {
  north  {u_grid0 u_grid1}
  second {u_grid2 u_band}
  table  {u_lin0 u_lin1 u_lin2 u_ocurve}
  corner {u_linebuf}
}
set row_orients {north R0 second MX table R0 corner MX}
set macro_orients [dict get $part orients]
set allowed_orients {R0 MX MY R180}

# pins
set pin_layer Metal2
set pin_pitch 5.0
set pin_west_margin 20.0
set pin_group_gap 20.0

# layers
# Metal1 to Metal5 tracks follow the cells' grid (0.48 um sites, rows of nine 0.42 um tracks); the flow
# platform's own pitches miss it
set track_pitches {
  Metal1 {0.48 0.42}
  Metal2 {0.48 0.42}
  Metal3 {0.48 0.42}
  Metal4 {0.48 0.42}
  Metal5 {0.48 0.42}
  TopMetal1 {2.28 2.28}
  TopMetal2 {4.0 4.0}
}
set min_signal_layer Metal1
set min_route_layer Metal2
set max_route_layer TopMetal1
set chip_layer TopMetal2

# power grid
set rail_width 0.44
set metal5_width 2.2
# metal5 straps sit halfway between two rails, so that the rail vias up to TopMetal1 pass beside them
set metal5_pitch_rows 20
set metal5_offset_rows 2.5
set macro_metal5_width 2.2
set macro_metal5_pitch 20.0
# the core grid stops this close to a macro, so rails inside a placement halo still reach the straps
set pdn_macro_halo 5.0
set topmetal1_width 3.0
set topmetal1_pitch 75.6
set topmetal1_offset 30.0
# a row piece must cross a TopMetal1 strap of each net, which alternate at this pitch
set min_row_piece [expr {2 * $topmetal1_pitch + 1.0}]

# scan
set scan_chain_count 8
set scan_flop_map {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbp_2  sg13g2_sdfrbpq_2
}
set scan_flop_masters {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2}
# a chain may pass a synchronizer's first stage but must never end on one, nor on a spare, whose data
# is tied
set scan_end_excluded {*stage1_n* spare_*}

# spare cells
# One group in each lattice tile that holds rows, and one beside the control of each unit named
# here; the groups beside the register file and AXI slave hang on clk_axi.
set spare_tile 250.0
set spare_rows 3
set spare_macro_clearance 40.0
set spare_group {
  sg13g2_inv_2 2
  sg13g2_buf_2 3
  sg13g2_buf_4 1
  sg13g2_nand2_2 1
  sg13g2_nor2_2 1
  sg13g2_and2_2 1
  sg13g2_or2_2 1
  sg13g2_a21oi_2 1
  sg13g2_xor2_1 1
  sg13g2_xnor2_1 1
  sg13g2_mux2_2 2
  sg13g2_sdfrbpq_1 2
  sg13g2_slgcp_1 1
  sg13g2_antennanp 2
}
set spare_tie_low sg13g2_tielo
set spare_tie_high sg13g2_tiehi
set spare_tie_loads 8
# The group's flops hang on a clock gate of their own, whose GATE is tied low and whose SCE is scan_en,
# so they shift in test and stop in function. A change that uses a flop moves GATE to the high tie.
set spare_clock_gate sg13g2_slgcp_1
set spare_units {u_frame_timing u_axi_slave u_regs u_compress u_splat u_blur u_slice}
set spare_axi_units {u_axi_slave u_regs}

# placement
set place_density 0.60
set place_pad 1
set sram_read_reach [dict get $part sram_read_reach]

# clock tree
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_max_skew 0.15
lassign [dict get $part sram_clock_advance] sram_clock_advance_min sram_clock_advance_max sram_clock_advance_aim
set sram_clock_advance_margin 0.03
set sram_trim_buffer sg13g2_buf_1
set sram_tap_buffer sg13g2_buf_8
set sram_delay_buffer sg13g2_buf_4
set sram_repeater_buffer sg13g2_buf_16
set sram_clock_pin A_CLK
set repeater_distance 400.0
set sram_eco_rounds 4

# repair
# Hold is repaired in both modes to 0.03 ns above the sign-off target of 0.05 ns, for the gap between
# the flow's parasitics and sign-off's at the fast corner.
set setup_margin 0.0
set hold_margin 0.08
set hold_uncertainty 0.05
set sram_hold_margin 0.10
set max_fanout 8

# routing
set layer_adjustments {
  Metal2 0.65
  Metal3 0.50
  Metal4 0.15
  Metal5 0.15
  TopMetal1 0.15
}
set route_overflow_edges 10
set route_setup_gate -0.10
set route_hold_gate -0.05
set antenna_cell sg13g2_antennanp
set antenna_margin 30
set antenna_rounds 3

# decaps
# Decaps go in before detailed routing. Each row piece of 41 sites (19.7 um) that gets a decap keeps a free
# run of five sites for the cells of the routed stages (trims, hold buffers, diodes).
set decap_cells {sg13g2_decap_8 sg13g2_decap_4}
set decap_piece_sites 41
set decap_reserve_sites 5
set decap_sram_clearance 30.0
set decap_port_clearance 10.0
set decap_port_skip {clk scan_clk scan_en test_mode rst_n rst_axi_n}

# finish
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
