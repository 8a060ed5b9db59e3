source flow/open.tcl
read_views
read_def $flow_dir/6_2_splice.def
read_constraints 1
file mkdir $flow_dir/reports

# The spliced DEF is the final layout: nothing is placed, sized or filled here.
check_supply_pins
check_placement -verbose
drt::check_drc -output_file $flow_dir/reports/7_final_drc.rpt
set channel [open $flow_dir/reports/7_final_drc.rpt]
set drc_count [regexp -all {violation type:} [read $channel]]
close $channel
set antenna_count [check_antennas -report_file $flow_dir/reports/7_final_antenna.rpt]
puts "final: router violations $drc_count, antenna violations $antenna_count"
if {$drc_count || $antenna_count} {
  puts "FAIL final: the spliced layout has router or antenna violations"
  exit 1
}

save_stage 7_final
write_verilog $flow_dir/7_final.v
write_verilog -include_pwr_gnd $flow_dir/7_final_pg.v

set_extraction_rules_file $rcx_rules
extract_parasitics -for_timing -ext_model_file $rcx_rules
write_spef $flow_dir/7_final.spef
report_design_area
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
