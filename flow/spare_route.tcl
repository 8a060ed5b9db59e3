set start_time [clock milliseconds]
set threads [thread_count]
source flow/open.tcl
# open.tcl sets the flow's own thread count; the one given on the command line is kept
set_thread_count $threads

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

foreach name {ECO_CONNECTED_DEF ECO_CHANGED_NETS ECO_SCRATCH_DEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach name {ECO_CONNECTED_DEF ECO_CHANGED_NETS} {
  if {![file readable $::env($name)]} {
    fail "$::env($name) cannot be read"
  }
}
set scratch_def $::env(ECO_SCRATCH_DEF)
set report_dir [file dirname $scratch_def]
file mkdir $report_dir

read_views
read_def $::env(ECO_CONNECTED_DEF)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set instance_count [llength [$block getInsts]]

# changed nets
set channel [open $::env(ECO_CHANGED_NETS)]
set changed_names {}
foreach line [split [read $channel] "\n"] {
  set line [string trim $line]
  if {$line ne "" && ![string match "#*" $line]} {
    lappend changed_names $line
  }
}
close $channel
set changed_names [lsort -unique $changed_names]
if {[llength $changed_names] == 0} {
  fail "no changed nets in $::env(ECO_CHANGED_NETS)"
}
set changed {}
foreach name $changed_names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    fail "changed net $name is not in the connected DEF"
  }
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    fail "changed net $name is a special or supply net"
  }
  lappend changed $net
}

# layers and tracks
# The change is routed below Metal5, so that the masks of Metal5 and above stay as released. The DEF
# carries the floorplan's tracks, and any other grid is refused.
set top_layer Metal4
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
foreach {layer pitches} $track_pitches {
  set tech_layer [$tech findLayer $layer]
  if {[$tech_layer getRoutingLevel] > $top_level} {
    continue
  }
  set grid [$block findTrackGrid $tech_layer]
  if {$grid eq "NULL"} {
    fail "no tracks on $layer"
  }
  set x_pitch [expr {round([lindex $pitches 0] * [$block getDbUnitsPerMicron])}]
  set y_pitch [expr {round([lindex $pitches 1] * [$block getDbUnitsPerMicron])}]
  for {set i 0} {$i < [$grid getNumGridPatternsX]} {incr i} {
    if {[lindex [$grid getGridPatternX $i] 2] != $x_pitch} {
      fail "$layer x tracks are not at [lindex $pitches 0] um"
    }
  }
  for {set i 0} {$i < [$grid getNumGridPatternsY]} {incr i} {
    if {[lindex [$grid getGridPatternY $i] 2] != $y_pitch} {
      fail "$layer y tracks are not at [lindex $pitches 1] um"
    }
  }
}

# held nets
# Every net off the change list becomes special, with its wire copied box by box into special wiring,
# because the router moves the regular wires of other nets to make way, FIXED ones included.
proc shape_boxes {wire} {
  set boxes {}
  set shape [odb::dbShape]
  set iterator [odb::dbWireShapeItr]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set via_box [$via getBBox]
      lappend boxes [list via $via [expr {[$shape xMin] - [$via_box xMin]}] [expr {[$shape yMin] - [$via_box yMin]}]]
    } else {
      set kind [expr {[$iterator isPatch] ? "patch" : "rect"}]
      lappend boxes [list $kind [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $boxes
}

set held {}
set held_boxes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [lsearch -exact $changed_names [$net getName]] >= 0} {
    continue
  }
  $net setSpecial
  lappend held $net
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  foreach box [shape_boxes $wire] {
    if {[lindex $box 0] eq "via"} {
      lassign $box kind via x y
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      lassign $box kind layer x0 y0 x1 y1
      odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 NONE
    }
    incr held_boxes
  }
  odb::dbWire_destroy $wire
}

# the special metal before routing, to be compared after it
proc special_fingerprint {block} {
  set count 0
  set sum 0
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        incr count
        set sum [expr {($sum + [$box xMin] * 3 + [$box yMin] * 5 + [$box xMax] * 7 + [$box yMax] * 11) % 1000000007}]
      }
    }
  }
  return [list $count $sum]
}
set fingerprint_before [special_fingerprint $block]

# changed nets lose their wires
foreach net $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "held nets: [llength $held] ($held_boxes boxes), changed nets to route: [llength $changed]"

# global route
set_routing_layers -signal $min_route_layer-$top_layer -clock $min_route_layer-$top_layer
foreach {layer adjustment} $layer_adjustments {
  if {[[$tech findLayer $layer] getRoutingLevel] <= $top_level} {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}
global_route -allow_congestion -congestion_report_file $report_dir/spare_route_congestion.rpt

# detailed route
detailed_route -output_drc $report_dir/spare_route_drc.rpt \
  -bottom_routing_layer $min_signal_layer -top_routing_layer $top_layer

# checks
set failures {}
set violations [detailed_route_num_drvs]
if {$violations > 0} {
  lappend failures "$violations detailed-route violations left (spare_route_drc.rpt)"
}

# the whole layout again, held metal included
drt::check_drc -output_file $report_dir/spare_route_check.rpt
set channel [open $report_dir/spare_route_check.rpt]
set violations [regexp -all {violation type:} [read $channel]]
close $channel
if {$violations > 0} {
  lappend failures "$violations violations in the routed layout (spare_route_check.rpt)"
}

# a change of metal alone adds no cells, antenna diodes included
if {[llength [$block getInsts]] != $instance_count} {
  lappend failures "instance count changed from $instance_count to [llength [$block getInsts]]"
}
if {[special_fingerprint $block] ne $fingerprint_before} {
  lappend failures "held metal changed during routing: [special_fingerprint $block] against $fingerprint_before"
}

# terminals of a net that its metal does not join
proc root {parents_name node} {
  upvar $parents_name parents
  while {$parents($node) != $node} {
    set node $parents($node)
  }
  return $node
}

proc unjoined_terminals {net} {
  set shapes {}
  set node 0
  foreach box [shape_boxes [$net getWire]] {
    if {[lindex $box 0] eq "via"} {
      lassign $box kind via x y
      foreach via_box [$via getBoxes] {
        if {[[$via_box getTechLayer] getType] eq "ROUTING"} {
          lappend shapes [list $node [$via_box getTechLayer] [expr {[$via_box xMin] + $x}] \
            [expr {[$via_box yMin] + $y}] [expr {[$via_box xMax] + $x}] [expr {[$via_box yMax] + $y}]]
        }
      }
    } else {
      lappend shapes [list $node {*}[lrange $box 1 end]]
    }
    incr node
  }
  set terminals {}
  foreach iterm [$net getITerms] {
    set transform [[$iterm getInst] getTransform]
    foreach pin [[$iterm getMTerm] getMPins] {
      foreach pin_box [$pin getGeometry] {
        if {![$pin_box isVia]} {
          set rect [$pin_box getBox]
          $transform apply $rect
          lappend shapes [list $node [$pin_box getTechLayer] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
      }
    }
    lappend terminals [list $node "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    incr node
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach pin_box [$pin getBoxes] {
        lappend shapes [list $node [$pin_box getTechLayer] [$pin_box xMin] [$pin_box yMin] [$pin_box xMax] [$pin_box yMax]]
      }
    }
    lappend terminals [list $node [$bterm getName]]
    incr node
  }

  for {set i 0} {$i < $node} {incr i} {
    set parents($i) $i
  }
  set by_layer {}
  foreach shape $shapes {
    dict lappend by_layer [lindex $shape 1] $shape
  }
  dict for {layer layer_shapes} $by_layer {
    set count [llength $layer_shapes]
    for {set i 0} {$i < $count} {incr i} {
      lassign [lindex $layer_shapes $i] node_a layer ax0 ay0 ax1 ay1
      for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
        lassign [lindex $layer_shapes $j] node_b layer bx0 by0 bx1 by1
        if {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1} {
          set parents([root parents $node_a]) [root parents $node_b]
        }
      }
    }
  }
  set first [root parents [lindex $terminals 0 0]]
  set unjoined {}
  foreach terminal $terminals {
    if {[root parents [lindex $terminal 0]] != $first} {
      lappend unjoined [lindex $terminal 1]
    }
  }
  return $unjoined
}

set antenna_violations 0
set lengths {}
foreach net $changed {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    lappend failures "changed net [$net getName] has no wire"
    continue
  }
  set unjoined [unjoined_terminals $net]
  if {[llength $unjoined]} {
    lappend failures "changed net [$net getName] is open at [join $unjoined {, }]"
  }
  set above {}
  foreach box [shape_boxes [$net getWire]] {
    lassign $box kind layer x0 y0 x1 y1
    if {$kind eq "via"} {
      set layer [$layer getTopLayer]
    } elseif {$kind eq "rect"} {
      set width [expr {$x1 - $x0}]
      set height [expr {$y1 - $y0}]
      dict incr lengths [$layer getName] [expr {max($width, $height) - min($width, $height)}]
    }
    if {[$layer getRoutingLevel] > $top_level} {
      lappend above [$layer getName]
    }
  }
  if {[llength $above]} {
    lappend failures "changed net [$net getName] has shapes above $top_layer: [lsort -unique $above]"
  }
  incr antenna_violations [check_antennas -net [$net getName]]
}
if {$antenna_violations > 0} {
  lappend failures "$antenna_violations antenna violations on the changed nets"
}

# summary
set dbu [$block getDbUnitsPerMicron]
foreach layer [lsort [dict keys $lengths]] {
  puts [format "changed nets on %-7s %9.1f um" $layer [expr {[dict get $lengths $layer] / double($dbu)}]]
}
puts [format "spare route: %d nets held, %d routed, %.1f s" [llength $held] [llength $changed] \
  [expr {([clock milliseconds] - $start_time) / 1000.0}]]
if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL: $failure"
  }
  exit 1
}

# scratch DEF
# The held nets go back to regular nets without wires: their copies cannot all be written as special
# wiring (a patch can be odd in both directions, ODB-0465), and only the changed nets are taken
# from this DEF.
foreach net $held {
  $net destroySWires
  $net clearSpecial
}
write_def $scratch_def
