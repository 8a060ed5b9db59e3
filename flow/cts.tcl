source flow/open.tcl
open_stage 3_place
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer
set_max_fanout $max_fanout [current_design]
set block [ord::get_db_block]

# SRAM clock pins off the register tree
set sram_root {}
foreach inst [macro_instances] {
  set iterm [$inst findITerm $sram_clock_pin]
  dict set sram_root [$inst getName] [$iterm getNet]
  $iterm disconnect
}

# the clock gate, or the root, ahead of a register: {gate} or {root}
proc clock_branch {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      return root
    }
    if {[regexp {^sg13g2_(buf|inv)_\d+$} [[$driver getMaster] getName]]} {
      set net [[$driver findITerm A] getNet]
      continue
    }
    return [expr {[$driver findITerm GCLK] ne "NULL" ? [$driver getName] : "root"}]
  }
  return root
}

proc register_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && [$inst findITerm GCLK] eq "NULL"} {
      set iterm [$inst findITerm CLK]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

set branch_before {}
foreach iterm [register_clock_pins] {
  dict set branch_before [[$iterm getInst] getName] [clock_branch $iterm]
}

clock_tree_synthesis -buf_list $cts_buffers -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter -max_skew $cts_max_skew -apply_ndr none
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# leaf clusters by gate: a leaf net drives registers of one gate, or of the root alone, and every
# register keeps the branch it had before the tree
set leaf_branches {}
set moved_registers {}
foreach iterm [register_clock_pins] {
  set name [[$iterm getInst] getName]
  set branch [dict get $branch_before $name]
  if {[clock_branch $iterm] ne $branch} {
    lappend moved_registers $name
  }
  dict set leaf_branches [[$iterm getNet] getName] $branch 1
}
set mixed_leaves {}
dict for {net branches} $leaf_branches {
  if {[dict size $branches] > 1} {
    lappend mixed_leaves "$net ([join [dict keys $branches] {, }])"
  }
}
puts "clock leaves: [dict size $leaf_branches] leaf nets, [llength $mixed_leaves] mix gates or a gate and the\
 root, [llength $moved_registers] registers on another branch than before the tree"
if {[llength $mixed_leaves] || [llength $moved_registers]} {
  error "clock leaves: [join [lrange [concat $mixed_leaves $moved_registers] 0 4] {; }]"
}

proc driver_place {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list [$iterm getInst] [lrange [$iterm getAvgXY] 1 2]]
    }
  }
  foreach bterm [$net getBTerms] {
    return [list "" [lrange [$bterm getFirstPinLocation] 1 2]]
  }
  return {}
}

proc new_net {name} {
  set block [ord::get_db_block]
  set base $name
  set count 0
  while {[$block findNet $name] ne "NULL"} {
    set name ${base}_[incr count]
  }
  return [odb::dbNet_create $block $name]
}

proc new_inst {master_name name near} {
  set block [ord::get_db_block]
  set base $name
  set count 0
  while {[$block findInst $name] ne "NULL"} {
    set name ${base}_[incr count]
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  lassign [$near getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc add_buffer {inst cell suffix} {
  global block sram_clock_pin
  set name [$inst getName]
  set dbu [$block getDbUnitsPerMicron]
  lassign [lrange [[$inst findITerm $sram_clock_pin] getAvgXY] 1 2] pin_x pin_y
  set clock_pin [cell_pin [get_cells $name] $sram_clock_pin]
  insert_buffer -buffer_cell $cell -load_pins [list $clock_pin] \
    -location [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]] \
    -buffer_name ${name}_clock_$suffix -net_name ${name}_clock_${suffix}_net
}

# taps: the SRAMs hang on a trunk of their own that leaves the root through a buffer beside the mux,
# split into branches within the fanout limit and with repeaters along the way, so that the register
# tree is not loaded by the long wires
set tap_buffer $sram_tap_buffer
set delay_buffer $sram_delay_buffer
set repeater_buffer $sram_repeater_buffer
set dbu [$block getDbUnitsPerMicron]
set roots [lsort -unique [dict values $sram_root]]
if {[llength $roots] != 1} {
  error "the SRAM clock pins were on [llength $roots] nets, one expected"
}
set root [lindex $roots 0]
lassign [driver_place $root] driver root_place
set trunk_net [new_net sram_clock_trunk]
set trunk [new_inst $repeater_buffer sram_clock_trunk_buffer $driver]
[$trunk findITerm A] connect $root
[$trunk findITerm X] connect $trunk_net

set macros [lsort -integer -index 1 [lmap inst [macro_instances] {list $inst [[$inst getBBox] yMin]}]]
set branch_count [expr {int(ceil([llength $macros] / double($max_fanout)))}]
set branch_size [expr {int(ceil([llength $macros] / double($branch_count)))}]
set branch_net ""
foreach item $macros {
  set inst [lindex $item 0]
  set name [$inst getName]
  if {[lsearch $macros $item] % $branch_size == 0} {
    set branch [new_inst $repeater_buffer sram_clock_branch_buffer $driver]
    set branch_net [new_net sram_clock_branch]
    [$branch findITerm A] connect $trunk_net
    [$branch findITerm X] connect $branch_net
  }
  if {[llength [sram_registers $inst]] == 0} {
    error "no registers feed or capture $name"
  }
  [$inst findITerm $sram_clock_pin] connect $branch_net
  set tap [add_buffer $inst $tap_buffer tap]

  # repeaters from the pin back towards the root, first along y, then along x
  lassign [lrange [[$inst findITerm $sram_clock_pin] getAvgXY] 1 2] pin_x pin_y
  lassign $root_place root_x root_y
  set length [expr {(abs($pin_x - $root_x) + abs($pin_y - $root_y)) / double($dbu)}]
  set load_pin [cell_pin $tap A]
  for {set step $repeater_distance} {$step < $length - $repeater_distance / 2.0} {set step [expr {$step + $repeater_distance}]} {
    set along_y [expr {abs($pin_y - $root_y) / double($dbu)}]
    if {$step <= $along_y} {
      set x $pin_x
      set y [expr {$pin_y + ($root_y > $pin_y ? 1 : -1) * $step * $dbu}]
    } else {
      set x [expr {$pin_x + ($root_x > $pin_x ? 1 : -1) * ($step - $along_y) * $dbu}]
      set y $root_y
    }
    set repeater [insert_buffer -buffer_cell $repeater_buffer -load_pins [list $load_pin] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name ${name}_clock_repeater -net_name ${name}_clock_repeater_net]
    set load_pin [cell_pin $repeater A]
  }
}
estimate_parasitics -placement

# where the macros cannot be reached early enough, the whole register tree waits behind a delay at its
# root; the port budgets follow the mean arrival, so only clock power pays for it
set shortfall 0.0
foreach inst [macro_instances] {
  set shortfall [expr {max($shortfall, $sram_clock_advance_aim - [sram_advance $inst])}]
}
set tree_delays 0
if {$shortfall > 0} {
  set tree_root_pins {}
  foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $trunk} {
      lappend tree_root_pins [cell_pin [get_cells [[$iterm getInst] getName]] [[$iterm getMTerm] getName]]
    }
  }
  while {$shortfall > 0 && $tree_delays < 20} {
    set delay [insert_buffer -buffer_cell $delay_buffer -load_pins $tree_root_pins \
      -location [list [expr {[lindex $root_place 0] / double($dbu)}] [expr {[lindex $root_place 1] / double($dbu) + 5.0}]] \
      -buffer_name register_tree_delay -net_name register_tree_delay_net]
    set tree_root_pins [list [cell_pin $delay A]]
    incr tree_delays
    estimate_parasitics -placement
    set shortfall 0.0
    foreach inst [macro_instances] {
      set shortfall [expr {max($shortfall, $sram_clock_advance_min + $sram_clock_advance_margin - [sram_advance $inst])}]
    }
  }
}
puts "register tree delay: $tree_delays buffers"

# trims, in rounds, since every tap loads the tree a little; they aim inside the limits, since
# routing moves the advance
tune_sram_clocks {estimate_parasitics -placement} 12
hold_sram_clocks 1
detailed_placement

# repair against the constraints as signed off, with the tree built
read_constraints 1

# hold into the SRAMs is repaired with a margin of its own, in the flow only
foreach inst [macro_instances] {
  set_clock_uncertainty -hold [expr {$hold_uncertainty + $sram_hold_margin - $hold_margin}] \
    [cell_pin [get_cells [$inst getName]] $sram_clock_pin]
}
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_hold_by_corner "tree, functional"
save_stage 4_cts_func 0

# hold in shift mode
read_shift_constraints
estimate_parasitics -placement
report_hold_by_corner "tree, shift before repair"
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_hold_by_corner "tree, shift"
save_stage 4_cts
