source flow/open.tcl
open_stage 2_floorplan
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer
set_max_fanout $max_fanout [current_design]

# first placement, for the spares and the chains
global_placement -density $place_density -pad_left $place_pad -pad_right $place_pad
source flow/spares.tcl

# the constraints were read before the spares existed; their spare gates are held open as there
set_case_analysis 1 [get_pins spare_*_slgcp_*/GATE]

set scan_step stitch
source flow/scan.tcl

# ports and placement
buffer_ports -inputs -outputs
global_placement -timing_driven -density $place_density -pad_left $place_pad -pad_right $place_pad
estimate_parasitics -placement
repair_design

# clock gates at the centre of their registers, so that the tree puts them ahead of the leaf buffers of
# their own branch; the spare groups' gates stay in their groups
set block [ord::get_db_block]
set gate_moves {}
foreach inst [$block getInsts] {
  set output [$inst findITerm GCLK]
  if {$output eq "NULL" || [$output getNet] eq "NULL" || [$inst getPlacementStatus] in {FIRM LOCKED}} {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  set sinks 0
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set box [[$iterm getInst] getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
      incr sinks
    }
  }
  if {$sinks == 0} {
    continue
  }
  set master [$inst getMaster]
  lassign [$inst getLocation] old_x old_y
  set x [expr {round($sum_x / $sinks - [$master getWidth] / 2.0)}]
  set y [expr {round($sum_y / $sinks - [$master getHeight] / 2.0)}]
  $inst setLocation $x $y
  lappend gate_moves [expr {(abs($x - $old_x) + abs($y - $old_y)) / double([$block getDbUnitsPerMicron])}]
}
if {[llength $gate_moves]} {
  puts [format "clock gates: %d moved to their registers' centre, %.1f um on average, at most %.1f um" \
    [llength $gate_moves] [expr {[tcl::mathop::+ {*}$gate_moves] / [llength $gate_moves]}] \
    [tcl::mathfunc::max {*}$gate_moves]]
}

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
