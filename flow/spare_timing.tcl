source flow/open.tcl

set database $::env(TIMING_DB)
set report_file $::env(TIMING_REPORT)
set change_list [expr {[info exists ::env(ECO_CHANGE_LIST)] ? $::env(ECO_CHANGE_LIST) : "eco/change_list.txt"}]
set with_hold [expr {![info exists ::env(TIMING_HOLD)] || $::env(TIMING_HOLD) eq "1"}]

read_views
if {![file exists $database]} {
  puts "FAIL spare timing: $database is missing"
  exit 1
}
# the base is read from its DEF like the changed layout, so that both take the same path into the
# database and differ only by the change
if {[file extension $database] eq ".def"} {
  read_def $database
} else {
  read_db $database
}
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
source $rc_script
set_extraction_rules_file $rcx_rules
extract_parasitics -for_timing -ext_model_file $rcx_rules

# pins of the change: the spares' inputs that the list connects, and the moved inputs
# A path is new when it passes one of them. Paths along a spare flop's scan chain are as old as
# the chain, so they are not.
set change_pins {}
set channel [open $change_list]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^\s*(pin|move)\s+(\S+)\s+(\S+)\s+\S+\s*$} $line -> kind name pin_name]} {
    set pin [get_pins -quiet $name/$pin_name]
    if {[llength $pin] == 0} {
      puts "FAIL spare timing: no pin $name/$pin_name"
      exit 1
    }
    if {[get_property $pin direction] eq "input"} {
      dict set change_pins [get_full_name $pin] 1
    }
  }
}
close $channel
if {[dict size $change_pins] == 0} {
  puts "FAIL spare timing: $change_list names no input pin"
  exit 1
}

proc through_change {path} {
  global change_pins
  foreach point [get_property $path points] {
    if {[dict exists $change_pins [get_full_name [get_property $point pin]]]} {
      return 1
    }
  }
  return 0
}
proc change_pin_objects {} {
  global change_pins
  return [get_pins [dict keys $change_pins]]
}

# endpoints downstream of a changed net, whose slews and loads the change may move
set touched {}
if {[info exists ::env(ECO_CHANGED_NETS)]} {
  set channel [open $::env(ECO_CHANGED_NETS)]
  set drivers {}
  foreach net_name [split [string trim [read $channel]] "\n"] {
    set net [get_nets -quiet $net_name]
    if {[llength $net] == 0} {
      puts "FAIL spare timing: no changed net $net_name"
      exit 1
    }
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
      lappend drivers $pin
    }
  }
  close $channel
  set touched [get_fanout -from $drivers -endpoints_only]
}

set out [open $report_file w]
foreach pin $touched {
  puts $out "touched [get_full_name $pin]"
}
set period [expr {[info exists ::env(CLOCK_PERIOD_NS)] ? $::env(CLOCK_PERIOD_NS) : 7.142}]
puts $out [format "setup func slow %.3f %.4f" $period [sta::worst_slack -max -scene slow]]

# worst setup path through the change
set paths [find_timing_paths -path_delay max -scenes slow -group_path_count 200 -endpoint_path_count 4 \
  -through [change_pin_objects]]
set worst ""
foreach path $paths {
  if {![through_change $path]} {
    continue
  }
  if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
    set worst $path
  }
}
if {$worst eq ""} {
  puts $out "new setup func slow none"
} else {
  puts $out [format "new setup func slow %.4f %s %s" [get_property $worst slack] \
    [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
}

# hold at every endpoint, and on the new paths, in each mode
proc report_hold {mode} {
  global out
  foreach corner {slow fast} {
    set paths [find_timing_paths -path_delay min -scenes $corner -group_path_count 1000000 -endpoint_path_count 1]
    foreach path $paths {
      puts $out [format "hold %s %s %.4f %s" $mode $corner [get_property $path slack] \
        [get_full_name [get_property $path endpoint]]]
    }
    set new [find_timing_paths -path_delay min -scenes $corner -group_path_count 200 -endpoint_path_count 4 \
      -through [change_pin_objects]]
    set count 0
    foreach path $new {
      if {[through_change $path]} {
        incr count
        puts $out [format "new hold %s %s %.4f %s %s" $mode $corner [get_property $path slack] \
          [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
      }
    }
    puts $out "new hold paths $mode $corner $count"
  }
}
if {$with_hold} {
  report_hold func
  set_mode scan_shift
  read_sdc $shift_sdc
  set_propagated_clock [all_clocks]
  source $rc_script
  report_hold scan_shift
}
close $out
puts "spare timing: $database written to $report_file"
