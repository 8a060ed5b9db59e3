source flow/open.tcl
open_stage 4_cts 1
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer
set_max_fanout $max_fanout [current_design]
foreach inst [macro_instances] {
  set_clock_uncertainty -hold [expr {$hold_uncertainty + $sram_hold_margin - $hold_margin}] \
    [get_pins [$inst getName]/$sram_clock_pin]
}
file mkdir $flow_dir/reports
file delete -force $flow_dir/reports/congestion.rpt

# global route
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_report_file $flow_dir/reports/congestion.rpt

# repairs and the SRAM clock trims on global-route parasitics, routed again incrementally
global_route -start_incremental
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
hold_sram_clocks 0
tune_sram_clocks {estimate_parasitics -global_routing} 4
hold_sram_clocks 1
detailed_placement
check_placement -verbose
file delete -force $flow_dir/reports/congestion.rpt
global_route -end_incremental -allow_congestion -congestion_report_file $flow_dir/reports/congestion.rpt
repair_antennas $antenna_cell -ratio_margin $antenna_margin
detailed_placement
check_placement -verbose

estimate_parasitics -global_routing
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_hold_by_corner "global route, functional"
save_stage 5_1_groute_func 0

# hold in shift mode
read_shift_constraints
global_route -start_incremental
estimate_parasitics -global_routing
report_hold_by_corner "global route, shift before repair"
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental -allow_congestion -congestion_report_file $flow_dir/reports/congestion.rpt
estimate_parasitics -global_routing
report_hold_by_corner "global route, shift"

# decaps
# Every free run of a row piece takes decaps, but for five sites kept free in each piece that gets any;
# nothing goes beside an SRAM clock pin or a register or buffer at a port.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set keepouts {}
foreach inst [macro_instances] {
  set pin_box [[$inst findITerm $sram_clock_pin] getBBox]
  set reach [expr {round($decap_sram_clearance * $dbu)}]
  lappend keepouts [list [expr {[$pin_box xMin] - $reach}] [expr {[$pin_box yMin] - $reach}] \
    [expr {[$pin_box xMax] + $reach}] [expr {[$pin_box yMax] + $reach}]]
}
set port_cells {}
foreach port [get_ports *] {
  if {[get_name $port] in $decap_port_skip} {
    continue
  }
  if {[get_property $port direction] eq "input"} {
    set port_cells [concat $port_cells [get_fanout -from $port -endpoints_only -only_cells]]
  } else {
    set port_cells [concat $port_cells [get_fanin -to $port -startpoints_only -only_cells]]
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getNet] ne "NULL" && [$bterm getName] ni $decap_port_skip && [$bterm getSigType] eq "SIGNAL"} {
    foreach iterm [[$bterm getNet] getITerms] {
      lappend port_cells [get_cells [[$iterm getInst] getName]]
    }
  }
}
set reach [expr {round($decap_port_clearance * $dbu)}]
set port_register_count 0
foreach cell [lsort -unique $port_cells] {
  set inst [$block findInst [get_full_name $cell]]
  if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
    continue
  }
  incr port_register_count
  set box [$inst getBBox]
  lappend keepouts [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
    [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
}

set occupied {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set height [[$inst getMaster] getHeight]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $height} {
    dict lappend occupied $y [list [$box xMin] [$box xMax]]
  }
}

proc in_keepout {x0 y0 x1 y1} {
  foreach box $::keepouts {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
      return 1
    }
  }
  return 0
}

set decap_masters [lmap name $decap_cells {[ord::get_db] findMaster $name}]
set decap_sites [dict create]
foreach master $decap_masters {
  dict set decap_sites $master [expr {[$master getWidth] / [[[lindex [$block getRows] 0] getSite] getWidth]}]
}
set decap_total 0
set decap_area 0.0
set pieces_reserved 0
set pieces_bare 0
foreach row [$block getRows] {
  set row_box [$row getBBox]
  set y [$row_box yMin]
  set site_width [[$row getSite] getWidth]
  set site_count [expr {([$row_box xMax] - [$row_box xMin]) / $site_width}]
  set row_x0 [$row_box xMin]
  set row_height [[$row getSite] getHeight]

  # free sites of the row
  set free [lrepeat $site_count 1]
  if {[dict exists $occupied $y]} {
    foreach span [dict get $occupied $y] {
      lassign $span x0 x1
      set first [expr {max(0, ($x0 - $row_x0) / $site_width)}]
      set last [expr {min($site_count, ($x1 - $row_x0 + $site_width - 1) / $site_width)}]
      for {set site $first} {$site < $last} {incr site} {
        lset free $site 0
      }
    }
  }

  # each piece keeps its longest free run's first five sites, or takes no decap
  set usable [lrepeat $site_count 0]
  for {set start 0} {$start < $site_count} {incr start $decap_piece_sites} {
    set end [expr {min($site_count, $start + $decap_piece_sites)}]
    set best_start -1
    set best_length 0
    set run 0
    for {set site $start} {$site < $end} {incr site} {
      if {[lindex $free $site]} {
        incr run
        if {$run > $best_length} {
          set best_length $run
          set best_start [expr {$site - $run + 1}]
        }
      } else {
        set run 0
      }
    }
    if {$best_length < $decap_reserve_sites} {
      incr pieces_bare
      continue
    }
    incr pieces_reserved
    for {set site $start} {$site < $end} {incr site} {
      if {[lindex $free $site] && ($site < $best_start || $site >= $best_start + $decap_reserve_sites)} {
        lset usable $site 1
      }
    }
  }

  # runs of usable sites, widest decap first
  set site 0
  while {$site < $site_count} {
    if {![lindex $usable $site]} {
      incr site
      continue
    }
    set run_end $site
    while {$run_end < $site_count && [lindex $usable $run_end]} {
      incr run_end
    }
    while {$site < $run_end} {
      set placed 0
      foreach master $decap_masters {
        set width [dict get $decap_sites $master]
        if {$site + $width > $run_end} {
          continue
        }
        set x [expr {$row_x0 + $site * $site_width}]
        if {[in_keepout $x $y [expr {$x + $width * $site_width}] [expr {$y + $row_height}]]} {
          continue
        }
        set inst [odb::dbInst_create $block $master decap_$decap_total]
        $inst setOrient [$row getOrient]
        $inst setLocation $x $y
        $inst setPlacementStatus LOCKED
        incr decap_total
        set decap_area [expr {$decap_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        incr site $width
        set placed 1
        break
      }
      if {!$placed} {
        incr site
      }
    }
  }
}
global_connect
check_placement -verbose
check_supply_pins
puts [format "decaps: %d cells, %.0f um2; %d row pieces keep a free run of %d sites, %d take no decap; %d keep-outs round %d port cells and %d SRAM clock pins" \
  $decap_total $decap_area $pieces_reserved $decap_reserve_sites $pieces_bare [llength $keepouts] $port_register_count [llength [macro_instances]]]
save_stage 5_1_groute
