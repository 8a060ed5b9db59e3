source flow/open.tcl

read_views
read_verilog $synth_netlist
link_design $design
read_constraints

# outline
set site ""
foreach library [[ord::get_db] getLibs] {
  if {[$library findSite $site_name] ne "NULL"} {
    set site [$library findSite $site_name]
  }
}
set site_width [expr {[$site getWidth] / double([[ord::get_db] getDbuPerMicron])}]
set row_height [expr {[$site getHeight] / double([[ord::get_db] getDbuPerMicron])}]
set row_count [expr {round($core_height / $row_height)}]

# the die starts at the origin and the core corner sits on the row and site grid, so the abstract,
# the DEF and the GDS share one outline; the core width then makes the die 3:2
set inset_x [expr {ceil($core_inset_x / $site_width - 1e-6) * $site_width}]
set inset_y [expr {ceil($core_inset_y / $row_height - 1e-6) * $row_height}]
set core_y1 [expr {$inset_y + $row_count * $row_height}]
set die_height [expr {$core_y1 + $inset_y}]
set site_count [expr {round(($die_aspect * $die_height - 2 * $inset_x) / $site_width)}]
set core_x1 [expr {$inset_x + $site_count * $site_width}]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 [expr {$core_x1 + $inset_x}] $die_height] \
  -core_area [list $inset_x $inset_y $core_x1 $core_y1]
foreach {layer pitches} $track_pitches {
  make_tracks $layer -x_offset 0 -x_pitch [lindex $pitches 0] -y_offset 0 -y_pitch [lindex $pitches 1]
}
align_tracks
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set core_width [expr {$core_x1 - $core_x0}]

# macro rows
# macros go onto the site grid, away from their western neighbour unless flush east
proc snap {value step {direction up}} {
  set steps [expr {$value / $step}]
  set steps [expr {$direction eq "up" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
  return [expr {$steps * $step}]
}

proc macro_size {wrapper} {
  set master [[find_macro $wrapper] getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

proc put_macro {wrapper x y orient {direction up}} {
  global site_width core_x0 core_y0 macro_orients
  if {[dict exists $macro_orients $wrapper]} {
    set orient [dict get $macro_orients $wrapper]
  }
  set inst [find_macro $wrapper]
  set x [expr {$core_x0 + [snap [expr {$x - $core_x0}] $site_width $direction]}]
  set y [expr {$core_y0 + [snap [expr {$y - $core_y0}] 0.01 down]}]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  puts [format "macro %s at %.2f %.2f %s" [$inst getName] $x $y $orient]
  return $x
}

lassign [macro_size u_grid0] grid_width grid_height
lassign [macro_size u_lin0] table_width table_height
lassign [macro_size [lindex [dict get $macro_rows corner] 0]] linebuf_width linebuf_height

set north_span [expr {2 * $grid_width + $grid_row_gap}]
set grid_x0 [expr {$core_x0 + ($core_width - $north_span) / 2.0}]
set grid_x1 [expr {$grid_x0 + $grid_width + $grid_row_gap}]
set north_y [expr {$core_y1 - $grid_height}]
set second_y [expr {$north_y - $grid_channel - $grid_height}]
lassign [dict get $macro_rows north] west east
set grid_x0 [put_macro $west $grid_x0 $north_y [dict get $row_orients north]]
set grid_x1 [put_macro $east [expr {$grid_x0 + $grid_width + $grid_row_gap}] $north_y [dict get $row_orients north]]
lassign [dict get $macro_rows second] west east
put_macro $west $grid_x0 $second_y [dict get $row_orients second]
put_macro $east $grid_x1 $second_y [dict get $row_orients second]

set linebuf_x [expr {$core_x1 - $linebuf_width}]
set linebuf_x [put_macro [lindex [dict get $macro_rows corner] 0] $linebuf_x $core_y0 [dict get $row_orients corner] down]

set table_y [expr {$core_y0 + $linebuf_height + $table_lift}]
set table_x [expr {$core_x0 + $table_west_offset}]
foreach wrapper [dict get $macro_rows table] {
  set table_x [put_macro $wrapper $table_x $table_y [dict get $row_orients table]]
  set table_x [expr {$table_x + $table_width + $table_gap}]
}

# clash check of the macro rows against the outline
set clashes 0
set boxes {}
foreach inst [macro_instances] {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] / double($dbu)}]
  set y0 [expr {[$box yMin] / double($dbu)}]
  set x1 [expr {[$box xMax] / double($dbu)}]
  set y1 [expr {[$box yMax] / double($dbu)}]
  if {$x0 < $core_x0 - 1e-6 || $y0 < $core_y0 - 1e-6 || $x1 > $core_x1 + 1e-6 || $y1 > $core_y1 + 1e-6} {
    puts "clash: [$inst getName] ($x0 $y0 $x1 $y1) leaves the core ($core_x0 $core_y0 $core_x1 $core_y1)"
    incr clashes
  }
  foreach {other ox0 oy0 ox1 oy1} $boxes {
    set dx [expr {max($ox0 - $x1, $x0 - $ox1)}]
    set dy [expr {max($oy0 - $y1, $y0 - $oy1)}]
    if {$dx < 2 * $macro_halo - 1e-3 && $dy < 2 * $macro_halo - 1e-3} {
      puts [format "clash: %s and %s are %.2f um apart in x and %.2f um in y, under two halos of %.1f um" \
        [$inst getName] $other $dx $dy $macro_halo]
      incr clashes
    }
  }
  lappend boxes [$inst getName] $x0 $y0 $x1 $y1
}
if {$clashes} {
  error "$clashes macro clashes with a core of $core_width x $core_height um"
}
puts [format "middle band %.2f um, south channel %.2f um" \
  [expr {$second_y - $table_y - $table_height}] [expr {$table_y - $core_y0 - $linebuf_height}]]

# halos and rows
foreach inst [macro_instances] {
  $inst setPlacementStatus FIRM
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# A row piece left between a macro halo and the core edge is too short for its rails to meet a
# TopMetal1 strap, so its cells would hang on a long Metal1 path; such pieces are removed.
set short_rows 0
foreach row [[ord::get_db_block] getRows] {
  set box [$row getBBox]
  if {([$box xMax] - [$box xMin]) / double($dbu) < $min_row_piece} {
    odb::dbRow_destroy $row
    incr short_rows
  }
}
puts "removed $short_rows row pieces under $min_row_piece um"

# channel mouths
set mouth $channel_mouth
proc soft_blockage {x0 y0 x1 y1} {
  global dbu
  set blockage [odb::dbBlockage_create [ord::get_db_block] \
    [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
  $blockage setSoft
}
set channel_y0 [expr {$second_y + $grid_height + $macro_halo}]
set channel_y1 [expr {$north_y - $macro_halo}]
set row_x1 [expr {$grid_x1 + $grid_width}]
soft_blockage [expr {$grid_x0 - $mouth}] $channel_y0 [expr {$grid_x0 + $mouth}] $channel_y1
soft_blockage [expr {$row_x1 - $mouth}] $channel_y0 [expr {$row_x1 + $mouth}] $channel_y1
set south_y0 [expr {$core_y0 + $linebuf_height + $macro_halo}]
set south_y1 [expr {$table_y - $macro_halo}]
soft_blockage [expr {$linebuf_x - $mouth}] $south_y0 [expr {$linebuf_x + $mouth}] $south_y1

# mouths of the gaps between neighbours in a row, on both sides of the row
foreach {row wrappers} $macro_rows {
  set boxes {}
  foreach wrapper $wrappers {
    set box [[find_macro $wrapper] getBBox]
    lappend boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
  }
  set boxes [lsort -real -index 0 $boxes]
  for {set index 1} {$index < [llength $boxes]} {incr index} {
    lassign [lindex $boxes [expr {$index - 1}]] west_x0 y0 west_x1 y1
    lassign [lindex $boxes $index] east_x0
    set x0 [expr {$west_x1 - $macro_halo}]
    set x1 [expr {$east_x0 + $macro_halo}]
    if {$y0 - $mouth > $core_y0} {
      soft_blockage $x0 [expr {$y0 - $macro_halo - $mouth}] $x1 [expr {$y0 - $macro_halo}]
    }
    if {$y1 + $mouth < $core_y1} {
      soft_blockage $x0 [expr {$y1 + $macro_halo}] $x1 [expr {$y1 + $macro_halo + $mouth}]
    }
  }
}

# scan flops, then pins and grid
set scan_step swap
source flow/scan.tcl
source flow/pins.tcl

# the clock mux stands beside the clk pin, so the macros' early clock and the register tree both
# start at the block edge rather than at the end of a long unbuffered port wire
set clock_bterm [$block findBTerm clk]
set clock_x [lindex [$clock_bterm getFirstPinLocation] 1]
set clock_mux ""
foreach iterm [[$clock_bterm getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    set clock_mux [$iterm getInst]
  }
}
if {$clock_mux eq ""} {
  error "nothing is driven by the clk port"
}
set first_row ""
foreach row [$block getRows] {
  set row_box [$row getBBox]
  if {[$row_box xMin] <= $clock_x && [$row_box xMax] >= $clock_x
      && ($first_row eq "" || [$row_box yMin] < [[$first_row getBBox] yMin])} {
    set first_row $row
  }
}
set site_dbu [[$first_row getSite] getWidth]
set row_x0 [[$first_row getBBox] xMin]
$clock_mux setOrient [$first_row getOrient]
$clock_mux setLocation [expr {$row_x0 + (($clock_x - $row_x0) / $site_dbu) * $site_dbu}] [[$first_row getBBox] yMin]
$clock_mux setPlacementStatus FIRM
puts "clock mux [$clock_mux getName] at the clk pin"

source flow/pdn.tcl

report_design_area
save_stage 2_floorplan
