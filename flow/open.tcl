source flow/settings.tcl
set_thread_count $thread_count

proc macro_view {master kind corner} {
  global sram_dir corner_tags
  if {$kind eq "lef"} {
    return $sram_dir/lef/$master.lef
  }
  set tag [lindex [dict get $corner_tags $corner] 1]
  return $sram_dir/lib/${master}_$tag.lib
}

proc read_views {} {
  global tech_lef cell_lef platform_dir macro_masters corner_tags timing_corners
  read_lef $tech_lef
  read_lef $cell_lef
  foreach master $macro_masters {
    read_lef [macro_view $master lef slow]
  }
  define_corners {*}$timing_corners
  foreach corner $timing_corners {
    set tag [lindex [dict get $corner_tags $corner] 0]
    read_liberty -corner $corner $platform_dir/lib/sg13g2_stdcell_$tag.lib
    foreach master $macro_masters {
      read_liberty -corner $corner [macro_view $master lib $corner]
    }
  }
}

proc read_dont_use {} {
  global dont_use_file
  if {![file exists $dont_use_file]} {
    error "don't-use list $dont_use_file is missing"
  }
  set cells {}
  set channel [open $dont_use_file]
  foreach line [split [read $channel] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} {
      lappend cells $line
    }
  }
  close $channel
  if {[llength $cells] == 0} {
    error "don't-use list $dont_use_file is empty"
  }
  return $cells
}

# the flow leaves scan_en free, so the shift paths get hold repair and the enable gets a buffer tree
proc read_constraints {{tree_built 0}} {
  global func_sdc rc_script
  set ::clock_tree_built $tree_built
  read_sdc $func_sdc
  if {[llength [get_ports -quiet scan_en]]} {
    unset_case_analysis [get_ports scan_en]
  }

  # the functional constraints cut scan_in; the flow times it on clk like the shift paths, so that the
  # head of each chain gets hold repair too (scan_out is timed in both)
  if {[llength [get_ports -quiet scan_in*]]} {
    unset_path_exceptions -from [get_ports scan_in*]

    # A chain's first register sits one buffer behind its port, and sign-off's lighter wires at the
    # fast corner leave that path a few ps below the flow's estimate, so it is repaired with the
    # SRAM hold margin.
    global hold_uncertainty sram_hold_margin hold_margin
    foreach pin [get_fanout -from [get_ports scan_in*] -endpoints_only] {
      set head [get_cells -of_objects $pin]
      set_clock_uncertainty -hold [expr {$hold_uncertainty + $sram_hold_margin - $hold_margin}] \
        [get_pins -of_objects $head -filter "is_clock == 1"]
    }
  }
  if {$tree_built} {
    set_propagated_clock [all_clocks]
  }
  source $rc_script
  set_dont_use [read_dont_use]
}

proc open_stage {name {tree_built 0}} {
  global flow_dir
  read_views
  read_db $flow_dir/$name.odb
  read_constraints $tree_built
}

proc save_stage {name {with_def 1}} {
  global flow_dir
  write_db $flow_dir/$name.odb
  if {$with_def} {
    write_def $flow_dir/$name.def
  }
}

proc macro_instances {} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  return $macros
}

# macros are found by their wrapper's name, whatever separator synthesis wrote
proc find_macro {wrapper} {
  foreach inst [macro_instances] {
    if {[regexp "^\\\\?${wrapper}\[./\]u_macro\$" [$inst getName]]} {
      return $inst
    }
  }
  error "no macro under wrapper $wrapper"
}

# the registers that feed and capture an SRAM, by their clock pins
proc pin_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

proc cell_pin {cell pin_name} {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] eq $pin_name} {
      return $pin
    }
  }
  return ""
}

proc sram_registers {inst} {
  global sram_register_cache
  if {[info exists sram_register_cache([$inst getName])]} {
    return $sram_register_cache([$inst getName])
  }
  set macro [get_cells [$inst getName]]
  set inputs {}
  set outputs {}
  foreach pin [get_pins -of_objects $macro] {
    if {[get_property $pin lib_pin_name] eq $::sram_clock_pin} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      lappend inputs $pin
    } elseif {[get_property $pin direction] eq "output"} {
      lappend outputs $pin
    }
  }
  set clock_pins {}
  foreach cell [concat \
      [get_fanin -to $inputs -startpoints_only -only_cells] \
      [get_fanout -from $outputs -endpoints_only -only_cells]] {
    if {[get_full_name $cell] eq "" || [get_full_name $cell] eq [$inst getName]} {
      continue
    }
    set clock_pin [cell_pin $cell CLK]
    if {$clock_pin ne "" && [get_property [get_lib_cells -of_objects $cell] is_sequential]} {
      lappend clock_pins $clock_pin
    }
  }
  set sram_register_cache([$inst getName]) [lsort -unique $clock_pins]
  return $sram_register_cache([$inst getName])
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [pin_arrival $pin]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# SRAM clock branch: its trims, and holding it against later repair
proc sram_clock_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_clock_(tap|trim|repeater)|^sram_clock_(trunk|branch)|^register_tree_delay} [$inst getName]]} {
      lappend cells $inst
    }
  }
  return $cells
}

proc hold_sram_clocks {held} {
  foreach inst [sram_clock_cells] {
    set objects [list [get_cells [$inst getName]]]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend objects [get_nets [[$iterm getNet] getName]]
      }
    }
    foreach object $objects {
      if {$held} {
        set_dont_touch $object
      } else {
        unset_dont_touch $object
      }
    }
  }
}

proc sram_advance {inst} {
  global sram_clock_pin
  set clock_pin [cell_pin [get_cells [$inst getName]] $sram_clock_pin]
  return [expr {[mean_arrival [sram_registers $inst]] - [pin_arrival $clock_pin]}]
}

# one trim buffer more at the pin, or the last one taken out; returns the nets whose pins changed
proc trim_sram_clock {inst more} {
  global sram_clock_pin sram_trim_buffer
  set block [ord::get_db_block]
  set name [$inst getName]
  set clock_iterm [$inst findITerm $sram_clock_pin]
  if {$more} {
    set dbu [$block getDbUnitsPerMicron]
    lassign [lrange [$clock_iterm getAvgXY] 1 2] pin_x pin_y
    set before [$clock_iterm getNet]
    set buffer [insert_buffer -buffer_cell $sram_trim_buffer \
      -load_pins [list [cell_pin [get_cells $name] $sram_clock_pin]] \
      -location [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]] \
      -buffer_name ${name}_clock_trim -net_name ${name}_clock_trim]
    return [list $before [$clock_iterm getNet]]
  }
  set net [$clock_iterm getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match *_clock_trim* [$driver getName]]} {
    return {}
  }
  set input_net [[$driver findITerm A] getNet]
  odb::dbInst_destroy $driver
  $clock_iterm connect $input_net
  odb::dbNet_destroy $net
  return [list $input_net]
}

proc sram_clocks_settled {} {
  global sram_clock_advance_min sram_clock_advance_max sram_clock_advance_margin
  foreach inst [macro_instances] {
    set advance [sram_advance $inst]
    if {$advance < $sram_clock_advance_min + $sram_clock_advance_margin
        || $advance > $sram_clock_advance_max - $sram_clock_advance_margin} {
      return 0
    }
  }
  return 1
}

# trims every SRAM clock into its window, in rounds; update is the command that brings the parasitics
# up to date after a round, and the nets whose pins changed are returned
proc tune_sram_clocks {update rounds} {
  global sram_clock_advance_min sram_clock_advance_max sram_clock_advance_margin
  set changed {}
  for {set round 0} {$round < $rounds} {incr round} {
    set edits 0
    foreach inst [macro_instances] {
      set advance [sram_advance $inst]
      set nets {}
      if {$advance > $sram_clock_advance_max - $sram_clock_advance_margin} {
        set nets [trim_sram_clock $inst 1]
      } elseif {$advance < $sram_clock_advance_min + $sram_clock_advance_margin} {
        set nets [trim_sram_clock $inst 0]
      }
      if {[llength $nets]} {
        incr edits
        set changed [concat $changed $nets]
      }
    }
    if {$edits == 0} {
      break
    }
    eval $update
  }
  foreach inst [macro_instances] {
    puts [format "sram clock %s: advance %.3f ns" [$inst getName] [sram_advance $inst]]
  }
  return [lsort -unique $changed]
}

proc check_supply_pins {} {
  set unconnected 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr unconnected
      }
    }
  }
  if {$unconnected} {
    error "$unconnected supply pins are not connected"
  }
}

# shift mode
# The functional constraints are dropped for the shift ones (scan_clk through the mux, the divider's gate
# open), so that hold is repaired as sign-off times that mode, with its own reference register for the
# ports. The next stage reads the functional constraints again.
proc read_shift_constraints {} {
  global shift_sdc rc_script hold_uncertainty sram_hold_margin hold_margin sram_clock_pin
  set_mode scan_shift
  set ::clock_tree_built 1
  read_sdc $shift_sdc
  set_propagated_clock [all_clocks]
  source $rc_script
  set_dont_use [read_dont_use]
  foreach inst [macro_instances] {
    set_clock_uncertainty -hold [expr {$hold_uncertainty + $sram_hold_margin - $hold_margin}] \
      [cell_pin [get_cells [$inst getName]] $sram_clock_pin]
  }
}

proc report_hold_by_corner {label} {
  global timing_corners
  set figures {}
  foreach corner $timing_corners {
    lappend figures [format "%s %.3f" $corner [sta::worst_slack -min -scene $corner]]
  }
  puts "$label: hold [join $figures {, }] ns, setup [format %.3f [sta::worst_slack -max]] ns"
}

# decaps
# A cell added after the decaps takes the place of those under it, removed one by one; the rest of the
# fill stays.
proc is_decap {inst} {
  return [expr {[lsearch $::decap_cells [[$inst getMaster] getName]] >= 0}]
}

proc clear_decaps_under_cells {} {
  set block [ord::get_db_block]
  set decaps {}
  foreach inst [$block getInsts] {
    if {[is_decap $inst]} {
      set box [$inst getBBox]
      dict lappend decaps [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
  }
  set removed 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER" || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y [$master getHeight]} {
      if {![dict exists $decaps $y]} {
        continue
      }
      set kept {}
      foreach decap [dict get $decaps $y] {
        lassign $decap x0 x1 decap_inst
        if {$x0 < [$box xMax] && [$box xMin] < $x1} {
          odb::dbInst_destroy $decap_inst
          incr removed
        } else {
          lappend kept $decap
        }
      }
      dict set decaps $y $kept
    }
  }
  return $removed
}

# A cell that the routed stages add on a port's net, such as a hold buffer at a chain's head, gets the
# keep-out that the port cells had when the decaps went in.
proc clear_decaps_round_port_cells {} {
  set block [ord::get_db_block]
  set reach [expr {round($::decap_port_clearance * [$block getDbUnitsPerMicron])}]
  set boxes {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getNet] eq "NULL" || [$bterm getName] in $::decap_port_skip || [$bterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
      set box [[$iterm getInst] getBBox]
      lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
        [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    }
  }
  set removed 0
  foreach inst [$block getInsts] {
    if {![is_decap $inst]} {
      continue
    }
    set box [$inst getBBox]
    foreach keepout $boxes {
      lassign $keepout x0 y0 x1 y1
      if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
        odb::dbInst_destroy $inst
        incr removed
        break
      }
    }
  }
  return $removed
}

# the routed repair can leave filler of its own, decaps among it, which must not stay on a routed layout
proc remove_stray_fill {} {
  set removed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER" && ![string match decap_* [$inst getName]]} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  return $removed
}

proc decap_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_decap $inst]} {
      incr count
    }
  }
  return $count
}
