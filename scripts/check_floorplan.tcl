source flow/settings.tcl

set placed_def [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$flow_dir/3_place.def"}]
set pin_order_file [expr {[info exists ::env(CHECK_PIN_ORDER)] ? $::env(CHECK_PIN_ORDER) : "$flow_dir/pin_order.txt"}]
foreach file [list $placed_def $pin_order_file $synth_netlist] {
  if {![file exists $file]} {
    puts "FAIL input: $file is missing"
    exit 1
  }
}

read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
  read_lef $sram_dir/lef/$master.lef
}
read_def $placed_def
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

set failures 0
proc verdict {passed text} {
  global failures
  if {$passed} {
    puts "pass $text"
  } else {
    puts "FAIL $text"
    incr failures
  }
}

proc um {value} {
  return [expr {$value / $::dbu}]
}

proc plain {name} {
  return [string map {"\\" ""} $name]
}

# outline
set die [$block getDieArea]
set core [$block getCoreArea]
set die_ratio [expr {double([$die dx]) / [$die dy]}]
set core_ratio [expr {double([$core dx]) / [$core dy]}]
verdict [expr {abs($die_ratio - 1.5) < 0.002}] [format "die %.2f x %.2f um, ratio %.4f" [um [$die dx]] [um [$die dy]] $die_ratio]
# the insets are the settings' rounded up to the site and row grid, so the core is 3:2 within 1%
verdict [expr {abs($core_ratio - 1.5) < 0.015}] [format "core %.2f x %.2f um, ratio %.4f" [um [$core dx]] [um [$core dy]] $core_ratio]
verdict [expr {[$die xMin] == 0 && [$die yMin] == 0}] "die origin [um [$die xMin]] [um [$die yMin]] um"
set insets [list [um [expr {[$core xMin] - [$die xMin]}]] [um [expr {[$die xMax] - [$core xMax]}]] \
  [um [expr {[$core yMin] - [$die yMin]}]] [um [expr {[$die yMax] - [$core yMax]}]]]
set site [[lindex [$block getRows] 0] getSite]
set grid_x [um [$site getWidth]]
set grid_y [um [$site getHeight]]
set inset_x [expr {ceil($core_inset_x / $grid_x - 1e-6) * $grid_x}]
set inset_y [expr {ceil($core_inset_y / $grid_y - 1e-6) * $grid_y}]
set inset_fit 1
foreach inset $insets expected [list $inset_x $inset_x $inset_y $inset_y] {
  if {abs($inset - $expected) > 1e-3} {
    set inset_fit 0
  }
}
verdict $inset_fit [format "core insets west, east, south, north: %s um, expected %.2f and %.2f" $insets $inset_x $inset_y]

# utilization at the start: the synthesized cells, as swapped for scan, and the macros
set synthesized {}
set channel [open $synth_netlist]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\(} $line -> master name]} {
    dict set synthesized [plain $name] 1
  }
}
close $channel
set start_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[dict exists $synthesized [plain [$inst getName]]]} {
    set start_area [expr {$start_area + $area}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($start_area + $macro_area) / $core_area}]
verdict [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] \
  [format "start utilization %.1f%% (cells %.0f um2, macros %.0f um2), target %.1f%%" $utilization $start_area $macro_area $target_utilization]

# macros
set pin_faces {north south second north table south corner north}
set faces_south {R0 MY}
set faces_north {MX R180}
set macro_boxes {}
foreach {row wrappers} $macro_rows {
  foreach wrapper $wrappers {
    set found ""
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] && [regexp "^\\\\?${wrapper}\[./\]u_macro\$" [$inst getName]]} {
        set found $inst
      }
    }
    if {$found eq ""} {
      verdict 0 "macro of $wrapper is present"
      continue
    }
    set orient [$found getOrient]
    set face [expr {$orient in $faces_south ? "south" : ($orient in $faces_north ? "north" : "sideways")}]
    verdict [expr {$orient in $allowed_orients && $face eq [dict get $pin_faces $row]}] \
      "macro $wrapper orientation $orient, pins face $face, [dict get $pin_faces $row] wanted"
    set box [$found getBBox]
    verdict [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax]
      && [$box yMax] <= [$core yMax]}] "macro $wrapper inside the core"
    verdict [expr {[$found getPlacementStatus] in {FIRM LOCKED COVER}}] "macro $wrapper is fixed ([$found getPlacementStatus])"
    lappend macro_boxes $wrapper [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
verdict [expr {[llength $macro_boxes] / 2 == 9}] "nine macros placed"

# keep-outs: macro to macro, and no standard cell inside a halo
set halo [expr {round($macro_halo * $dbu)}]
set close 0
foreach {name box} $macro_boxes {
  foreach {other other_box} $macro_boxes {
    if {$name ne $other} {
      lassign $box x0 y0 x1 y1
      lassign $other_box ox0 oy0 ox1 oy1
      if {max($ox0 - $x1, $x0 - $ox1) < 2 * $halo && max($oy0 - $y1, $y0 - $oy1) < 2 * $halo} {
        incr close
      }
    }
  }
}
verdict [expr {$close == 0}] "macros at least two halos ($macro_halo um each) apart"
set intruders {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set cell_box [$inst getBBox]
  foreach {name box} $macro_boxes {
    lassign $box x0 y0 x1 y1
    if {[$cell_box xMax] > $x0 - $halo && [$cell_box xMin] < $x1 + $halo
        && [$cell_box yMax] > $y0 - $halo && [$cell_box yMin] < $y1 + $halo} {
      lappend intruders [$inst getName]
    }
  }
}
verdict [expr {[llength $intruders] == 0}] "no cell inside a macro halo ([llength $intruders] found[expr {[llength $intruders] ? ", such as [lindex $intruders 0]" : ""}])"
set soft 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    incr soft
  }
}
verdict [expr {$soft >= 3}] "soft blockages in the channel mouths: $soft"

# pins
set expected {}
set channel [open $pin_order_file]
while {[gets $channel line] >= 0} {
  if {![string match "#*" $line] && [llength $line] >= 2} {
    lappend expected [lindex $line 1]
  }
}
close $channel
set linebuf_x0 [lindex [dict get $macro_boxes u_linebuf] 0]
set pins {}
set off_edge {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$pin_box yMin] != [$die yMin]} {
    lappend off_edge [$bterm getName]
  }
  lappend pins [list [plain [$bterm getName]] [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [$pin_box xMax]]
}
set pins [lsort -integer -index 1 $pins]
verdict [expr {[llength $off_edge] == 0}] "every signal pin on the south edge ([llength $off_edge] elsewhere)"
set order [lmap pin $pins {lindex $pin 0}]
verdict [expr {$order eq $expected}] "pin order west to east as written by the pin-order script ([llength $order] pins)"
set tightest 1e9
for {set index 1} {$index < [llength $pins]} {incr index} {
  set tightest [expr {min($tightest, [lindex $pins $index 1] - [lindex $pins [expr {$index - 1}] 1])}]
}
verdict [expr {[um $tightest] >= $pin_pitch - 1e-6}] [format "pin pitch at least %.2f um (%.2f found)" $pin_pitch [um $tightest]]
verdict [expr {[lindex $pins end 2] < $linebuf_x0}] [format "all pins west of the line buffer (last pin ends at %.2f, buffer at %.2f um)" \
  [um [lindex $pins end 2]] [um $linebuf_x0]]
set groups {}
foreach name $order {
  set group [expr {[regexp {^(axi_|rst_axi_n$|clk_axi_en$)} $name] ? "axi" :
    ([regexp {^(clk$|rst_n$|in_)} $name] ? "input" :
    ([regexp {^out_} $name] ? "output" : "scan"))}]
  if {[lindex $groups end] ne $group} {
    lappend groups $group
  }
}
verdict [expr {$groups eq {input output axi scan}}] "pin groups west to east: $groups"

# scan chains, traced from each scan input through buffers to its scan output
# buffers and inverters that repair put on the shift path are followed; inversions are counted
proc loads_through_buffers {net inversions} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[regexp {_(buf|inv)_\d+$} $master_name -> kind]} {
      set output [$inst findITerm [expr {$kind eq "buf" ? "X" : "Y"}]]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        set found [concat $found [loads_through_buffers [$output getNet] [expr {$inversions + ($kind eq "inv")}]]]
      }
    } else {
      lappend found [list $iterm $inversions]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found [list $bterm $inversions]
    }
  }
  return $found
}

set chained 0
set scan_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $scan_flop_masters} {
    incr scan_flops
  }
}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set last ""
  set ended ""
  set inverted 0
  while {$length <= $scan_flops} {
    set next ""
    foreach load [loads_through_buffers $net 0] {
      lassign $load object inversions
      if {[string match *dbBTerm $object]} {
        if {[plain [$object getName]] eq "scan_out\[$chain\]"} {
          set ended [plain [$object getName]]
          incr inverted $inversions
        }
      } elseif {[[$object getMTerm] getName] eq "SCD"} {
        set next [$object getInst]
        set step_inversions $inversions
      }
    }
    if {$next eq "" || $ended ne ""} {
      break
    }
    set last $next
    incr length
    incr inverted $step_inversions
    set net [[$next findITerm Q] getNet]
  }
  set excluded 0
  foreach pattern $scan_end_excluded {
    if {$last ne "" && [string match $pattern [$last getName]]} {
      set excluded 1
    }
  }
  verdict [expr {$ended eq "scan_out\[$chain\]" && $length > 0 && !$excluded}] \
    "chain $chain: $length flops from scan_in\[$chain\] to [expr {$ended eq "" ? "nothing" : $ended}], $inverted inversions, last [expr {$last eq "" ? "none" : [plain [$last getName]]}]"
  incr chained $length
}
verdict [expr {$chained == $scan_flops}] "every scan flop in a chain ($chained of $scan_flops)"

# routing layers
verdict [expr {$min_signal_layer eq "Metal1" && $max_route_layer eq "TopMetal1" && $chip_layer eq "TopMetal2"}] \
  "routing layers $min_signal_layer to $max_route_layer, $chip_layer left to the chip"
set chip_shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire_box [$swire getWires] {
      if {[$wire_box getTechLayer] ne "NULL" && [[$wire_box getTechLayer] getName] eq $chip_layer} {
        incr chip_shapes
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach pin_box [$bpin getBoxes] {
      if {[[$pin_box getTechLayer] getName] eq $chip_layer} {
        incr chip_shapes
      }
    }
  }
}
verdict [expr {$chip_shapes == 0}] "nothing drawn on $chip_layer ($chip_shapes shapes)"

puts "check_floorplan: $failures failed"
exit [expr {$failures ? 1 : 0}]
