set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# row pieces by height, and the places a group must avoid
set row_pieces {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_pieces [$box yMin] [list [$box xMin] [$box xMax] $row]
}
set row_heights [lsort -integer [dict keys $row_pieces]]
set row_pitch [expr {[lindex $row_heights 1] - [lindex $row_heights 0]}]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set spare_gap [expr {2 * $place_pad * $site_width}]

set taken {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
# groups keep clear of the macros' pin edges, where the SRAM paths end, unless a tile has no other room
set clearance [expr {round($spare_macro_clearance * $dbu)}]
set macro_clearance {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    lappend macro_clearance [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
      [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
  } elseif {[$inst getPlacementStatus] in {FIRM LOCKED}} {
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set keep_clearance 1

proc overlaps_taken {x0 y0 x1 y1} {
  foreach box [expr {$::keep_clearance ? [concat $::taken $::macro_clearance] : $::taken}] {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
      return 1
    }
  }
  return 0
}

proc row_covering {y x0 x1} {
  if {![dict exists $::row_pieces $y]} {
    return ""
  }
  foreach piece [dict get $::row_pieces $y] {
    lassign $piece piece_x0 piece_x1 row
    if {$piece_x0 <= $x0 && $x1 <= $piece_x1} {
      return $row
    }
  }
  return ""
}

# group contents, packed into rows of about equal width, with both neighbours' placement padding
# free between cells
set group_cells {}
dict for {master count} $spare_group {
  for {set index 0} {$index < $count} {incr index} {
    lappend group_cells $master
  }
}
set input_count 0
set flop_count 0
foreach master_name $group_cells {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "spare master $master_name is not in the library"
  }
  # a flop's D and the clock gate's GATE take one low tie each
  if {[$master isSequential]} {
    incr flop_count
    continue
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT" && [$master getType] ne "CORE_ANTENNACELL"} {
      incr input_count
    }
  }
}
set low_ties [expr {int(ceil(($input_count + $flop_count) / double($spare_tie_loads)))}]
for {set index 0} {$index < $low_ties} {incr index} {
  lappend group_cells $spare_tie_low
}
lappend group_cells $spare_tie_high

set lanes {}
for {set lane 0} {$lane < $spare_rows} {incr lane} {
  lappend lanes {}
  set lane_width($lane) 0
}
set sorted [lsort -command {apply {{a b} {
  expr {[[$::db findMaster $b] getWidth] - [[$::db findMaster $a] getWidth]}
}}} $group_cells]
foreach master_name $sorted {
  set lane 0
  for {set other 1} {$other < $spare_rows} {incr other} {
    if {$lane_width($other) < $lane_width($lane)} {
      set lane $other
    }
  }
  lset lanes $lane [concat [lindex $lanes $lane] [list $master_name]]
  incr lane_width($lane) [expr {[[$db findMaster $master_name] getWidth] + $spare_gap}]
}
set group_width 0
for {set lane 0} {$lane < $spare_rows} {incr lane} {
  set group_width [expr {max($group_width, $lane_width($lane))}]
}
set group_width [expr {(($group_width + $site_width - 1) / $site_width) * $site_width}]

# the free place for a group nearest a point: rows of one height at most, whole row pieces
proc group_place {centre_x centre_y bound} {
  global row_heights row_pitch spare_rows group_width site_width
  lassign $bound bound_x0 bound_y0 bound_x1 bound_y1
  set best {}
  set best_distance ""
  set step [expr {10 * $site_width}]
  foreach y $row_heights {
    set top [expr {$y + $spare_rows * $row_pitch}]
    if {$y < $bound_y0 || $top > $bound_y1} {
      continue
    }
    set pieces {}
    for {set lane 0} {$lane < $spare_rows} {incr lane} {
      if {![dict exists $::row_pieces [expr {$y + $lane * $row_pitch}]]} {
        set pieces {}
        break
      }
      lappend pieces [dict get $::row_pieces [expr {$y + $lane * $row_pitch}]]
    }
    if {[llength $pieces] == 0} {
      continue
    }
    for {set x $bound_x0} {$x + $group_width <= $bound_x1} {incr x $step} {
      set covered {}
      for {set lane 0} {$lane < $spare_rows} {incr lane} {
        set row [row_covering [expr {$y + $lane * $row_pitch}] $x [expr {$x + $group_width}]]
        if {$row eq ""} {
          break
        }
        lappend covered $row
      }
      if {[llength $covered] < $spare_rows} {
        continue
      }
      set row_x0 [[[lindex $covered 0] getBBox] xMin]
      set snapped [expr {$row_x0 + (($x - $row_x0) / $site_width) * $site_width}]
      if {[overlaps_taken $snapped $y [expr {$snapped + $group_width}] $top]} {
        continue
      }
      set distance [expr {abs($snapped + $group_width / 2 - $centre_x) + abs($y + ($top - $y) / 2 - $centre_y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best [list $snapped $y $covered]
        set best_distance $distance
      }
    }
  }
  return $best
}

proc find_net {inst_pattern pin} {
  foreach inst [$::block getInsts] {
    if {[regexp $inst_pattern [$inst getName]]} {
      set net [[$inst findITerm $pin] getNet]
      if {$net eq "NULL"} {
        error "[$inst getName]/$pin has no net"
      }
      return $net
    }
  }
  error "no instance matches $inst_pattern"
}
set clock_nets [dict create \
  clk [find_net {^u_clock_mux[./]u_cell$} X] \
  clk_axi [find_net {^u_clock_divider[./]u_gate[./]u_cell$} GCLK]]
set enable_net [[$block findBTerm scan_en] getNet]
if {$enable_net eq "NULL"} {
  error "scan_en has no net"
}

# one group: cells laid lane by lane, inputs tied, flops on the scan enable and behind the group's clock
# gate on a clock branch
proc make_group {name place clock} {
  global db block lanes spare_gap spare_tie_low spare_tie_high spare_tie_loads spare_clock_gate clock_nets enable_net
  lassign $place x y covered
  set made {}
  set count {}
  for {set lane 0} {$lane < [llength $lanes]} {incr lane} {
    set row [lindex $covered $lane]
    set cell_x $x
    foreach master_name [lindex $lanes $lane] {
      set type [regsub {^sg13g2_} $master_name ""]
      dict incr count $type
      set inst [odb::dbInst_create $block [$db findMaster $master_name] \
        ${name}_${type}_[expr {[dict get $count $type] - 1}]]
      $inst setOrient [$row getOrient]
      $inst setLocation $cell_x [[$row getBBox] yMin]
      $inst setPlacementStatus FIRM
      lappend made $inst
      set cell_x [expr {$cell_x + [[$inst getMaster] getWidth] + $spare_gap}]
    }
  }
  lappend ::taken [list $x $y [expr {$x + $::group_width}] [expr {$y + [llength $lanes] * $::row_pitch}]]
  puts $::group_list [format "%s %.2f %.2f %s %d" $name [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}] $clock [llength $made]]

  set low_pins {}
  set high_pins {}
  set ties_low {}
  set tie_high ""
  set gate ""
  set flops {}
  foreach inst $made {
    set master [$inst getMaster]
    if {[$master getName] eq $spare_tie_low} {
      lappend ties_low $inst
    } elseif {[$master getName] eq $spare_tie_high} {
      set tie_high $inst
    } elseif {[$master getName] eq $spare_clock_gate} {
      set gate $inst
    } elseif {[$master isSequential]} {
      lappend low_pins [$inst findITerm D]
      lappend high_pins [$inst findITerm RESET_B]
      [$inst findITerm SCE] connect $enable_net
      lappend flops $inst
    } elseif {[$master getType] ne "CORE_ANTENNACELL"} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          lappend low_pins $iterm
        }
      }
    }
  }
  if {$gate eq ""} {
    error "group $name has no $spare_clock_gate"
  }
  set gated_clock [odb::dbNet_create $block [$gate getName]_gclk]
  [$gate findITerm CLK] connect [dict get $clock_nets $clock]
  [$gate findITerm SCE] connect $enable_net
  [$gate findITerm GCLK] connect $gated_clock
  lappend low_pins [$gate findITerm GATE]
  foreach flop $flops {
    [$flop findITerm CLK] connect $gated_clock
  }

  set index 0
  foreach tie $ties_low {
    set net [odb::dbNet_create $block [$tie getName]_out]
    [$tie findITerm L_LO] connect $net
    foreach iterm [lrange $low_pins $index [expr {$index + $spare_tie_loads - 1}]] {
      $iterm connect $net
    }
    incr index $spare_tie_loads
  }
  set net [odb::dbNet_create $block [$tie_high getName]_out]
  [$tie_high findITerm L_HI] connect $net
  foreach iterm $high_pins {
    $iterm connect $net
  }

  # logic spares and ties must survive repair with open outputs; flops and the gate stay free for
  # the stitch, the tree and hold repair
  foreach inst $made {
    if {![[$inst getMaster] isSequential]} {
      $inst setDoNotTouch 1
    }
  }
  return [llength $made]
}

set group_list [open $flow_dir/spare_groups.txt w]
puts $group_list "# group x_um y_um clock cells"

# lattice of tiles, one group in each tile that holds rows
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set columns [expr {int(ceil([$core dx] / ($spare_tile * $dbu)))}]
set lines [expr {int(ceil([$core dy] / ($spare_tile * $dbu)))}]
set tile_x [expr {[$core dx] / $columns}]
set tile_y [expr {[$core dy] / $lines}]
set groups 0
set spare_cells 0
set empty_tiles 0
set near_macros 0
for {set line 0} {$line < $lines} {incr line} {
  for {set column 0} {$column < $columns} {incr column} {
    set x0 [expr {$core_x0 + $column * $tile_x}]
    set y0 [expr {$core_y0 + $line * $tile_y}]
    # a tile that holds only a row or two at its edge lends the group rows of its neighbour
    set bound [list $x0 [expr {$y0 - $spare_rows * $row_pitch}] [expr {$x0 + $tile_x}] \
      [expr {$y0 + $tile_y + $spare_rows * $row_pitch}]]
    set place [group_place [expr {$x0 + $tile_x / 2}] [expr {$y0 + $tile_y / 2}] $bound]
    if {[llength $place] == 0} {
      set keep_clearance 0
      set place [group_place [expr {$x0 + $tile_x / 2}] [expr {$y0 + $tile_y / 2}] $bound]
      set keep_clearance 1
      if {[llength $place]} {
        incr near_macros
      }
    }
    if {[llength $place] == 0} {
      incr empty_tiles
      continue
    }
    incr spare_cells [make_group spare_t${column}_${line} $place clk]
    incr groups
  }
}
puts "spare lattice: $columns x $lines tiles of [format %.1f [expr {$tile_x / double($dbu)}]] x [format %.1f [expr {$tile_y / double($dbu)}]] um, $groups groups ($near_macros beside macros), $empty_tiles tiles without room for a group"

# beside the control of the south band and of the grid units, at their registers' centre
set reach [expr {round($spare_tile * $dbu)}]
foreach unit $spare_units {
  set sum_x 0.0
  set sum_y 0.0
  set registers 0
  foreach inst [$block getInsts] {
    if {[regexp "^\\\\?${unit}\[./\]" [$inst getName]] && [[$inst getMaster] isSequential]
        && ![[$inst getMaster] isBlock]} {
      lassign [$inst getLocation] inst_x inst_y
      set sum_x [expr {$sum_x + $inst_x}]
      set sum_y [expr {$sum_y + $inst_y}]
      incr registers
    }
  }
  if {$registers == 0} {
    error "no registers of $unit"
  }
  set centre_x [expr {round($sum_x / $registers)}]
  set centre_y [expr {round($sum_y / $registers)}]
  set bound [list [expr {max([$core xMin], $centre_x - $reach)}] [expr {max([$core yMin], $centre_y - $reach)}] \
    [expr {min([$core xMax], $centre_x + $reach)}] [expr {min([$core yMax], $centre_y + $reach)}]]
  set place [group_place $centre_x $centre_y $bound]
  if {[llength $place] == 0} {
    error "no room for the spare group beside $unit"
  }
  set clock [expr {$unit in $spare_axi_units ? "clk_axi" : "clk"}]
  incr spare_cells [make_group spare_[regsub {^u_} $unit ""] $place $clock]
  incr groups
}
close $group_list
puts "spare cells: $groups groups, $spare_cells cells, [llength [lindex $lanes 0]] + [llength [lindex $lanes 1]] + [llength [lindex $lanes 2]] a group in three rows [format %.2f [expr {$group_width / double($dbu)}]] um wide"
