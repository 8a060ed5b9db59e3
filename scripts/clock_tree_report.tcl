source flow/open.tcl

set netlist [expr {[info exists ::env(TREE_NETLIST)] ? $::env(TREE_NETLIST) : "$flow_dir/7_final.v"}]
set spef [expr {[info exists ::env(TREE_SPEF)] ? $::env(TREE_SPEF) : "$flow_dir/7_final.spef"}]
set power_file [expr {[info exists ::env(TREE_POWER)] ? $::env(TREE_POWER) : ""}]
set reference [expr {[info exists ::env(TREE_REFERENCE)] ? $::env(TREE_REFERENCE) : ""}]
set summary_file [expr {[info exists ::env(TREE_SUMMARY)] ? $::env(TREE_SUMMARY) : "$flow_dir/reports/clock_tree.txt"}]
set label [expr {[info exists ::env(TREE_LABEL)] ? $::env(TREE_LABEL) : $netlist}]
foreach file [concat [list $netlist $spef] [expr {$power_file ne "" ? [list $power_file] : {}}] \
    [expr {$reference ne "" ? [list $reference] : {}}]] {
  if {![file exists $file]} {
    puts "FAIL clock tree report: $file is missing"
    exit 1
  }
}

# the netlist with its extracted wires, at the slow corner, functional mode
set timing_corners {slow}
read_views
read_verilog $netlist
link_design $design
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
read_spef $spef
set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc is_buffer {inst} {
  return [regexp {^sg13g2_(buf|inv)_\d+$} [[$inst getMaster] getName]]
}

proc is_gate {inst} {
  return [expr {[$inst findITerm GCLK] ne "NULL"}]
}

# clock pins of registers, gates and macros, each traced up through buffers to its branch: the gate
# ahead of it, or the root
set sinks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set pin [expr {[$master isBlock] ? $sram_clock_pin : "CLK"}]
  if {![$master isSequential] && ![$master isBlock]} {
    continue
  }
  set iterm [$inst findITerm $pin]
  if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
    lappend sinks $iterm
  }
}
set tree_cells {}
set branch_of {}
foreach iterm $sinks {
  set net [$iterm getNet]
  set branch root
  set path {}
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    if {[is_buffer $driver]} {
      lappend path $driver
      set net [[$driver findITerm A] getNet]
      continue
    }
    if {[is_gate $driver]} {
      set branch [$driver getName]
    }
    break
  }
  foreach cell $path {
    dict set tree_cells [$cell getName] $cell
  }
  dict set branch_of [[$iterm getInst] getName] [list $iterm $branch [llength $path]]
}

# cells of the tree by size, the SRAM trunk apart
set counts {}
set summary {}
dict for {name inst} $tree_cells {
  set part [expr {[regexp {_clock_(tap|trim|repeater)|^sram_clock_(trunk|branch)} $name] ? "sram" : "register"}]
  dict incr counts [list $part [[$inst getMaster] getName]]
}
puts "clock tree of $label, slow corner, functional mode, extracted parasitics"
puts ""
puts [format "%-10s %-16s %8s" part cell count]
foreach key [lsort [dict keys $counts]] {
  lassign $key part master
  puts [format "%-10s %-16s %8d" $part $master [dict get $counts $key]]
  lappend summary [list "$part tree $master cells" [dict get $counts $key]]
}
foreach part {register sram} {
  set total 0
  dict for {key count} $counts {
    if {[lindex $key 0] eq $part} {
      incr total $count
    }
  }
  lappend summary [list "$part tree cells" $total]
}

# insertion delay of each branch to its registers; a branch whose clock the functional constraints
# stop (the spare groups' gates) has no arrival
proc arrival {iterm} {
  set pin [cell_pin [get_cells [[$iterm getInst] getName]] [[$iterm getMTerm] getName]]
  set value [get_property $pin arrival_max_rise]
  return [expr {[string is double -strict $value] && abs($value) < 1e6 ? $value : ""}]
}
set branches {}
dict for {name entry} $branch_of {
  lassign $entry iterm branch depth
  if {[is_gate [$iterm getInst]] || [[[$iterm getInst] getMaster] isBlock]} {
    continue
  }
  dict lappend branches $branch [list [arrival $iterm] $depth]
}
puts ""
puts [format "%-48s %9s %8s %8s %8s %7s" branch registers "min ns" "mean ns" "max ns" stages]
set spare_branches 0
set spare_registers 0
set stopped_registers 0
set leaf_mixed 0
set branch_names [concat [list root] [lsort -dictionary [lsearch -all -inline -not [dict keys $branches] root]]]
foreach branch $branch_names {
  if {![dict exists $branches $branch]} {
    continue
  }
  set values {}
  set deepest 0
  set stopped 0
  foreach entry [dict get $branches $branch] {
    lassign $entry value depth
    set deepest [expr {max($deepest, $depth)}]
    if {$value eq ""} {
      incr stopped
    } else {
      lappend values $value
    }
  }
  set count [llength [dict get $branches $branch]]
  if {[string match spare_* $branch]} {
    incr spare_branches
    incr spare_registers $count
    incr stopped_registers $stopped
    continue
  }
  set name [string map {"\\" ""} $branch]
  if {[llength $values] == 0} {
    puts [format "%-48s %9d %8s %8s %8s %7d" $name $count - - - $deepest]
    lappend summary [list "branch $name registers" $count]
    continue
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts [format "%-48s %9d %8.3f %8.3f %8.3f %7d%s" $name $count $low $mean $high $deepest \
    [expr {$stopped ? " ($stopped stopped)" : ""}]]
  lappend summary [list "branch $name registers" $count] [list "branch $name mean ns" [format %.3f $mean]] \
    [list "branch $name max ns" [format %.3f $high]]
}
if {$spare_branches} {
  puts [format "%-48s %9d %8s %8s %8s" "spare gates ($spare_branches)" $spare_registers - - -]
  puts "  the spare gates' registers are stopped in functional mode: $stopped_registers of $spare_registers have no arrival"
}
lappend summary [list "spare gates" $spare_branches]

# leaf nets that mix branches
set leaves {}
dict for {name entry} $branch_of {
  lassign $entry iterm branch depth
  if {![is_gate [$iterm getInst]] && ![[[$iterm getInst] getMaster] isBlock]} {
    dict set leaves [[$iterm getNet] getName] $branch 1
  }
}
dict for {net branches_seen} $leaves {
  if {[dict size $branches_seen] > 1} {
    incr leaf_mixed
  }
}
puts ""
puts "leaf nets: [dict size $leaves], [expr {$leaf_mixed}] mix two branches"
lappend summary [list "leaf nets" [dict size $leaves]] [list "leaf nets mixing branches" $leaf_mixed]

# power of the tree from the sign-off power check's table, in mW
set failed 0
if {$power_file ne ""} {
  set channel [open $power_file]
  set header [split [gets $channel] "\t"]
  if {[lrange $header 0 5] ne {instance cell internal_w switching_w leakage_w total_w}} {
    puts "FAIL clock tree report: $power_file has the header $header"
    exit 1
  }
  set power {}
  set total 0.0
  set line_number 1
  while {[gets $channel line] >= 0} {
    incr line_number
    set fields [split $line "\t"]
    if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
      puts "FAIL clock tree report: $power_file:$line_number: line not understood"
      exit 1
    }
    set milliwatts [expr {[lindex $fields 5] * 1e3}]
    dict set power [string map {"\\" ""} [lindex $fields 0]] $milliwatts
    set total [expr {$total + $milliwatts}]
  }
  close $channel
  set sums {}
  set missing {}
  dict for {name inst} $tree_cells {
    set key [string map {"\\" ""} $name]
    if {![dict exists $power $key]} {
      lappend missing $key
      continue
    }
    set part [expr {[regexp {_clock_(tap|trim|repeater)|^sram_clock_(trunk|branch)} $name] ? "sram tree" : "register tree"}]
    dict set sums $part [expr {([dict exists $sums $part] ? [dict get $sums $part] : 0.0) + [dict get $power $key]}]
  }
  foreach inst [$block getInsts] {
    if {![is_gate $inst]} {
      continue
    }
    set key [string map {"\\" ""} [$inst getName]]
    set part [expr {[string match spare_* $key] ? "spare gates" : "clock gates"}]
    if {![dict exists $power $key]} {
      lappend missing $key
      continue
    }
    dict set sums $part [expr {([dict exists $sums $part] ? [dict get $sums $part] : 0.0) + [dict get $power $key]}]
  }
  if {[llength $missing]} {
    puts "FAIL clock tree report: [llength $missing] cells of the tree have no row in $power_file, such as [lindex $missing 0]"
    set failed 1
  }
  puts ""
  puts [format "%-24s %9s %7s" power mW share]
  foreach part {{register tree} {sram tree} {clock gates} {spare gates}} {
    set value [expr {[dict exists $sums $part] ? [dict get $sums $part] : 0.0}]
    puts [format "%-24s %9.3f %6.2f%%" $part $value [expr {100.0 * $value / $total}]]
    lappend summary [list "power $part mW" [format %.3f $value]]
  }
  puts [format "%-24s %9.3f" block $total]
  lappend summary [list "power block mW" [format %.3f $total]]
} else {
  puts ""
  puts "power: not reported, no power table given (TREE_POWER)"
}

file mkdir [file dirname $summary_file]
set channel [open $summary_file w]
puts $channel "label\t$label"
foreach item $summary {
  puts $channel [join $item "\t"]
}
close $channel

# against a reference run's summary
if {$reference ne ""} {
  set before {}
  set channel [open $reference]
  while {[gets $channel line] >= 0} {
    lassign [split $line "\t"] key value
    dict set before $key $value
  }
  close $channel
  set after {}
  foreach item $summary {
    dict set after {*}$item
  }
  puts ""
  puts [format "%-56s %12s %12s" "against [dict get $before label]" reference this]
  dict unset before label
  foreach key [lsort -unique [concat [dict keys $before] [dict keys $after]]] {
    if {[string match "branch *" $key] && !([dict exists $before $key] && [dict exists $after $key])} {
      continue
    }
    puts [format "%-56s %12s %12s" $key [expr {[dict exists $before $key] ? [dict get $before $key] : "-"}] \
      [expr {[dict exists $after $key] ? [dict get $after $key] : "-"}]]
  }
}
puts "clock tree report: written to $summary_file"
exit $failed
