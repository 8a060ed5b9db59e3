source flow/open.tcl
source flow/eco_settings.tcl
source flow/eco_procs.tcl
read_views
read_db $base_flow_dir/7_final.odb
read_constraints 1
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer
set_max_fanout $max_fanout [current_design]
file mkdir $flow_dir/reports
set block [ord::get_db_block]

# fill comes out here and goes back in the finish stage
remove_fillers
set base_cells [instance_names]
puts "eco: [dict size $base_cells] cells of the 1.0 layout without fill"

# the new netlist, with the 1.0 chains, through the router's netlist patch
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
source $eco_netlist_hook
apply_netlist_patch $eco_target

# clock, reset and scan enable of each new cell from a tree net with room for it
set attached 0
foreach inst [$block getInsts] {
  if {[dict exists $base_cells [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm isOutputSignal]} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "CLK" || $pin eq "RESET_B" || $pin eq "SCE"} {
      attach_to_tree $iterm [expr {$pin eq "CLK"}]
      incr attached
    }
  }
}
puts "eco: $attached clock, reset and scan enable pins attached"
puts "eco: [rename_new_cells $base_cells gate] new cells"

place_new_cells $base_cells
set changed_nets {}
foreach inst [$block getInsts] {
  if {![dict exists $base_cells [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set changed_nets [$net getName] $net
      }
    }
  }
}
dict for {name net} $changed_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $changed_nets] nets of new cells routed again"
global_route -end_incremental -allow_congestion -congestion_report_file $flow_dir/reports/eco_congestion.rpt
detailed_route -output_drc $flow_dir/reports/5_patch_drc.rpt \
  -bottom_routing_layer $min_signal_layer -top_routing_layer $max_route_layer

set_extraction_rules_file $rcx_rules
extract_parasitics -for_timing -ext_model_file $rcx_rules
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
save_stage 5_patch
