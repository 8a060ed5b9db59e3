source flow/open.tcl
open_stage 6_eco 1
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer
file mkdir $flow_dir/reports

# fill and supplies
filler_placement $filler_cells
global_connect
check_placement -verbose

# final checks
check_wiring
drt::check_drc -output_file $flow_dir/reports/7_final_drc.rpt
set channel [open $flow_dir/reports/7_final_drc.rpt]
set drc_count [regexp -all {violation type:} [read $channel]]
close $channel
set antenna_count [check_antennas -report_file $flow_dir/reports/7_final_antenna.rpt]
puts "final: router violations $drc_count, antenna violations $antenna_count"

# the database and DEF are written before extraction, which drops the router's patches
save_stage 7_final
write_verilog $flow_dir/7_final.v
write_verilog -include_pwr_gnd $flow_dir/7_final_pg.v

set_extraction_rules_file $rcx_rules
extract_parasitics -for_timing -ext_model_file $rcx_rules
write_spef $flow_dir/7_final.spef
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
