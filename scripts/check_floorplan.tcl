source flow/settings.tcl

set placed_def [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$flow_dir/3_place.def"}]
set pin_order_file [expr {[info exists ::env(CHECK_PIN_ORDER)] ? $::env(CHECK_PIN_ORDER) : "$flow_dir/pin_order.txt"}]
set change_list [expr {[info exists ::env(ECO_CHANGE_LIST)] ? $::env(ECO_CHANGE_LIST) : ""}]
set inputs [list $placed_def $pin_order_file $synth_netlist]
if {$change_list ne ""} {
  lappend inputs $change_list
}
foreach file $inputs {
  if {![file exists $file]} {
    puts "FAIL input: $file is missing"
    exit 1
  }
}

# the kit's SRAMs that the layout names are read beside the part's, so that a macro of the other part is
# judged below rather than stopping the read
set layout_masters {}
if {![catch {exec grep -oE {^ *- [^ ]+ RM_IHPSG13_[A-Za-z0-9_]+} $placed_def} lines]} {
  set layout_masters [lsort -unique [lmap line [split $lines "\n"] {lindex $line end}]]
}
read_lef $tech_lef
read_lef $cell_lef
foreach master [lsort -unique [concat $macro_masters $layout_masters]] {
  if {[file exists $sram_dir/lef/$master.lef]} {
    read_lef $sram_dir/lef/$master.lef
  }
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
verdict [expr {abs($die_ratio - $die_aspect) < 0.002}] [format "die %.2f x %.2f um, ratio %.4f" [um [$die dx]] [um [$die dy]] $die_ratio]
# the insets are the settings' rounded up to the site and row grid, so the core is 3:2 within 1%
verdict [expr {abs($core_ratio - $die_aspect) < 0.015}] [format "core %.2f x %.2f um, ratio %.4f" [um [$core dx]] [um [$core dy]] $core_ratio]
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

# utilization at the start: the synthesized cells, as swapped for scan, the spare groups and the macros
set synthesized {}
set synthesized_macros {}
set channel [open $synth_netlist]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\(} $line -> master name]} {
    dict set synthesized [plain $name] 1
    if {[string match RM_* $master]} {
      dict set synthesized_macros [plain $name] $master
    }
  }
}
close $channel
set start_area 0.0
set spare_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match spare_* [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
  } elseif {[dict exists $synthesized [plain [$inst getName]]]} {
    set start_area [expr {$start_area + $area}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($start_area + $spare_area + $macro_area) / $core_area}]
verdict [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] \
  [format "start utilization %.1f%% (cells %.0f um2, spares %.0f um2 or %.2f%%, macros %.0f um2), target %.1f%%" \
    $utilization $start_area $spare_area [expr {100.0 * $spare_area / $core_area}] $macro_area $target_utilization]
set bare_utilization [expr {100.0 * ($start_area + $macro_area) / $core_area}]
verdict [expr {abs($bare_utilization - $target_utilization) <= $utilization_tolerance}] \
  [format "start utilization without the spares %.1f%%, target %.1f%% within %.1f" $bare_utilization \
    $target_utilization $utilization_tolerance]

# macros
set faces_south {R0 MY}
set faces_north {MX R180}
proc face_of {orient} {
  return [expr {$orient in $::faces_south ? "south" : ($orient in $::faces_north ? "north" : "sideways")}]
}

# the face of each macro's pins: its row's, or its own where the part's settings turn it; settings
# without row orientations hold the product's rows
if {[info exists row_orients]} {
  set row_faces [dict map {row orient} $row_orients {face_of $orient}]
} else {
  set row_faces {north south second north table south corner north}
}
set pin_faces {}
foreach {row wrappers} $macro_rows {
  foreach wrapper $wrappers {
    if {[info exists macro_orients] && [dict exists $macro_orients $wrapper]} {
      dict set pin_faces $wrapper [face_of [dict get $macro_orients $wrapper]]
    } elseif {[dict exists $row_faces $row]} {
      dict set pin_faces $wrapper [dict get $row_faces $row]
    }
  }
}
set macro_boxes {}
set macro_found {}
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
    lappend macro_found $wrapper $found
    if {![dict exists $pin_faces $wrapper]} {
      verdict 0 "macro $wrapper in row $row, which has no pin face"
      continue
    }
    set orient [$found getOrient]
    set face [face_of $orient]
    verdict [expr {$orient in $allowed_orients && $face eq [dict get $pin_faces $wrapper]}] \
      "macro $wrapper orientation $orient, pins face $face, [dict get $pin_faces $wrapper] wanted"
    set box [$found getBBox]
    verdict [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax]
      && [$box yMax] <= [$core yMax]}] "macro $wrapper inside the core"
    verdict [expr {[$found getPlacementStatus] in {FIRM LOCKED COVER}}] "macro $wrapper is fixed ([$found getPlacementStatus])"
    lappend macro_boxes $wrapper [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
verdict [expr {[llength $macro_boxes] / 2 == 9}] "nine macros placed"

# masters: the part's, each as synthesized
set master_faults {}
set master_counts {}
foreach {wrapper inst} $macro_found {
  set master [[$inst getMaster] getName]
  set name [string map {/ .} [plain [$inst getName]]]
  dict incr master_counts $master
  if {$master ni $macro_masters} {
    lappend master_faults "$wrapper is a $master, not a macro of this part"
  } elseif {![dict exists $synthesized_macros $name]} {
    lappend master_faults "$wrapper ($name) is not in the synthesized netlist"
  } elseif {[dict get $synthesized_macros $name] ne $master} {
    lappend master_faults "$wrapper is a $master, synthesized as [dict get $synthesized_macros $name]"
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [lsearch -exact [dict values $macro_found] $inst] < 0} {
    lappend master_faults "[plain [$inst getName]] ([[$inst getMaster] getName]) is in no macro row"
  }
}
verdict [expr {[llength $master_faults] == 0 && [dict size $macro_found] > 0}] \
  "macro masters of the part ([join [lmap {master count} $master_counts {string cat $count " " $master}] {, }]), each as synthesized[expr {[llength $master_faults] ? "; [join $master_faults {; }]" : ""}]"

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

# spare cells
# A group holds the settings' cells, one low tie for every spare_tie_loads logic inputs and flop D pins,
# and one high tie for the flop resets.
proc short_type {master_name} {
  return [regsub {^sg13g2_} $master_name ""]
}

set db [ord::get_db]
set group_mix {}
set tied_pins 0
set mix_width 0
dict for {master_name count} $spare_group {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    verdict 0 "spare master $master_name is in the cell library"
    continue
  }
  dict set group_mix [short_type $master_name] $count
  incr mix_width [expr {$count * [$master getWidth]}]
  if {[$master findMTerm CLK] ne "NULL"} {
    incr tied_pins $count
  } elseif {[$master getType] ne "CORE_ANTENNACELL"} {
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
        incr tied_pins $count
      }
    }
  }
}
set low_ties [expr {int(ceil($tied_pins / double($spare_tie_loads)))}]
dict set group_mix [short_type $spare_tie_low] $low_ties
dict set group_mix [short_type $spare_tie_high] 1
foreach master_name [list $spare_tie_low $spare_tie_high] count [list $low_ties 1] {
  incr mix_width [expr {$count * [[$db findMaster $master_name] getWidth]}]
}
set group_size [tcl::mathop::+ {*}[dict values $group_mix]]

# spares that a metal-only change puts to use, with their function
# Pin and move lines are read for their form alone; the connection script checks them against the layout.
set used_spares {}
if {$change_list ne ""} {
  set pin_owners {}
  set line_number 0
  set channel [open $change_list]
  foreach line [split [read $channel] "\n"] {
    incr line_number
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line]} {
      continue
    }
    if {[regexp {^spare\s+(\S+)\s+(\S.*)$} $line -> name function]} {
      if {[dict exists $used_spares $name]} {
        verdict 0 "$change_list:$line_number: spare $name listed twice"
      }
      dict set used_spares $name $function
    } elseif {[regexp {^pin\s+(\S+)\s+\S+\s+\S+$} $line -> name]} {
      lappend pin_owners $line_number $name
    } elseif {![regexp {^move\s+\S+\s+\S+\s+\S+$} $line]} {
      verdict 0 "$change_list:$line_number: line not understood: $line"
    }
  }
  close $channel
  foreach {line_number name} $pin_owners {
    if {![dict exists $used_spares $name]} {
      verdict 0 "$change_list:$line_number: pin of $name, which no spare line names"
    }
  }
  if {[dict size $used_spares] == 0} {
    verdict 0 "change list $change_list names no spare"
  }
}

# spares by group, and the cells they serve
set unit_groups {}
foreach unit $spare_units {
  dict set unit_groups spare_[regsub {^u_} $unit ""] $unit
}
set group_cells {}
set group_boxes {}
set strays {}
set spare_points {}
set used_types {}
set served {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  set centre [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {![string match spare_* $name]} {
    if {[$master getType] ne "CORE_SPACER" && ![string match sg13g2_fill_* [$master getName]]} {
      lappend served [concat $centre [list $name]]
    }
    continue
  }
  set group ""
  if {![regexp {^(spare_t\d+_\d+)_} $name -> group]} {
    foreach unit_group [dict keys $unit_groups] {
      if {[string match ${unit_group}_* $name] && [string length $unit_group] > [string length $group]} {
        set group $unit_group
      }
    }
  }
  if {$group eq ""} {
    lappend strays $name
    continue
  }
  dict lappend group_cells $group $inst
  set type [short_type [$master getName]]
  if {[dict exists $used_spares $name]} {
    dict incr used_types $type
  } else {
    dict lappend spare_points $type $centre
  }
  if {[dict exists $group_boxes $group]} {
    lassign [dict get $group_boxes $group] x0 y0 x1 y1
    dict set group_boxes $group [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
      [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  } else {
    dict set group_boxes $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
verdict [expr {[llength $strays] == 0}] "every spare cell in a group ([llength $strays] outside[expr {[llength $strays] ? ", such as [lindex $strays 0]" : ""}])"

# spares in use
# A spare is in use when an input leaves the ties, or an output or diode reaches more than the next
# scan input, buffers on the shift path followed.
proc spare_use {inst} {
  global spare_tie_low spare_tie_high spare_clock_gate
  set uses {}

  # a clock gate is in use once its GATE leaves the low tie; GCLK always clocks the group's flops
  if {[[$inst getMaster] getName] eq $spare_clock_gate} {
    set net [[$inst findITerm GATE] getNet]
    if {$net eq "NULL"} {
      return [list "GATE open"]
    }
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [[[$driver getInst] getMaster] getName] eq $spare_tie_low} {
        return {}
      }
    }
    return [list "GATE on [plain [$net getName]]"]
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    set pin [$mterm getName]
    set net [$iterm getNet]
    if {[$mterm getSigType] ne "SIGNAL" || $pin in {CLK SCD SCE} || $net eq "NULL"} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      foreach load [loads_through_buffers $net 0] {
        set object [lindex $load 0]
        if {[string match *dbBTerm $object] ? ![string match scan_out* [plain [$object getName]]] :
            [[$object getMTerm] getName] ne "SCD"} {
          lappend uses "$pin drives [plain [$net getName]]"
          break
        }
      }
    } elseif {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
      lappend uses "diode on [plain [$net getName]]"
    } else {
      set tied 0
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && [[[$driver getInst] getMaster] getName] in [list $spare_tie_low $spare_tie_high]} {
          set tied 1
        }
      }
      if {!$tied} {
        lappend uses "$pin on [plain [$net getName]]"
      }
    }
  }
  return $uses
}

if {$change_list ne ""} {
  set spare_groups {}
  dict for {group insts} $group_cells {
    foreach inst $insts {
      dict set spare_groups [$inst getName] $group
    }
  }
  dict for {name function} $used_spares {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      verdict 0 "used spare $name ($function): no such cell in the layout"
      continue
    }
    set master_name [[$inst getMaster] getName]
    if {![dict exists $spare_groups $name] || $master_name in [list $spare_tie_low $spare_tie_high]} {
      verdict 0 "used spare $name ($function): a [short_type $master_name], not a spare cell of a group"
      continue
    }
    set uses [spare_use $inst]
    verdict [expr {[llength $uses] > 0}] "used spare $name ([short_type $master_name] in [dict get $spare_groups $name]):\
 $function[expr {[llength $uses] ? "" : ", but it is still tied and open in the layout"}]"
  }
  # a used spare flop opens its group's clock gate, which the connection stage does unasked
  set opened_groups {}
  dict for {name function} $used_spares {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [dict exists $spare_groups $name] && [[$inst getMaster] findMTerm SCD] ne "NULL"} {
      dict set opened_groups [dict get $spare_groups $name] 1
    }
  }
  foreach name [lsort -dictionary [dict keys $spare_groups]] {
    set inst [$block findInst $name]
    set master_name [[$inst getMaster] getName]
    if {[dict exists $used_spares $name] || $master_name in [list $spare_tie_low $spare_tie_high]} {
      continue
    }
    if {$master_name eq $spare_clock_gate && [dict exists $opened_groups [dict get $spare_groups $name]]} {
      continue
    }
    set uses [spare_use $inst]
    if {[llength $uses]} {
      verdict 0 "spare $name ([short_type $master_name] in [dict get $spare_groups $name]) is in use but not in\
 the change list: [join $uses {, }]"
    }
  }
}

# lattice of the core
# A tile needs a group where it holds cells and at least spare_rows rows with room for a third of a
# group clear of the macro halos. The strips beside the north macros and the line buffer hold cells in
# two rows only; a group there may take rows of the next tile, and the reach below bounds them either way.
set columns [expr {int(ceil([um [$core dx]] / $spare_tile - 1e-9))}]
set lines [expr {int(ceil([um [$core dy]] / $spare_tile - 1e-9))}]
set tile_x [expr {double([$core dx]) / $columns}]
set tile_y [expr {double([$core dy]) / $lines}]
proc tile_index {x y} {
  set column [expr {min($::columns - 1, max(0, int(($x - [$::core xMin]) / $::tile_x)))}]
  set line [expr {min($::lines - 1, max(0, int(($y - [$::core yMin]) / $::tile_y)))}]
  return [list $column $line]
}
set tile_cells {}
foreach cell $served {
  dict incr tile_cells [tile_index [lindex $cell 0] [lindex $cell 1]]
}
set halo_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend halo_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
set room [expr {$mix_width / $spare_rows}]
set tile_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set line [lindex [tile_index [$box xMin] [expr {([$box yMin] + [$box yMax]) / 2}]] 1]
  for {set column 0} {$column < $columns} {incr column} {
    set x0 [expr {max([$box xMin], round([$core xMin] + $column * $tile_x))}]
    set x1 [expr {min([$box xMax], round([$core xMin] + ($column + 1) * $tile_x))}]
    if {$x1 - $x0 < $room} {
      continue
    }
    set blocked {}
    foreach halo_box $halo_boxes {
      lassign $halo_box bx0 by0 bx1 by1
      if {$by0 < [$box yMax] && [$box yMin] < $by1 && $bx0 < $x1 && $x0 < $bx1} {
        lappend blocked [list $bx0 $bx1]
      }
    }
    set widest 0
    set free_x $x0
    foreach span [lsort -integer -index 0 $blocked] {
      lassign $span bx0 bx1
      set widest [expr {max($widest, $bx0 - $free_x)}]
      set free_x [expr {max($free_x, $bx1)}]
    }
    set widest [expr {max($widest, $x1 - $free_x)}]
    if {$widest >= $room} {
      dict set tile_rows [list $column $line] [$box yMin] 1
    }
  }
}
set needed {}
set spared {}
set empty 0
for {set line 0} {$line < $lines} {incr line} {
  for {set column 0} {$column < $columns} {incr column} {
    set tile [list $column $line]
    set cells [expr {[dict exists $tile_cells $tile] ? [dict get $tile_cells $tile] : 0}]
    set rows [expr {[dict exists $tile_rows $tile] ? [dict size [dict get $tile_rows $tile]] : 0}]
    if {$cells == 0} {
      incr empty
    } elseif {$rows >= $spare_rows} {
      dict set needed spare_t${column}_${line} [list $cells $rows]
    } else {
      lappend spared "t${column}_${line} ($cells cells, $rows rows, [expr {[dict exists $group_cells spare_t${column}_${line}] ? "a group" : "no group"}])"
    }
  }
}
set lattice_missing 0
dict for {group figures} $needed {
  if {![dict exists $group_cells $group]} {
    lassign $figures cells rows
    verdict 0 "lattice group $group missing: its tile holds $cells cells and $rows rows clear of the macro halos"
    incr lattice_missing
  }
}
verdict [expr {$lattice_missing == 0}] [format "spare lattice %d x %d tiles of %.2f x %.2f um: %d of %d tiles with cells and rows need a group and have one; %d hold cells in fewer than %d rows clear of the macro halos and need none%s; %d hold no cells" \
  $columns $lines [um $tile_x] [um $tile_y] [expr {[dict size $needed] - $lattice_missing}] [dict size $needed] \
  [llength $spared] $spare_rows [expr {[llength $spared] ? " ([join $spared {, }])" : ""}] $empty]
dict for {group unit} $unit_groups {
  if {![dict exists $group_cells $group]} {
    verdict 0 "unit group $group missing (beside $unit)"
  }
}

# each group's contents
set type_totals {}
set group_order [concat \
  [lsort -dictionary [lsearch -all -inline -regexp [dict keys $group_cells] {^spare_t\d+_\d+$}]] \
  [lsearch -all -inline -not -regexp [dict keys $group_cells] {^spare_t\d+_\d+$}]]
foreach group $group_order {
  set counts {}
  set unfixed {}
  set used {}
  foreach inst [dict get $group_cells $group] {
    set type [short_type [[$inst getMaster] getName]]
    dict incr counts $type
    dict incr type_totals $type
    if {[dict exists $used_spares [$inst getName]]} {
      lappend used $type
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      lappend unfixed [$inst getName]
    }
  }
  set faults {}
  dict for {type count} $group_mix {
    set found [expr {[dict exists $counts $type] ? [dict get $counts $type] : 0}]
    if {$found < $count} {
      lappend faults "$type $found of $count"
    }
  }
  set contents {}
  dict for {type count} $group_mix {
    if {[dict exists $counts $type]} {
      lappend contents "$type [dict get $counts $type]"
    }
  }
  set extra {}
  dict for {type count} $counts {
    if {![dict exists $group_mix $type]} {
      lappend extra "$type $count"
    }
  }
  lassign [dict get $group_boxes $group] x0 y0 x1 y1
  set place [format "at %.2f %.2f um" [um $x0] [um $y0]]
  set inside 1
  if {[regexp {^spare_t(\d+)_(\d+)$} $group -> column line]} {
    set tile_x0 [expr {round([$core xMin] + $column * $tile_x)}]
    set tile_y0 [expr {round([$core yMin] + $line * $tile_y)}]
    set tile_x1 [expr {round([$core xMin] + ($column + 1) * $tile_x)}]
    set tile_y1 [expr {round([$core yMin] + ($line + 1) * $tile_y)}]
    set lent [expr {$spare_rows * [$site getHeight]}]
    set inside [expr {$column < $columns && $line < $lines && $x0 >= $tile_x0 && $x1 <= $tile_x1
      && $y0 >= $tile_y0 - $lent && $y1 <= $tile_y1 + $lent}]
    append place [expr {!$inside ? " outside its tile" : ($y0 >= $tile_y0 && $y1 <= $tile_y1 ? " in its tile" :
      " in its tile and the rows beside it")}]
  }
  verdict [expr {[llength $faults] == 0 && [llength $unfixed] == 0 && $inside}] \
    "group $group $place: [llength [dict get $group_cells $group]] cells, [expr {[llength $unfixed] ? "[llength $unfixed] not fixed ([lindex $unfixed 0])" : "fixed"}][expr {[llength $faults] ? ", short [join $faults {, }]" : ""}][expr {[llength $extra] ? ", also [join $extra {, }]" : ""}]: [join $contents {, }][expr {[llength $used] ? "; [llength $used] used by the change list ([join $used {, }])" : ""}]"
}

# spares left of each type, with a change list
proc spare_total {type placed} {
  if {$::change_list eq ""} {
    return "$type $placed"
  }
  set used [expr {[dict exists $::used_types $type] ? [dict get $::used_types $type] : 0}]
  return "$type [expr {$placed - $used}] of $placed"
}
set count_fit 1
set totals {}
dict for {type count} $group_mix {
  set found [expr {[dict exists $type_totals $type] ? [dict get $type_totals $type] : 0}]
  if {$found != $count * [dict size $group_cells]} {
    set count_fit 0
  }
  lappend totals [spare_total $type $found]
}
dict for {type count} $type_totals {
  if {![dict exists $group_mix $type]} {
    set count_fit 0
    lappend totals [spare_total $type $count]
  }
}
verdict $count_fit "spare cells by type, $group_size a group in [dict size $group_cells] groups[expr {$change_list ne "" ?
  ", less the [dict size $used_spares] that the change list uses" : ""}]: [join $totals {, }]"

# reach: from every cell to the nearest spare of each type, centre to centre
# Cells are binned by 50 um; a bin whose farthest corner is no farther from a spare than the worst cell
# found so far is skipped.
set reach_bound 300.0
proc farthest_cell {cells spares} {
  set bin [expr {round(50 * $::dbu)}]
  set bins {}
  foreach cell $cells {
    dict lappend bins [list [expr {[lindex $cell 0] / $bin}] [expr {[lindex $cell 1] / $bin}]] $cell
  }
  set bounded {}
  dict for {key members} $bins {
    set xs [lmap cell $members {lindex $cell 0}]
    set ys [lmap cell $members {lindex $cell 1}]
    set x0 [tcl::mathfunc::min {*}$xs]
    set x1 [tcl::mathfunc::max {*}$xs]
    set y0 [tcl::mathfunc::min {*}$ys]
    set y1 [tcl::mathfunc::max {*}$ys]
    set bound ""
    foreach spare $spares {
      lassign $spare sx sy
      set far [expr {max(abs($x0 - $sx), abs($x1 - $sx)) + max(abs($y0 - $sy), abs($y1 - $sy))}]
      if {$bound eq "" || $far < $bound} {
        set bound $far
      }
    }
    lappend bounded [list $bound $key]
  }
  set worst -1
  set worst_cell ""
  foreach entry [lsort -integer -decreasing -index 0 $bounded] {
    if {[lindex $entry 0] <= $worst} {
      break
    }
    foreach cell [dict get $bins [lindex $entry 1]] {
      lassign $cell x y
      set nearest ""
      foreach spare $spares {
        set distance [expr {abs($x - [lindex $spare 0]) + abs($y - [lindex $spare 1])}]
        if {$nearest eq "" || $distance < $nearest} {
          set nearest $distance
        }
      }
      if {$nearest > $worst} {
        set worst $nearest
        set worst_cell [lindex $cell 2]
      }
    }
  }
  return [list $worst $worst_cell]
}
dict for {master_name count} $spare_group {
  set type [short_type $master_name]
  set used [expr {[dict exists $used_types $type] ? ", [dict get $used_types $type] used left out" : ""}]
  if {![dict exists $spare_points $type] || [llength $served] == 0} {
    verdict 0 "reach of spare $type: none placed$used"
    continue
  }
  lassign [farthest_cell $served [dict get $spare_points $type]] worst worst_cell
  verdict [expr {[um $worst] <= $reach_bound}] [format "reach of spare %s: farthest cell %.1f um away (%s), bound %.0f um%s" \
    $type [um $worst] [plain $worst_cell] $reach_bound $used]
}

# ties, open outputs, clocks and scan enables of the spares
proc net_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      incr loads
    }
  }
  return $loads
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# a spare pin's tie: empty when it is tied as it should be
proc tie_fault {iterm tie_master group} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return "open"
  }
  set drivers [lsearch -all -inline -not [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : ""}}] {}]
  if {[llength $drivers] != 1} {
    return "on [plain [$net getName]], which [llength $drivers] cells drive"
  }
  set tie [[lindex $drivers 0] getInst]
  if {[[$tie getMaster] getName] ne $tie_master} {
    return "driven by [plain [$tie getName]], not a [short_type $tie_master]"
  }
  if {![string match ${group}_* [$tie getName]]} {
    return "tied by [$tie getName] of another group"
  }
  set loads [net_loads $net]
  set ::most_tie_loads [expr {max($::most_tie_loads, $loads)}]
  if {$loads > $::spare_tie_loads} {
    return "tie [$tie getName] has $loads loads"
  }
  return ""
}

proc is_open {iterm} {
  set net [$iterm getNet]
  return [expr {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)}]
}

# back from a net through buffers and inverters to the cell or port that drives it:
# {instance pin inversions stages}, with an empty instance and the port's name at a port
proc trace_source {net} {
  set inversions 0
  for {set stages 0} {$stages < 100} {incr stages} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      set ports [lmap bterm [$net getBTerms] {plain [$bterm getName]}]
      return [list "" [join $ports ,] $inversions $stages]
    }
    set inst [$driver getInst]
    if {![regexp {^sg13g2_(buf|inv)_\d+$} [[$inst getMaster] getName] -> kind]} {
      return [list [plain [$inst getName]] [[$driver getMTerm] getName] $inversions $stages]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return [list [plain [$inst getName]] A $inversions $stages]
    }
    incr inversions [expr {$kind eq "inv"}]
    set net [$input getNet]
  }
  return [list "" "a loop" $inversions $stages]
}

set most_tie_loads 0
set tie_faults {}
set open_faults {}
set clock_faults {}
set gate_faults {}
set enable_faults {}
set low_pins 0
set high_pins 0
set open_pins 0
set clocked {}
set deepest 0
set gate_depth 0
set used_flops 0
set open_gates 0
set axi_groups [lmap unit $spare_axi_units {string cat spare_ [regsub {^u_} $unit ""]}]

proc trace_text {source pin} {
  return [expr {$source eq "" ? "port $pin" : "$source/$pin"}]
}

# scan_en, through buffers and an even number of inversions
proc enable_fault {inst} {
  set net [[$inst findITerm SCE] getNet]
  if {$net eq "NULL"} {
    return "[$inst getName]/SCE open"
  }
  lassign [trace_source $net] source pin inversions stages
  if {$source ne "" || $pin ne "scan_en" || $inversions % 2} {
    return "[$inst getName]/SCE traced to [trace_text $source $pin], not scan_en"
  }
  return ""
}

foreach group $group_order {
  set clock_root [expr {$group in $axi_groups ? {u_clock_divider[./]u_gate[./]u_cell GCLK} : {u_clock_mux[./]u_cell X}}]
  lassign $clock_root root_pattern root_pin
  set gates {}
  set flops {}
  set flops_used 0
  foreach inst [dict get $group_cells $group] {
    set master [$inst getMaster]
    if {[$master getName] eq $spare_clock_gate} {
      lappend gates $inst
    } elseif {[$master findMTerm CLK] ne "NULL"} {
      lappend flops $inst
      incr flops_used [dict exists $used_spares [$inst getName]]
    }
  }

  # the group's clock gate: CLK on the group's clock, GATE on a tie of the group, low until a change
  # uses a flop behind it, SCE on scan_en, and GCLK reaching the group's flops alone
  set gate_name ""
  if {[llength $gates] == 1} {
    set gate [lindex $gates 0]
    set gate_name [$gate getName]
    set opened [expr {[dict exists $used_spares $gate_name] || $flops_used > 0}]
    incr open_gates $opened
    set iterm [$gate findITerm GATE]
    set fault [tie_fault $iterm [expr {$opened ? $spare_tie_high : $spare_tie_low}] $group]
    if {$fault ne ""} {
      lappend gate_faults "$gate_name/GATE $fault[expr {$opened ? ", though the change list uses the group's flops" : ""}]"
    } elseif {!$opened} {
      incr low_pins
    }
    set clock_net [[$gate findITerm CLK] getNet]
    if {$clock_net eq "NULL"} {
      lappend gate_faults "$gate_name/CLK open"
    } else {
      lassign [trace_source $clock_net] source pin inversions stages
      if {![regexp "^${root_pattern}\$" $source] || $pin ne $root_pin || $inversions % 2} {
        lappend gate_faults "$gate_name/CLK traced to [trace_text $source $pin] after $stages stages, $inversions inversions, not [regsub -all {\[\./\]} $root_pattern .]/$root_pin"
      } else {
        dict incr clocked "$source/$pin"
        set gate_depth [expr {max($gate_depth, $stages)}]
      }
    }
    set fault [enable_fault $gate]
    if {$fault ne ""} {
      lappend gate_faults $fault
    }
    set gated_net [[$gate findITerm GCLK] getNet]
    set strays {}
    if {$gated_net ne "NULL"} {
      foreach load [loads_through_buffers $gated_net 0] {
        lassign $load object inversions
        if {[string match *dbBTerm $object] || [[$object getMTerm] getName] ne "CLK" || [$object getInst] ni $flops} {
          lappend strays [expr {[string match *dbBTerm $object] ? "port [$object getName]" :
            "[[$object getInst] getName]/[[$object getMTerm] getName]"}]
        }
      }
    }
    if {[llength $strays]} {
      lappend gate_faults "$gate_name/GCLK reaches [llength $strays] pins outside its group's flops, such as [lindex $strays 0]"
    }
  } else {
    lappend gate_faults "group $group has [llength $gates] clock gates, one wanted"
  }

  foreach inst [dict get $group_cells $group] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {$master_name in [list $spare_tie_low $spare_tie_high $spare_clock_gate]} {
      continue
    }
    set used [dict exists $used_spares [$inst getName]]
    if {[$master findMTerm CLK] ne "NULL"} {
      set tied_pins [expr {$used ? {} : [list D $spare_tie_low RESET_B $spare_tie_high]}]
      foreach {pin tie} $tied_pins {
        set iterm [$inst findITerm $pin]
        set fault [expr {$iterm eq "NULL" ? "missing" : [tie_fault $iterm $tie $group]}]
        if {$fault ne ""} {
          lappend tie_faults "[$inst getName]/$pin $fault"
        } elseif {$pin eq "D"} {
          incr low_pins
        } else {
          incr high_pins
        }
      }
      set clock_net [[$inst findITerm CLK] getNet]
      if {$clock_net eq "NULL"} {
        lappend clock_faults "[$inst getName]/CLK open"
      } else {
        lassign [trace_source $clock_net] source pin inversions stages
        if {$gate_name eq "" || $source ne [plain $gate_name] || $pin ne "GCLK" || $inversions % 2} {
          lappend clock_faults "[$inst getName]/CLK traced to [trace_text $source $pin] after $stages stages, $inversions inversions, not its group's gate [expr {$gate_name eq "" ? "(none)" : [plain $gate_name]}]/GCLK"
        } else {
          set deepest [expr {max($deepest, $stages)}]
          incr used_flops $used
        }
      }
      set fault [enable_fault $inst]
      if {$fault ne ""} {
        lappend enable_faults $fault
      }
      continue
    }
    if {$used} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ne "SIGNAL"} {
        continue
      }
      if {[$master getType] eq "CORE_ANTENNACELL" || [$mterm getIoType] eq "OUTPUT"} {
        if {[is_open $iterm]} {
          incr open_pins
        } else {
          lappend open_faults "[$inst getName]/[$mterm getName] on [plain [[$iterm getNet] getName]]"
        }
      } else {
        set fault [tie_fault $iterm $spare_tie_low $group]
        if {$fault ne ""} {
          lappend tie_faults "[$inst getName]/[$mterm getName] $fault"
        } else {
          incr low_pins
        }
      }
    }
  }
}
proc fault_list {faults} {
  if {[llength $faults] == 0} {
    return ""
  }
  return "; [join [lrange $faults 0 4] {; }][expr {[llength $faults] > 5 ? " and [expr {[llength $faults] - 5}] more" : ""}]"
}
verdict [expr {[llength $tie_faults] == 0}] \
  "spare ties: $low_pins logic inputs, D pins and gate enables on low ties, $high_pins resets on high ties, at most $most_tie_loads loads a tie (limit $spare_tie_loads)[fault_list $tie_faults]"
verdict [expr {[llength $open_faults] == 0}] "spare logic outputs and diode pins open: $open_pins[fault_list $open_faults]"
set clock_counts [join [lmap {source count} $clocked {string cat $count " from " $source}] ", "]
set spare_gate_count [expr {[dict exists $type_totals [short_type $spare_clock_gate]] ? [dict get $type_totals [short_type $spare_clock_gate]] : 0}]
verdict [expr {[llength $gate_faults] == 0 && $spare_gate_count == [dict size $group_cells]}] \
  "spare clock gates: $spare_gate_count in [dict size $group_cells] groups, GATE on the group's low tie[expr {$open_gates ? " ($open_gates on the high tie for the change list)" : ""}], SCE on scan_en, CLK $clock_counts, at most $gate_depth tree stages[fault_list $gate_faults]"
verdict [expr {[llength $clock_faults] == 0}] \
  "spare flop clocks: each flop behind its own group's gate, at most $deepest tree stages from it[expr {$used_flops ? ", $used_flops of these flops used by the change list" : ""}][fault_list $clock_faults]"
verdict [expr {[llength $enable_faults] == 0}] "spare flop scan enables on scan_en[fault_list $enable_faults]"

# test inputs of every clock gate: scan_en, and test_mode at the AXI clock divider, whose gate must be
# open while shifting
set test_mode_gates {u_clock_divider[./]u_gate[./]u_cell}
set gate_counts {}
set test_faults {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm GCLK] eq "NULL" || [$master findMTerm SCE] eq "NULL"} {
    continue
  }
  set name [plain [$inst getName]]
  set wanted scan_en
  foreach pattern $test_mode_gates {
    if {[regexp "^${pattern}\$" $name]} {
      set wanted test_mode
    }
  }
  set net [[$inst findITerm SCE] getNet]
  if {$net eq "NULL"} {
    lappend test_faults "$name/SCE open"
    continue
  }
  lassign [trace_source $net] source pin inversions stages
  if {$source ne "" || $pin ne $wanted || $inversions % 2} {
    lappend test_faults "$name/SCE traced to [trace_text $source $pin], not $wanted"
  } else {
    dict incr gate_counts $wanted
  }
}
set gate_total [expr {[tcl::mathop::+ 0 {*}[dict values $gate_counts]] + [llength $test_faults]}]
verdict [expr {[llength $test_faults] == 0 && [dict exists $gate_counts test_mode] && [dict get $gate_counts test_mode] == [llength $test_mode_gates]}] \
  "clock gate test inputs: $gate_total gates ([expr {$gate_total - $spare_gate_count}] of the design, $spare_gate_count spare), [join [lmap {net count} $gate_counts {string cat $count " on " $net}] {, }][fault_list $test_faults]"

puts "check_floorplan: $failures failed"
exit [expr {$failures ? 1 : 0}]
