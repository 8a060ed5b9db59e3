# Worst setup path of each path class that the 140 MHz budget names, at one stage, in functional mode
# at the slow corner, and once the clock tree is built the worst hold slack of each class at the fast
# corner in functional and scan shift modes. Placement (3_place) is read with ideal clocks and wires
# estimated from the placement, and gets setup alone; the final layout (7_final) gets the built tree and
# the flow's extracted parasitics, one SPEF read for both corners. The clock period is the functional
# constraints' own, or CLOCK_PERIOD_NS.
#
# A class is a set of endpoints, and for the SRAM reads a set of pins the path passes; hold takes the
# same sets in both modes. A class that matches no pin or has no timed path fails the run, so that a
# renamed register cannot drop a class.
source flow/open.tcl

set stage [expr {[info exists ::env(PATH_STAGE)] ? $::env(PATH_STAGE) : "7_final"}]
set report [expr {[info exists ::env(PATH_REPORT)] ? $::env(PATH_REPORT) : "$flow_dir/reports/path_classes_$stage.txt"}]
set tree_built [expr {$stage ni {2_floorplan 3_place}}]
set timing_corners [expr {$tree_built ? {slow fast} : {slow}}]
read_views
if {![file exists $flow_dir/$stage.odb]} {
  puts "FAIL path classes: $flow_dir/$stage.odb is missing"
  exit 1
}
read_db $flow_dir/$stage.odb
set ::clock_tree_built $tree_built
read_sdc $func_sdc
source $rc_script

# A layout whose routing is not redone yet after a metal-only change is timed with PATH_PARASITICS=placement,
# on its built tree but with every wire estimated from the placement, because its wires are stale.
set estimated [expr {!$tree_built || [info exists ::env(PATH_PARASITICS)]}]
if {[info exists ::env(PATH_PARASITICS)] && $::env(PATH_PARASITICS) ne "placement"} {
  puts "FAIL path classes: PATH_PARASITICS=$::env(PATH_PARASITICS) is not understood, placement is the one choice"
  exit 1
}
if {$estimated} {
  estimate_parasitics -placement
  set parasitics "estimated from placement, [expr {$tree_built ? "propagated" : "ideal"}] clocks"
} else {
  if {![file exists $flow_dir/$stage.spef]} {
    puts "FAIL path classes: $flow_dir/$stage.spef is missing"
    exit 1
  }
  read_spef $flow_dir/$stage.spef
  set parasitics "extracted, propagated clocks"
}

# spares and moved inputs of a metal-only change
# Pin lines are read for their form alone; the connection script checks them against the layout.
set change_list [expr {[info exists ::env(ECO_CHANGE_LIST)] ? $::env(ECO_CHANGE_LIST) : ""}]
set used_spares {}
set moved_pins {}
if {$change_list ne ""} {
  if {![file exists $change_list]} {
    puts "FAIL path classes: change list $change_list is missing"
    exit 1
  }
  set faults 0
  set line_number 0
  set channel [open $change_list]
  foreach line [split [read $channel] "\n"] {
    incr line_number
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line]} {
      continue
    }
    if {[regexp {^spare\s+(\S+)\s+\S} $line -> name]} {
      lappend used_spares $name
    } elseif {[regexp {^move\s+(\S+)\s+(\S+)\s+\S+$} $line -> name pin]} {
      lappend moved_pins $name $pin
    } elseif {![regexp {^pin\s+\S+\s+\S+\s+\S+$} $line]} {
      puts "FAIL path classes: $change_list:$line_number: line not understood: $line"
      incr faults
    }
  }
  close $channel
  if {[llength $used_spares] == 0} {
    puts "FAIL path classes: change list $change_list names no spare"
    incr faults
  }
  if {$faults} {
    exit 1
  }
}

# register data pins whose instance name matches a pattern, and the enables of the design's clock gates
# (the spare groups' gates are tied); PATH_GATE_PATTERN narrows the gates, for the bad-input case
set gate_pattern [expr {[info exists ::env(PATH_GATE_PATTERN)] ? $::env(PATH_GATE_PATTERN) : "."}]
set register_data {}
set gate_enables {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property [get_lib_cells -of_objects $cell] is_sequential]} {
    set name [get_full_name $cell]
    set pin [cell_pin $cell D]
    if {$pin ne ""} {
      lappend register_data [list $name $pin]
    }
    set enable [cell_pin $cell GATE]
    if {$enable ne "" && [cell_pin $cell GCLK] ne "" && ![string match spare_* $name] && [regexp $gate_pattern $name]} {
      lappend gate_enables $enable
    }
  }
}
proc register_pins {pattern} {
  set pins {}
  foreach entry $::register_data {
    if {[regexp $pattern [lindex $entry 0]] && [lindex $entry 0] ni $::used_spares} {
      lappend pins [lindex $entry 1]
    }
  }
  return $pins
}

# SRAM pins by direction
proc macro_pins {direction} {
  set pins {}
  foreach inst [macro_instances] {
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
      if {[get_property $pin direction] eq $direction && [get_property $pin lib_pin_name] ne $::sram_clock_pin} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

# class name, kind (to, through, or clock for the endpoints a clock captures), objects
set classes [list \
  [list "splat single-cycle accumulate (bin sums and counts)" to \
    [register_pins {^u_splat\.g_bin\[\d+\]\.stored_(sum|count)}]] \
  [list "slice bin selects and their fanout (stage 11 grid words)" to \
    [register_pins {^u_slice\.grid_s11}]] \
  [list "slice intensity interpolation (stage 13)" to [register_pins {^u_slice\.intensity_s13}]] \
  [list "slice y interpolation (stage 14)" to [register_pins {^u_slice\.row_s14}]] \
  [list "slice x interpolation (stage 15)" to [register_pins {^u_slice\.base_s15}]] \
  [list "merge weight products (stage 5)" to [register_pins {^u_merge\.product_s5}]] \
  [list "merge reciprocal product (stage 7)" to [register_pins {^u_merge\.(upper|lower)_s7}]] \
  [list "merge reciprocal table (stages 4 to 6)" to [register_pins {^u_merge\.reciprocal_s[456]}]] \
  [list "compress exp2 mantissa and shift (stage 19)" to [register_pins {^u_compress\.(mantissa|shift)_s19}]] \
  [list "compress exp2 to linear (stage 20)" to [register_pins {^u_compress\.linear_s20}]] \
  [list "output curve interpolation (stages 21 to 23)" to [register_pins {^u_compress\.(fraction_s2[12]|pixel_s23)}]] \
  [list "blur divider" to [register_pins {^u_blur\.(quotient|remainder|held_dividend|held_divisor)}]] \
  [list "SRAM inputs" to [macro_pins input]] \
  [list "SRAM reads (A_DOUT to the registers)" through [macro_pins output]] \
  [list "AXI4-Lite through the gated clock (clk_axi endpoints)" clock [get_clocks clk_axi]] \
  [list "clock gate enables (GATE pins)" to $gate_enables] \
]

# new paths of a metal-only change: through an output of a used spare or a moved input, or to the data
# and reset pins of a used spare register
if {$change_list ne ""} {
  set through {}
  set ends {}
  set missing {}
  foreach name $used_spares {
    set cell [get_cells -quiet $name]
    if {[llength $cell] == 0} {
      lappend missing $name
      continue
    }
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin direction] eq "output"} {
        lappend through $pin
      }
    }
    if {[get_property [get_lib_cells -of_objects $cell] is_sequential]} {
      foreach pin_name {D RESET_B} {
        set pin [cell_pin $cell $pin_name]
        if {$pin ne ""} {
          lappend ends $pin
        }
      }
    }
  }
  foreach {name pin_name} $moved_pins {
    set pin [get_pins -quiet $name/$pin_name]
    if {[llength $pin] == 0} {
      lappend missing $name/$pin_name
    } else {
      lappend through $pin
    }
  }
  if {[llength $missing]} {
    puts "FAIL path classes: not in the layout, though the change list names them: [join $missing {, }]"
    exit 1
  }
  lappend classes [list "metal-only change (used spares, moved inputs)" change \
    [expr {[llength $through] + [llength $ends] ? [list $through $ends] : {}}]]
}

# a class more, NAME=PATTERN on register names, for the bad-input case
if {[info exists ::env(PATH_CLASS_EXTRA)]} {
  lassign [split $::env(PATH_CLASS_EXTRA) =] extra_name extra_pattern
  lappend classes [list $extra_name to [register_pins $extra_pattern]]
}

proc worst_path {kind objects delay scene} {
  if {$kind eq "change"} {
    set worst ""
    foreach option {-through -to} pins $objects {
      if {[llength $pins] == 0} {
        continue
      }
      set path [lindex [find_timing_paths $option $pins -path_delay $delay -scenes $scene -group_path_count 1 \
        -sort_by_slack] 0]
      if {$path ne "" && ($worst eq "" || [get_property $path slack] < [get_property $worst slack])} {
        set worst $path
      }
    }
    return $worst
  }
  set option [expr {$kind eq "through" ? "-through" : "-to"}]
  set paths [find_timing_paths $option $objects -path_delay $delay -scenes $scene -group_path_count 1 \
    -sort_by_slack]
  return [lindex $paths 0]
}

# The kit's SRAMs check their inputs only while A_MEN is high, so pins of macros whose A_MEN a mode
# holds at 0 have no hold in that mode.
proc macros_held_off {pins} {
  foreach pin $pins {
    set enable [cell_pin [get_cells -of_objects $pin] A_MEN]
    if {$enable eq "" || [sta::pin_sim_logic_value $enable] ne "0"} {
      return 0
    }
  }
  return [expr {[llength $pins] > 0}]
}

set channel [open $report w]
proc report_line {line} {
  puts $line
  puts $::channel $line
}

# setup
report_line [format "path classes at %s, functional mode, slow corner, clk %.3f ns; parasitics %s" $stage \
  [get_property [get_clocks clk] period] $parasitics]
set failures 0
foreach class $classes {
  lassign $class name kind objects
  if {[llength $objects] == 0} {
    puts "FAIL $name: no pin matches the class"
    incr failures
    continue
  }
  set path [worst_path $kind $objects max slow]
  if {$path eq ""} {
    puts "FAIL $name: no timed path"
    incr failures
    continue
  }
  report_line [format "%-58s %8.3f ns  %s -> %s" $name [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# hold, functional mode
# The shift mode has scan_clk alone, so a clock class is turned here into the endpoints that its clock
# captures, and both modes time those.
if {$tree_built} {
  set func_period [get_property [get_clocks clk] period]
  set hold_classes {}
  foreach class $classes {
    lassign $class name kind objects
    if {$kind eq "clock"} {
      set ends [find_timing_paths -to $objects -path_delay min -scenes fast -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max 1000]
      set kind to
      set objects [lsort -unique [lmap end $ends {get_property $end endpoint}]]
    }
    set func_path ""
    if {[llength $objects]} {
      set func_path [worst_path $kind $objects min fast]
    }
    lappend hold_classes [list $name $kind $objects $func_path [macros_held_off [concat {*}$objects]]]
  }

  # hold, scan shift mode
  set_mode scan_shift
  read_sdc $shift_sdc
  report_line [format "path classes hold at %s, fast corner, functional (clk %.3f ns) and scan shift (scan_clk %.3f ns)\
 modes; parasitics %s" $stage $func_period [get_property [get_clocks scan_clk] period] \
    [expr {$estimated ? $parasitics : "extracted, one SPEF for both corners, propagated clocks"}]]
  foreach class $hold_classes {
    lassign $class name kind objects func_path func_held_off
    if {[llength $objects] == 0} {
      puts "FAIL $name: no pin matches the class, so it has no hold"
      incr failures
      continue
    }
    set figures {}
    set untimed {}
    set worst ""
    foreach {mode path held_off} [list func $func_path $func_held_off \
        shift [worst_path $kind $objects min fast] [macros_held_off [concat {*}$objects]]] {
      if {$path ne ""} {
        lappend figures [format "%s fast %+7.3f ns" $mode [get_property $path slack]]
        if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
          set worst $path
          set worst_mode $mode
        }
      } elseif {$held_off} {
        lappend figures "$mode fast  not timed, A_MEN held at 0 turns the SRAM input checks off"
      } else {
        lappend untimed $mode
      }
    }
    if {[llength $untimed]} {
      puts "FAIL $name: no timed hold path ([join $untimed {, }])"
      incr failures
      continue
    }
    set line [format "%-58s hold %s" $name [join $figures "  "]]
    if {$worst ne ""} {
      append line [format "  %s -> %s (%s)" [get_full_name [get_property $worst startpoint]] \
        [get_full_name [get_property $worst endpoint]] $worst_mode]
    }
    report_line $line
  }
} else {
  report_line "path classes hold: not timed at $stage, whose clocks are ideal and whose hold is repaired only after the tree"
}
close $channel
if {$failures} {
  puts "path classes: FAIL, $failures setup or hold figures unmatched or untimed"
  exit 1
}
puts "path classes: [llength $classes] classes written to $report"
