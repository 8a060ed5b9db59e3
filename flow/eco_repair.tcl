source flow/open.tcl
source flow/eco_settings.tcl
source flow/eco_procs.tcl
open_stage 5_patch 1
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer
set_max_fanout $max_fanout [current_design]
foreach inst [macro_instances] {
  set_clock_uncertainty -hold [expr {$hold_uncertainty + $sram_hold_margin - $hold_margin}] \
    [get_pins [$inst getName]/$sram_clock_pin]
}
file mkdir $flow_dir/reports
set block [ord::get_db_block]
set known [instance_names]

# Repair reaches only the nets of the ECO's cells: every other net and every 1.0 cell is held, so the
# 1.0 paths keep the margins that their own repair gave them.
set held_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set touched 0
  foreach iterm [$net getITerms] {
    if {[string match $eco_prefix* [[$iterm getInst] getName]]} {
      set touched 1
      break
    }
  }
  if {!$touched} {
    $net setDoNotTouch 1
    incr held_nets
  }
}
set held_cells 0
foreach inst [$block getInsts] {
  if {![string match $eco_prefix* [$inst getName]]} {
    $inst setDoNotTouch 1
    incr held_cells
  }
}
puts "eco: $held_cells cells and $held_nets nets held"

set_extraction_rules_file $rcx_rules
extract_parasitics -for_timing -ext_model_file $rcx_rules
report_worst_slack -max
report_worst_slack -min

foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
puts "eco: [rename_new_cells $known repair] repair cells"
place_new_cells $known
global_route -end_incremental -allow_congestion -congestion_report_file $flow_dir/reports/eco_congestion.rpt
detailed_route -output_drc $flow_dir/reports/6_eco_drc.rpt \
  -bottom_routing_layer $min_signal_layer -top_routing_layer $max_route_layer

# antenna rounds; each repair needs the router again
for {set round 0} {$round < $eco_antenna_rounds} {incr round} {
  if {[check_antennas -report_file $flow_dir/reports/6_eco_antenna.rpt] == 0} {
    break
  }
  set known [instance_names]
  repair_antennas $antenna_cell -ratio_margin $antenna_margin
  puts "eco: [rename_new_cells $known antenna] antenna diodes"
  detailed_route -output_drc $flow_dir/reports/6_eco_drc.rpt \
    -bottom_routing_layer $min_signal_layer -top_routing_layer $max_route_layer
}

foreach net [$block getNets] {
  $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
extract_parasitics -for_timing -ext_model_file $rcx_rules
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
save_stage 6_eco
