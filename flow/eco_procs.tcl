proc is_buffer_master {master} {
  return [string match sg13g2_buf_* [$master getName]]
}

proc is_inverter_master {master} {
  return [string match sg13g2_inv_* [$master getName]]
}

proc is_repeater_master {master} {
  return [expr {[is_buffer_master $master] || [is_inverter_master $master]}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc net_place {net} {
  set driver [net_driver $net]
  if {$driver ne ""} {
    return [lrange [$driver getAvgXY] 1 2]
  }
  foreach bterm [$net getBTerms] {
    return [lrange [$bterm getFirstPinLocation] 1 2]
  }
  return {}
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# the nets of a buffer tree that carry the same signal as net: up through buffers and inverters to the
# root, then down, keeping the nets with an even count of inversions from net
proc tree_nets {net} {
  set root $net
  set parity 0
  while {1} {
    set driver [net_driver $root]
    if {$driver eq "" || ![is_repeater_master [[$driver getInst] getMaster]]} {
      break
    }
    set above [input_net [$driver getInst]]
    if {$above eq "NULL"} {
      break
    }
    set parity [expr {$parity ^ [is_inverter_master [[$driver getInst] getMaster]]}]
    set root $above
  }
  set nets {}
  set queue [list $root $parity]
  while {[llength $queue]} {
    lassign [lrange $queue 0 1] current inverted
    set queue [lrange $queue 2 end]
    if {!$inverted} {
      lappend nets $current
    }
    foreach iterm [net_loads $current] {
      set inst [$iterm getInst]
      if {[is_repeater_master [$inst getMaster]]} {
        set below [output_net $inst]
        if {$below ne "NULL"} {
          lappend queue $below [expr {$inverted ^ [is_inverter_master [$inst getMaster]]}]
        }
      }
    }
  }
  return $nets
}

proc drives_buffers {net} {
  foreach iterm [net_loads $net] {
    if {[is_repeater_master [[$iterm getInst] getMaster]]} {
      return 1
    }
  }
  return 0
}

proc unique_name {kind base} {
  set block [ord::get_db_block]
  set name $base
  set count 0
  while {1} {
    set found [expr {$kind eq "inst" ? [$block findInst $name] : [$block findNet $name]}]
    if {$found eq "NULL"} {
      break
    }
    set name ${base}_[incr count]
  }
  return $name
}

# a buffer of the ECO between a tree net and a new net placed at where
proc add_tree_buffer {master_name parent where name} {
  global eco_prefix
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst_name [unique_name inst $eco_prefix$name]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $inst_name]
  $buffer setLocation [expr {int([lindex $where 0])}] [expr {int([lindex $where 1])}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block [unique_name net ${inst_name}_out]]
  if {[$parent getSigType] eq "CLOCK"} {
    $net setSigType CLOCK
  }
  [$buffer findITerm A] connect $parent
  [$buffer findITerm X] connect $net
  return $net
}

# moves an input pin of a new cell onto the nearest net of its signal's buffer tree that can take one
# more load; clock pins go on leaves only, and a new leaf or buffer is added past the reach
proc attach_to_tree {iterm is_clock} {
  global max_fanout eco_leaf_reach eco_net_reach eco_leaf_buffer eco_net_buffer
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set net [$iterm getNet]
  set where [lrange [$iterm getAvgXY] 1 2]
  set nets [tree_nets $net]
  $iterm disconnect
  set reach [expr {($is_clock ? $eco_leaf_reach : $eco_net_reach) * $dbu}]

  set best ""
  set best_distance 0
  set parent ""
  set parent_distance 0
  foreach candidate $nets {
    set place [net_place $candidate]
    if {$place eq "" || [llength [net_loads $candidate]] >= $max_fanout} {
      continue
    }
    set gap [distance $place $where]
    set leaf [expr {![drives_buffers $candidate]}]
    if {(!$is_clock || $leaf) && ($best eq "" || $gap < $best_distance)} {
      set best $candidate
      set best_distance $gap
    }
    if {(!$is_clock || !$leaf) && ($parent eq "" || $gap < $parent_distance)} {
      set parent $candidate
      set parent_distance $gap
    }
  }
  if {$best ne "" && $best_distance <= $reach} {
    $iterm connect $best
    return $best
  }
  if {$parent eq ""} {
    error "no net of the tree of [$net getName] can take another load"
  }
  set master [expr {$is_clock ? $eco_leaf_buffer : $eco_net_buffer}]
  set kind [expr {$is_clock ? "clock_leaf" : "tree_buffer"}]
  set new_net [add_tree_buffer $master $parent $where $kind]
  $iterm connect $new_net
  return $new_net
}

# instances that the ECO made, under the prefix; registers keep their own name behind it
proc rename_new_cells {known kind} {
  global eco_prefix
  set renamed 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $known $name] || [string match $eco_prefix* $name]} {
      continue
    }
    if {[[$inst getMaster] isSequential]} {
      $inst rename [unique_name inst $eco_prefix$name]
    } else {
      $inst rename [unique_name inst $eco_prefix${kind}_$renamed]
    }
    incr renamed
  }
  return $renamed
}

proc instance_names {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set names [$inst getName] [$inst getPlacementStatus]
  }
  return $names
}

# every cell but the ECO's is held where it is while the new ones are legalized
proc place_new_cells {known} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[dict exists $known [$inst getName]] && [$inst isPlaced]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[dict exists $known [$inst getName]]} {
      $inst setPlacementStatus [dict get $known [$inst getName]]
    }
  }
  check_placement -verbose
}

proc hold_base_cells {known held} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $known [$inst getName]]} {
      $inst setDoNotTouch $held
    }
  }
}
