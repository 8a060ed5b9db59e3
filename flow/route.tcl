source flow/open.tcl
open_stage 5_1_groute 1
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer
set_max_fanout $max_fanout [current_design]
foreach inst [macro_instances] {
  set_clock_uncertainty -hold [expr {$hold_uncertainty + $sram_hold_margin - $hold_margin}] \
    [get_pins [$inst getName]/$sram_clock_pin]
}
file mkdir $flow_dir/reports
file delete -force $flow_dir/reports/congestion.rpt
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_report_file $flow_dir/reports/congestion.rpt
estimate_parasitics -global_routing
set setup_wns [sta::worst_slack -max]
set hold_wns [sta::worst_slack -min]
puts [format "global route: setup %.3f ns, hold %.3f ns" $setup_wns $hold_wns]

# detailed routing starts only from a clean global route with timing nearly met; the congestion report
# counts gcell edges over the adjusted capacity, which still have free tracks, so a few are let pass
set overflow_edges 0
if {[file exists $flow_dir/reports/congestion.rpt]} {
  set channel [open $flow_dir/reports/congestion.rpt]
  set overflow_edges [regexp -all {violation type:} [read $channel]]
  close $channel
}
puts "global route: $overflow_edges gcell edges over the adjusted capacity"
if {$overflow_edges > $route_overflow_edges || $setup_wns < $route_setup_gate || $hold_wns < $route_hold_gate} {
  error "global route not ready for detailed routing: $overflow_edges edges over capacity, setup $setup_wns, hold $hold_wns"
}

puts "decaps before detailed routing: [decap_count]"
detailed_route -output_drc $flow_dir/reports/5_route_drc.rpt \
  -bottom_routing_layer $min_signal_layer -top_routing_layer $max_route_layer

# antenna rounds: each repair needs the router again
for {set round 0} {$round < $antenna_rounds} {incr round} {
  if {[check_antennas -report_file $flow_dir/reports/5_route_antenna.rpt] == 0} {
    break
  }
  repair_antennas $antenna_cell -ratio_margin $antenna_margin
  puts "antenna diodes: [clear_decaps_under_cells] decaps removed under them"
  detailed_route -output_drc $flow_dir/reports/5_route_drc.rpt \
    -bottom_routing_layer $min_signal_layer -top_routing_layer $max_route_layer
}
puts "antenna violations: [check_antennas -report_file $flow_dir/reports/5_route_antenna.rpt]"
puts "decaps after detailed routing: [decap_count]"
save_stage 5_route
