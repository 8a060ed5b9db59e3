source flow/open.tcl
open_stage 2_floorplan
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer
set_max_fanout $max_fanout [current_design]

# first placement, for the spares and the chains
global_placement -density $place_density -pad_left $place_pad -pad_right $place_pad
source flow/spares.tcl

set scan_step stitch
source flow/scan.tcl

# ports and placement
buffer_ports -inputs -outputs
global_placement -timing_driven -density $place_density -pad_left $place_pad -pad_right $place_pad
estimate_parasitics -placement
repair_design
set_placement_padding -global -left $place_pad -right $place_pad
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# gates of the CI flow: constraints as signed off, and every supply pin on its net
file mkdir $flow_dir/reports
set_case_analysis 0 [get_ports scan_en]
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops > $flow_dir/reports/3_place_check_setup.rpt
unset_case_analysis [get_ports scan_en]
if {[file size $flow_dir/reports/3_place_check_setup.rpt] > 0} {
  error "constraints leave gaps, see $flow_dir/reports/3_place_check_setup.rpt"
}
check_supply_pins

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
save_stage 3_place
write_verilog $flow_dir/3_place.v
