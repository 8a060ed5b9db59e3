source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
  read_lef $sram_dir/lef/$master.lef
}
set db [ord::get_db]
set dbu [$db getDbuPerMicron]

# a cell without a view stops the link, since its area would be unknown
set netlist $synth_netlist
if {[info exists ::env(OUTLINE_NETLIST)]} {
  set netlist $::env(OUTLINE_NETLIST)
}
read_verilog $netlist
if {[catch {link_design $design} message]} {
  error "outline: a cell without a view in $netlist: $message"
}
set block [ord::get_db_block]
set instance_count [llength [$block getInsts]]

# standard cells with every register as its scan twin, as the flow's scan swap makes them; an
# inverter rebuilds an inverted output
proc area_of {master} {
  global dbu
  return [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
}
set cell_area 0.0
set macro_area 0.0
set macro_count 0
set swapped 0
set swap_area 0.0
set inverters 0
set inverter [$db findMaster sg13g2_inv_1]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area_of $master]}]
    incr macro_count
    continue
  }
  set name [$master getName]
  if {[dict exists $scan_flop_map $name]} {
    set twin [$db findMaster [dict get $scan_flop_map $name]]
    set cell_area [expr {$cell_area + [area_of $twin]}]
    set swap_area [expr {$swap_area + [area_of $twin] - [area_of $master]}]
    incr swapped
    set inverted [$inst findITerm Q_N]
    if {$inverted ne "NULL" && [$inverted getNet] ne "NULL"} {
      set cell_area [expr {$cell_area + [area_of $inverter]}]
      set swap_area [expr {$swap_area + [area_of $inverter]}]
      incr inverters
    }
    continue
  }
  if {[$master isSequential] && [lsearch $scan_flop_masters $name] < 0 && ![string match *gcp* $name]} {
    error "outline: [$inst getName] ($name) has no scan twin"
  }
  set cell_area [expr {$cell_area + [area_of $master]}]
}
if {$macro_count == 0} {
  error "outline: no macro in $netlist"
}

# core at the target utilization, 3:2, on the row and site grid as the floorplan makes it
foreach library [$db getLibs] {
  if {[$library findSite $site_name] ne "NULL"} {
    set site [$library findSite $site_name]
  }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set core_target [expr {($cell_area + $macro_area) / ($target_utilization / 100.0)}]
set height_target [expr {sqrt($core_target / $die_aspect)}]
set rows [expr {round($height_target / $row_height)}]
set core_h [expr {$rows * $row_height}]
set inset_x [expr {ceil($core_inset_x / $site_width - 1e-6) * $site_width}]
set inset_y [expr {ceil($core_inset_y / $row_height - 1e-6) * $row_height}]
set die_h [expr {$core_h + 2 * $inset_y}]
set sites [expr {round(($die_aspect * $die_h - 2 * $inset_x) / $site_width)}]
set core_w [expr {$sites * $site_width}]
set die_w [expr {$core_w + 2 * $inset_x}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_w * $core_h)}]

puts "outline of $design from $netlist"
puts [format "  standard cells   %6d instances, %10.0f um2 as synthesized" \
  [expr {$instance_count - $macro_count}] [expr {$cell_area - $swap_area}]]
puts [format "  scan swap        %6d registers to their scan twins, %d inverters, +%.0f um2" $swapped $inverters $swap_area]
puts [format "  scan cells       %10.0f um2" $cell_area]
puts [format "  macros           %6d, %10.0f um2" $macro_count $macro_area]
puts [format "  core area        (%.0f + %.0f) / %.2f = %.0f um2 (%.3f mm2)" \
  $cell_area $macro_area [expr {$target_utilization / 100.0}] $core_target [expr {$core_target / 1e6}]]
puts [format "  core height      sqrt(%.0f / %.1f) = %.2f um, %d rows of %.2f um = %.2f um" \
  $core_target $die_aspect $height_target $rows $row_height $core_h]
puts [format "  core insets      %.2f um west and east, %.2f um south and north (%.0f and %.0f um on the site and row grid)" \
  $inset_x $inset_y $core_inset_x $core_inset_y]
puts [format "  die height       %.2f + 2 x %.2f = %.2f um" $core_h $inset_y $die_h]
puts [format "  die width        %.1f x %.2f = %.2f um, core %.2f um (%d sites of %.2f um)" \
  $die_aspect $die_h $die_w $core_w $sites $site_width]
puts [format "  die area         %.0f um2 (%.3f mm2), core %.0f um2" [expr {$die_w * $die_h}] \
  [expr {$die_w * $die_h / 1e6}] [expr {$core_w * $core_h}]]
puts [format "  start utilization %.2f%% without spares" $utilization]

# the settings against the derivation
set frozen_rows [expr {round($core_height / $row_height)}]
set frozen_h [expr {$frozen_rows * $row_height}]
set frozen_w [expr {round(($die_aspect * ($frozen_h + 2 * $inset_y) - 2 * $inset_x) / $site_width) * $site_width}]
set frozen_utilization [expr {100.0 * ($cell_area + $macro_area) / ($frozen_w * $frozen_h)}]
if {$frozen_rows == $rows} {
  puts [format "flow/settings.tcl: core height %s um (%d rows) for %s, as derived" $core_height $frozen_rows $design]
} else {
  puts [format "flow/settings.tcl: core height %s um (%d rows) for %s, frozen; this netlist gives %d rows, and %.2f%% in the frozen core" \
    $core_height $frozen_rows $design $rows $frozen_utilization]
}
