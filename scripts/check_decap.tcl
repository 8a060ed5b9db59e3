source flow/settings.tcl

set checked_def [expr {[info exists ::env(DECAP_DEF)] ? $::env(DECAP_DEF) : "$flow_dir/5_1_groute.def"}]
set before_def [expr {[info exists ::env(DECAP_BEFORE_DEF)] ? $::env(DECAP_BEFORE_DEF) : ""}]
foreach file [concat [list $checked_def] [expr {$before_def eq "" ? {} : [list $before_def]}]] {
  if {![file exists $file]} {
    puts "FAIL input: $file is missing"
    puts "check_decap: not run"
    exit 1
  }
}

# the port paths are traced on the slow corner's cells
read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
  read_lef $sram_dir/lef/$master.lef
}
read_liberty $platform_dir/lib/sg13g2_stdcell_[lindex [dict get $corner_tags slow] 0].lib
foreach master $macro_masters {
  read_liberty $sram_dir/lib/${master}_[lindex [dict get $corner_tags slow] 1].lib
}
read_def $checked_def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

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
  return [expr {$value / double($::dbu)}]
}

proc is_decap_master {name} {
  return [expr {$name in $::decap_cells}]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc box_of {inst} {
  set box [$inst getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc fault_list {faults} {
  if {[llength $faults] == 0} {
    return ""
  }
  return "; [join [lrange $faults 0 4] {; }][expr {[llength $faults] > 5 ? " and [expr {[llength $faults] - 5}] more" : ""}]"
}

# decaps
set decaps {}
set foreign {}
set unfixed {}
set master_counts {}
set decap_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set decap_master [is_decap_master [$master getName]]
  set decap_name [regexp {^decap_\d+$} [$inst getName]]
  if {$decap_master != $decap_name} {
    lappend foreign "[$inst getName] ([$master getName])"
  }
  if {!$decap_master} {
    continue
  }
  dict set decaps [$inst getName] $inst
  dict incr master_counts [$master getName]
  set decap_area [expr {$decap_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend unfixed [$inst getName]
  }
}
set by_master [join [lmap {name count} $master_counts {string cat $count " " $name}] ", "]
verdict [expr {[dict size $decaps] > 0}] [format "decaps in %s: %d cells (%s), %.0f um2" \
  [file tail $checked_def] [dict size $decaps] $by_master $decap_area]
verdict [expr {[llength $foreign] == 0}] "decap cells named decap_<n> and no other ([llength $foreign] otherwise[fault_list $foreign])"
verdict [expr {[llength $unfixed] == 0}] "decaps fixed ([llength $unfixed] not[fault_list $unfixed])"

# rows and their sites: 0 free, 1 filler, 2 cell, 3 decap
# Cells are marked first, so a decap that lands on a marked site overlaps something.
set rows [$block getRows]
set row_index {}
for {set index 0} {$index < [llength $rows]} {incr index} {
  set row [lindex $rows $index]
  set box [$row getBBox]
  set site_width [[$row getSite] getWidth]
  set sites($index) [lrepeat [expr {[$box dx] / $site_width}] 0]
  dict lappend row_index [$box yMin] [list [$box xMin] [$box xMax] $index $site_width]
}

# the rows and first and last sites an instance covers
proc spans_of {inst} {
  lassign [box_of $inst] x0 y0 x1 y1
  set spans {}
  dict for {y pieces} $::row_index {
    if {$y < $y0 || $y >= $y1} {
      continue
    }
    foreach piece $pieces {
      lassign $piece row_x0 row_x1 index site_width
      if {$x0 < $row_x1 && $row_x0 < $x1} {
        set first [expr {max(0, ($x0 - $row_x0) / $site_width)}]
        set last [expr {min([llength $::sites($index)], ($x1 - $row_x0 + $site_width - 1) / $site_width)}]
        lappend spans [list $index $first $last]
      }
    }
  }
  return $spans
}

set off_grid {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced] || [is_decap_master [[$inst getMaster] getName]]} {
    continue
  }
  set mark [expr {[string match sg13g2_fill_* [[$inst getMaster] getName]] ? 1 : 2}]
  foreach span [spans_of $inst] {
    lassign $span index first last
    for {set site $first} {$site < $last} {incr site} {
      if {[lindex $sites($index) $site] < $mark} {
        lset sites($index) $site $mark
      }
    }
  }
}
set covered {}
set decap_pieces {}
dict for {name inst} $decaps {
  lassign [box_of $inst] x0 y0 x1 y1
  set spans [spans_of $inst]
  set fit [expr {[llength $spans] == 1}]
  foreach span $spans {
    lassign $span index first last
    set row_box [[lindex $rows $index] getBBox]
    set site_width [[[lindex $rows $index] getSite] getWidth]
    if {($x0 - [$row_box xMin]) % $site_width || $x1 > [$row_box xMax] || $y0 != [$row_box yMin]} {
      set fit 0
    }
    set under {}
    for {set site $first} {$site < $last} {incr site} {
      set state [lindex $sites($index) $site]
      if {$state} {
        lappend under [lindex {free filler cell decap} $state]
      }
      lset sites($index) $site 3
    }
    if {[llength $under]} {
      lappend covered "$name on [join [lsort -unique $under] { and }]"
    }
    for {set piece [expr {$first / $decap_piece_sites}]} {$piece <= ($last - 1) / $decap_piece_sites} {incr piece} {
      dict set decap_pieces [list $index $piece] 1
    }
  }
  if {!$fit} {
    lappend off_grid $name
  }
}
verdict [expr {[llength $off_grid] == 0}] "decaps on the sites of one row each ([llength $off_grid] off[fault_list $off_grid])"
verdict [expr {[llength $covered] == 0}] "no decap overlaps a cell, a filler or another decap ([llength $covered] do[fault_list $covered])"

# reserve: every row piece that holds a decap keeps a free run for the routed stages
set pieces 0
set short_pieces 0
set least ""
foreach key [lsort -dictionary [dict keys $decap_pieces]] {
  lassign $key index piece
  set first [expr {$piece * $decap_piece_sites}]
  set last [expr {min([llength $sites($index)], $first + $decap_piece_sites)}]
  set longest 0
  set run 0
  for {set site $first} {$site < $last} {incr site} {
    if {[lindex $sites($index) $site] <= 1} {
      incr run
      set longest [expr {max($longest, $run)}]
    } else {
      set run 0
    }
  }
  incr pieces
  if {$least eq "" || $longest < $least} {
    set least $longest
  }
  if {$longest < $decap_reserve_sites} {
    incr short_pieces
    if {$before_def eq ""} {
      set row [lindex $rows $index]
      set row_x0 [[$row getBBox] xMin]
      set site_width [[$row getSite] getWidth]
      verdict 0 [format "reserve of row %s piece %d (sites %d to %d, x %.2f to %.2f um): longest free run %d sites, %d wanted" \
        [$row getName] $piece $first [expr {$last - 1}] [um [expr {$row_x0 + $first * $site_width}]] \
        [um [expr {$row_x0 + $last * $site_width}]] $longest $decap_reserve_sites]
    }
  }
}
set all_pieces 0
foreach index [array names sites] {
  incr all_pieces [expr {([llength $sites($index)] + $decap_piece_sites - 1) / $decap_piece_sites}]
}
set reserve_figures "$pieces of $all_pieces row pieces of $decap_piece_sites sites hold decaps, [expr {$pieces - $short_pieces}] keep a free run of $decap_reserve_sites sites or more (shortest [expr {$least eq "" ? "none" : $least}])"
if {$before_def eq ""} {
  verdict [expr {$short_pieces == 0 && $pieces > 0}] "reserve: $reserve_figures"
} else {
  puts "not checked: reserve on [file tail $checked_def], which the routed stages build in: $reserve_figures"
}

# keep-outs round the SRAM clock pins
set sram_boxes {}
set sram_reach [expr {round($decap_sram_clearance * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm $sram_clock_pin]
  if {$pin eq "NULL"} {
    verdict 0 "SRAM [$inst getName] has a $sram_clock_pin pin"
    continue
  }
  set box [$pin getBBox]
  lappend sram_boxes [list [expr {[$box xMin] - $sram_reach}] [expr {[$box yMin] - $sram_reach}] \
    [expr {[$box xMax] + $sram_reach}] [expr {[$box yMax] + $sram_reach}]] "[$inst getName]/$sram_clock_pin"
}

# and round the port cells: the cells on each port's net, and the first registers behind an input
# and the last ones before an output
set port_cells {}
set ports_seen 0
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {[$bterm getSigType] ne "SIGNAL" || $port in $decap_port_skip || [$bterm getNet] eq "NULL"} {
    continue
  }
  incr ports_seen
  foreach iterm [[$bterm getNet] getITerms] {
    dict lappend port_cells [[$iterm getInst] getName] $port
  }
  set registers {}
  if {[$bterm getIoType] in {INPUT INOUT}} {
    set registers [concat $registers [get_fanout -from [get_ports $port] -endpoints_only -only_cells]]
  }
  if {[$bterm getIoType] in {OUTPUT INOUT}} {
    set registers [concat $registers [get_fanin -to [get_ports $port] -startpoints_only -only_cells]]
  }
  foreach cell $registers {
    set inst [$block findInst [get_full_name $cell]]
    if {$inst ne "NULL" && [[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
      dict lappend port_cells [$inst getName] $port
    }
  }
}
set port_reach [expr {round($decap_port_clearance * $dbu)}]
set port_boxes {}
dict for {name ports} $port_cells {
  set inst [$block findInst $name]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  lassign [box_of $inst] x0 y0 x1 y1
  lappend port_boxes [list [expr {$x0 - $port_reach}] [expr {$y0 - $port_reach}] [expr {$x1 + $port_reach}] \
    [expr {$y1 + $port_reach}]] "$name ([join [lrange [lsort -unique $ports] 0 1] ,][expr {[llength [lsort -unique $ports]] > 2 ? ",..." : ""}])"
}

# decaps binned by 20 um, so that each keep-out looks at its own neighbourhood only
set bin [expr {round(20 * $dbu)}]
set decap_bins {}
dict for {name inst} $decaps {
  lassign [box_of $inst] x0 y0 x1 y1
  for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
    for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
      dict lappend decap_bins [list $bx $by] $name
    }
  }
}
# decaps inside keep-outs, each with its distance from the cell or pin that the keep-out surrounds
proc decaps_in {keepouts reach} {
  set found {}
  foreach {box label} $keepouts {
    lassign $box x0 y0 x1 y1
    for {set bx [expr {$x0 / $::bin}]} {$bx <= $x1 / $::bin} {incr bx} {
      for {set by [expr {$y0 / $::bin}]} {$by <= $y1 / $::bin} {incr by} {
        if {![dict exists $::decap_bins [list $bx $by]]} {
          continue
        }
        foreach name [dict get $::decap_bins [list $bx $by]] {
          set decap_box [box_of [dict get $::decaps $name]]
          if {[overlaps $box $decap_box]} {
            lassign $decap_box dx0 dy0 dx1 dy1
            set gap [expr {max(0, $dx0 - ($x1 - $reach), ($x0 + $reach) - $dx1, $dy0 - ($y1 - $reach), ($y0 + $reach) - $dy1)}]
            dict set found $name [format "%s at %.2f um" $label [um $gap]]
          }
        }
      }
    }
  }
  return [lmap {name label} $found {string cat $name " near " $label}]
}
set sram_faults [decaps_in $sram_boxes $sram_reach]
verdict [expr {[llength $sram_boxes] > 0 && [llength $sram_faults] == 0}] \
  [format "keep-out of %.0f um round %d SRAM clock pins: %d decaps inside%s" $decap_sram_clearance [expr {[llength $sram_boxes] / 2}] \
    [llength $sram_faults] [fault_list $sram_faults]]
set port_faults [decaps_in $port_boxes $port_reach]
verdict [expr {[llength $port_faults] == 0 && [llength $port_boxes] > 0}] \
  [format "keep-out of %.0f um round %d port cells of %d ports (%s skipped): %d decaps inside%s" $decap_port_clearance \
    [expr {[llength $port_boxes] / 2}] $ports_seen [join $decap_port_skip ,] [llength $port_faults] [fault_list $port_faults]]

# against the layout before detailed routing: decaps stay where they stood, none is added, and one
# goes only under a cell added since, or within the port keep-out of a cell added on a port's net
if {$before_def ne ""} {
  set channel [open $before_def]
  set before {}
  set in_components 0
  set declared ""
  set line_number 0
  set unparsed ""
  set before_units ""
  while {[gets $channel line] >= 0} {
    incr line_number
    if {!$in_components} {
      regexp {^\s*UNITS DISTANCE MICRONS (\d+) ;} $line -> before_units
      if {[regexp {^\s*COMPONENTS (\d+) ;} $line -> declared]} {
        set in_components 1
      }
      continue
    }
    if {[regexp {^\s*END COMPONENTS} $line]} {
      break
    }
    if {[regexp {^\s*- (\S+) (\S+)(?: \+ SOURCE \w+)?(?: \+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (N|S|E|W|FN|FS|FE|FW))? ;$} \
        $line -> name master status x y orient]} {
      dict set before $name [list $master $status $x $y $orient]
    } else {
      set unparsed "line $line_number: [string trim $line]"
      break
    }
  }
  close $channel
  if {$unparsed ne "" || $declared eq "" || [dict size $before] != $declared || $before_units != $dbu} {
    verdict 0 "[file tail $before_def] read: [expr {$unparsed ne "" ? "not understood at $unparsed" :
      "[dict size $before] components of [expr {$declared eq "" ? "no COMPONENTS section" : $declared}], units $before_units against $dbu"}]"
    puts "check_decap: $failures failed"
    exit 1
  }

  set added_rows {}
  set added 0
  set added_port_boxes {}
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $before [$inst getName]] && ![is_decap_master $master_name] && ![string match sg13g2_fill_* $master_name]} {
      lassign [box_of $inst] x0 y0 x1 y1
      dict lappend added_rows $y0 [list $x0 $y0 $x1 $y1 [$inst getName]]
      incr added
      if {[dict exists $port_cells [$inst getName]]} {
        lappend added_port_boxes [list [expr {$x0 - $port_reach}] [expr {$y0 - $port_reach}] \
          [expr {$x1 + $port_reach}] [expr {$y1 + $port_reach}] [$inst getName]]
      }
    }
  }
  set before_count 0
  set moved {}
  set gone {}
  set replaced 0
  set cleared 0
  dict for {name entry} $before {
    lassign $entry master status x y orient
    if {![is_decap_master $master]} {
      continue
    }
    incr before_count
    if {[dict exists $decaps $name]} {
      set inst [dict get $decaps $name]
      lassign [$inst getLocation] now_x now_y
      set now_orient [dict get {R0 N R90 W R180 S R270 E MY FN MYR90 FE MX FS MXR90 FW} [$inst getOrient]]
      if {$status eq "" || [list $x $y $orient $master] ne [list $now_x $now_y $now_orient [[$inst getMaster] getName]]} {
        verdict 0 [format "decap %s moved: %s at %.2f %.2f um %s before detailed routing, %s at %.2f %.2f um %s now" $name \
          $master [um $x] [um $y] $orient [[$inst getMaster] getName] [um $now_x] [um $now_y] $now_orient]
        lappend moved $name
      }
      continue
    }
    set db_master [[ord::get_db] findMaster $master]
    set box [list $x $y [expr {$x + [$db_master getWidth]}] [expr {$y + [$db_master getHeight]}]]
    set under ""
    if {[dict exists $added_rows $y]} {
      foreach cell [dict get $added_rows $y] {
        if {[overlaps $box [lrange $cell 0 3]]} {
          set under [lindex $cell 4]
        }
      }
    }
    set near ""
    foreach keepout $added_port_boxes {
      if {[overlaps $box [lrange $keepout 0 3]]} {
        set near [lindex $keepout 4]
      }
    }
    if {$under ne ""} {
      incr replaced
    } elseif {$near ne ""} {
      incr cleared
    } else {
      verdict 0 [format "decap %s gone from %.2f %.2f um, where no cell was added" $name [um $x] [um $y]]
      lappend gone $name
    }
  }
  set new {}
  dict for {name inst} $decaps {
    if {![dict exists $before $name] || ![is_decap_master [lindex [dict get $before $name] 0]]} {
      verdict 0 [format "decap %s new since detailed routing at %.2f %.2f um" $name [um [lindex [$inst getLocation] 0]] \
        [um [lindex [$inst getLocation] 1]]]
      lappend new $name
    }
  }
  verdict [expr {[llength $moved] + [llength $gone] + [llength $new] == 0 && $before_count > 0}] \
    "decaps $before_count in [file tail $before_def], [dict size $decaps] in [file tail $checked_def], which adds $added cells: $replaced removed under them, $cleared round those on a port's net, [llength $gone] removed otherwise, [llength $moved] moved, [llength $new] new"
} else {
  puts "not run: comparison with the layout before detailed routing (no DECAP_BEFORE_DEF)"
}

puts "check_decap: $failures failed"
exit [expr {$failures ? 1 : 0}]
