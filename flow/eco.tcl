source flow/open.tcl
open_stage 5_route 1
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer
set_max_fanout $max_fanout [current_design]
foreach inst [macro_instances] {
  set_clock_uncertainty -hold [expr {$hold_uncertainty + $sram_hold_margin - $hold_margin}] \
    [get_pins [$inst getName]/$sram_clock_pin]
}
file mkdir $flow_dir/reports

set decaps_routed [decap_count]

# timing on extracted wires
set_extraction_rules_file $rcx_rules
repair_routed_timing -hold_margin $hold_margin -extract_args "-ext_model_file $rcx_rules"
puts "routed repair: [clear_decaps_under_cells] decaps removed under new cells, [remove_stray_fill] fill cells of the repair removed"

# SRAM clock trims on extracted wires; each round routes the changed nets again, and the last one
# only measures
hold_sram_clocks 0
for {set round 0} {$round < $sram_eco_rounds} {incr round} {
  extract_parasitics -for_timing -ext_model_file $rcx_rules
  if {[sram_clocks_settled] || $round == $sram_eco_rounds - 1} {
    break
  }
  global_route -start_incremental
  set changed [tune_sram_clocks {} 1]
  if {[llength $changed] == 0} {
    global_route -end_incremental
    break
  }
  puts "sram clock trims: [clear_decaps_under_cells] decaps removed under them"
  detailed_placement
  foreach net $changed {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $flow_dir/reports/6_eco_drc.rpt \
    -bottom_routing_layer $min_signal_layer -top_routing_layer $max_route_layer
}
hold_sram_clocks 1

for {set round 0} {$round < $antenna_rounds} {incr round} {
  if {[check_antennas -report_file $flow_dir/reports/6_eco_antenna.rpt] == 0} {
    break
  }
  repair_antennas $antenna_cell -ratio_margin $antenna_margin
  puts "antenna diodes: [clear_decaps_under_cells] decaps removed under them"
  detailed_route -output_drc $flow_dir/reports/6_eco_drc.rpt \
    -bottom_routing_layer $min_signal_layer -top_routing_layer $max_route_layer
}

extract_parasitics -for_timing -ext_model_file $rcx_rules
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_hold_by_corner "routed, functional"
save_stage 6_eco_func 0

# hold in shift mode
read_shift_constraints
extract_parasitics -for_timing -ext_model_file $rcx_rules
report_hold_by_corner "routed, shift before repair"
repair_routed_timing -hold_margin $hold_margin -skip_design -extract_args "-ext_model_file $rcx_rules"
puts "routed shift repair: [clear_decaps_under_cells] decaps removed under new cells, [remove_stray_fill] fill cells of the repair removed"
for {set round 0} {$round < $antenna_rounds} {incr round} {
  if {[check_antennas -report_file $flow_dir/reports/6_eco_antenna.rpt] == 0} {
    break
  }
  repair_antennas $antenna_cell -ratio_margin $antenna_margin
  puts "antenna diodes: [clear_decaps_under_cells] decaps removed under them"
  detailed_route -output_drc $flow_dir/reports/6_eco_drc.rpt \
    -bottom_routing_layer $min_signal_layer -top_routing_layer $max_route_layer
}
extract_parasitics -for_timing -ext_model_file $rcx_rules
report_hold_by_corner "routed, shift"
puts "port keep-outs: [clear_decaps_round_port_cells] decaps removed round cells that the routed stages added"
check_placement -verbose
puts "decaps: $decaps_routed after routing, [decap_count] after the routed stage"
save_stage 6_eco
