source flow/open.tcl

set base_dir $::env(BASE_FLOW_DIR)
set base_stage [expr {[info exists ::env(ECO_BASE_STAGE)] ? $::env(ECO_BASE_STAGE) : "7_final"}]
set change_list [expr {[info exists ::env(ECO_CHANGE_LIST)] ? $::env(ECO_CHANGE_LIST) : "eco/change_list.txt"}]
set check_only [expr {[info exists ::env(ECO_CHECK_ONLY)] && $::env(ECO_CHECK_ONLY) eq "1"}]

read_views
read_db $base_dir/$base_stage.odb
set block [ord::get_db_block]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

# the limit that every tapped net must keep
proc liberty_max_fanout {} {
  global platform_dir corner_tags
  set tag [lindex [dict get $corner_tags slow] 0]
  set channel [open $platform_dir/lib/sg13g2_stdcell_$tag.lib]
  set text [read $channel]
  close $channel
  if {![regexp {default_max_fanout\s*:\s*([0-9.]+)} $text -> limit]} {
    error "no default_max_fanout in the slow Liberty"
  }
  return [expr {int($limit)}]
}
set max_fanout [liberty_max_fanout]

proc net_name {net} {
  return [expr {$net eq "NULL" ? "-" : [$net getName]}]
}

proc is_tie_net {net} {
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^sg13g2_tie(lo|hi)$} [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc net_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

# the chain and clock pins of a spare flop stay as the stitch made them
set fixed_pins {CLK SCD SCE}

# clock and scan-enable nets, by the pins they reach
proc net_reaches {net pins} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in $pins} {
      return 1
    }
  }
  return 0
}

# hold buffers on the shift path followed
proc shift_loads_only {net} {
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set inst [$load getInst]
    if {[regexp {_(buf|inv)_\d+$} [[$inst getMaster] getName] -> kind] && ![string match spare_* [$inst getName]]} {
      set output [$inst findITerm [expr {$kind eq "buf" ? "X" : "Y"}]]
      if {[$output getNet] ne "NULL" && ![shift_loads_only [$output getNet]]} {
        return 0
      }
    } elseif {[[$load getMTerm] getName] ne "SCD"} {
      return 0
    }
  }
  return 1
}

# A spare is unused while its outputs feed nothing but the next register's scan input and its
# other inputs sit on tie cells. A spare clock gate is unused while its GATE sits on a low tie.
proc unused_spare {inst} {
  global fixed_pins spare_clock_gate spare_tie_low
  if {[[$inst getMaster] getName] eq $spare_clock_gate} {
    set net [[$inst findITerm GATE] getNet]
    if {$net eq "NULL"} {
      return 0
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq $spare_tie_low} {
        return 1
      }
    }
    return 0
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL" && ![shift_loads_only $net]} {
        return 0
      }
    } elseif {[$mterm getName] ni $fixed_pins && ![is_tie_net $net]} {
      return 0
    }
  }
  return 1
}

proc high_layers {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layers {}
  while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] >= 5 && [$layer getName] ni $layers} {
      lappend layers [$layer getName]
    }
  }
  return $layers
}

# spare clock gates and high ties by group
set gate_pattern "^(spare_.+)_[regsub {^sg13g2_} $spare_clock_gate {}]_\\d+\$"
set high_pattern "^(spare_.+)_[regsub {^sg13g2_} $spare_tie_high {}]_\\d+\$"
set group_gates {}
set group_highs {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {$master_name eq $spare_clock_gate && [regexp $gate_pattern [$inst getName] -> group]} {
    dict set group_gates $group [$inst getName]
  } elseif {$master_name eq $spare_tie_high && [regexp $high_pattern [$inst getName] -> group]} {
    dict set group_highs $group [net_name [[$inst findITerm L_HI] getNet]]
  }
}

proc spare_group {name} {
  set found ""
  foreach group [dict keys $::group_gates] {
    if {[string match ${group}_* $name] && [string length $group] > [string length $found]} {
      set found $group
    }
  }
  return $found
}

proc is_spare_gate {name} {
  return [expr {[dict exists $::group_gates [spare_group $name]] &&
    [dict get $::group_gates [spare_group $name]] eq $name}]
}

# change list
set spares {}
set functions [dict create]
set connections {}
set moves {}
set line_number 0
set channel [open $change_list]
foreach line [split [read $channel] "\n"] {
  incr line_number
  set line [string trim $line]
  if {$line eq "" || [string match "#*" $line]} {
    continue
  }
  if {[regexp {^spare\s+(\S+)\s+(.+)$} $line -> name function]} {
    lappend spares $name
    dict set functions $name $function
  } elseif {[regexp {^pin\s+(\S+)\s+(\S+)\s+(\S+)$} $line -> name pin net]} {
    lappend connections [list $name $pin $net]
  } elseif {[regexp {^move\s+(\S+)\s+(\S+)\s+(\S+)$} $line -> name pin net]} {
    lappend moves [list $name $pin $net]
  } else {
    fail "$change_list:$line_number: line not understood"
  }
}
close $channel
if {[llength $spares] == 0} {
  fail "$change_list names no spare"
}

# spares
foreach name $spares {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    fail "spare $name: no such instance"
  } elseif {![string match spare_* $name]} {
    fail "spare $name: not a spare cell"
  } elseif {![unused_spare $inst]} {
    fail "spare $name: already used"
  }
}

# driven nets, new and existing
set new_nets {}
set driven {}
set named_pins {}
foreach connection $connections {
  lassign $connection name pin net_name
  if {[dict exists $named_pins $name/$pin]} {
    fail "pin $name/$pin: named twice"
    continue
  }
  dict set named_pins $name/$pin 1
  set inst [$block findInst $name]
  if {[is_spare_gate $name] && $pin in {CLK SCE GCLK}} {
    fail "pin $name/$pin: the clock pins and the scan enable of a spare clock gate stay connected"
    continue
  }
  if {$name ni $spares} {
    fail "pin $name/$pin: $name is not a listed spare"
    continue
  }
  if {$inst eq "NULL"} {
    continue
  }
  set mterm [[$inst getMaster] findMTerm $pin]
  if {$mterm eq "NULL" || [$mterm getSigType] ni {SIGNAL CLOCK}} {
    fail "pin $name/$pin: no such signal pin on [[$inst getMaster] getName]"
    continue
  }
  if {$pin in $fixed_pins} {
    fail "pin $name/$pin: the chain and clock pins of a spare stay connected"
    continue
  }
  set iterm [$inst findITerm $pin]
  set current [net_name [$iterm getNet]]
  if {[$mterm getIoType] eq "OUTPUT"} {
    if {[string match eco_* $net_name]} {
      if {$current ne "-"} {
        fail "pin $name/$pin: output already drives $current"
      }
      if {[dict exists $driven $net_name]} {
        fail "pin $name/$pin: $net_name is already driven by [dict get $driven $net_name]"
      }
      dict set driven $net_name $name/$pin
    } elseif {$net_name ne $current} {
      fail "pin $name/$pin: an output can drive only a new eco_* net or keep its own net"
    }
  } elseif {[is_spare_gate $name]} {
    set group [spare_group $name]
    set high [expr {[dict exists $group_highs $group] ? [dict get $group_highs $group] : "-"}]
    if {$net_name ne $high} {
      fail "pin $name/$pin: a spare clock gate opens only on the high tie of its group ($high)"
    }
  } else {
    if {![string match eco_* $net_name]} {
      set net [$block findNet $net_name]
      if {$net eq "NULL"} {
        fail "pin $name/$pin: no net $net_name"
      } elseif {[is_tie_net $net]} {
        fail "pin $name/$pin: $net_name is a tie net"
      } elseif {[net_reaches $net {CLK}]} {
        fail "pin $name/$pin: $net_name is a clock net"
      } elseif {[net_reaches $net {SCE}]} {
        fail "pin $name/$pin: $net_name is a scan enable net"
      }
    }
  }
  if {[string match eco_* $net_name] && $net_name ni $new_nets} {
    lappend new_nets $net_name
  }
}
foreach net_name $new_nets {
  if {![dict exists $driven $net_name]} {
    fail "net $net_name: no listed spare drives it"
  }
}

# moved inputs of base cells
foreach move $moves {
  lassign $move name pin net_name
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    fail "move $name/$pin: no such instance"
    continue
  }
  if {[string match spare_* $name]} {
    fail "move $name/$pin: a spare is connected by pin lines"
    continue
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || ![$iterm isInputSignal]} {
    fail "move $name/$pin: no such input pin on [[$inst getMaster] getName]"
    continue
  }
  if {$pin in [concat $fixed_pins RESET_B]} {
    fail "move $name/$pin: the clock and scan pins and the reset stay connected"
    continue
  }
  if {[dict exists $named_pins $name/$pin]} {
    fail "move $name/$pin: named twice"
    continue
  }
  dict set named_pins $name/$pin 1
  if {![dict exists $driven $net_name]} {
    fail "move $name/$pin: $net_name is not driven by a listed spare"
  }
}

# every spare input leaves its tie
foreach name $spares {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal] && $pin ni $fixed_pins && [is_tie_net [$iterm getNet]] &&
        [lsearch -exact -index 1 [lsearch -all -exact -inline -index 0 $connections $name] $pin] < 0} {
      fail "spare $name: input $pin stays on its tie"
    }
  }
}

# A used spare flop needs its group's clock gate open, so the gate's GATE moves from the low tie to
# the group's high tie. This is a metal-only move, and the clock tree stays as built.
set gate_moves {}
foreach name $spares {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![string match spare_* $name] || ![[$inst getMaster] isSequential] || [is_spare_gate $name]} {
    continue
  }
  set group [spare_group $name]
  if {$group eq "" || ![dict exists $group_highs $group]} {
    fail "spare $name: no spare clock gate and high tie in its group"
    continue
  }
  set gate [dict get $group_gates $group]
  if {[dict exists $named_pins $gate/GATE] || [lsearch -exact -index 0 $gate_moves $gate] >= 0} {
    continue
  }
  lappend gate_moves [list $gate [dict get $group_highs $group] $name]
}

if {$failures} {
  puts "spare_connect: $failures failures in $change_list"
  exit 1
}

# connect
# The spares and ties carry dont_touch, which the database honours when pins are moved, so it is
# cleared for the change and set again after it.
set changed {}
set held {}
foreach name [concat $spares [lmap move $gate_moves {lindex $move 0}]] {
  set inst [$block findInst $name]
  if {[$inst isDoNotTouch]} {
    lappend held $inst
    $inst setDoNotTouch 0
  }
}
proc connect_pin {iterm net_name} {
  global block changed held
  set old [$iterm getNet]
  if {$old ne "NULL" && [$old getName] eq $net_name} {
    return
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
    $net setSigType SIGNAL
  }
  foreach touched [list $old $net] {
    if {$touched ne "NULL" && [$touched isDoNotTouch]} {
      lappend held $touched
      $touched setDoNotTouch 0
    }
  }
  if {$old ne "NULL"} {
    $iterm disconnect
    lappend changed [$old getName]
  }
  $iterm connect $net
  lappend changed $net_name
}
foreach connection $connections {
  lassign $connection name pin net_name
  connect_pin [[$block findInst $name] findITerm $pin] $net_name
}
foreach move $moves {
  lassign $move name pin net_name
  connect_pin [[$block findInst $name] findITerm $pin] $net_name
}
foreach move $gate_moves {
  lassign $move gate net_name flop
  connect_pin [[$block findInst $gate] findITerm GATE] $net_name
  puts "spare_connect: $gate/GATE moved to $net_name for $flop"
}
foreach object $held {
  $object setDoNotTouch 1
}
set changed [lsort -unique $changed]

# nets after the change
foreach net_name $changed {
  set net [$block findNet $net_name]
  set loads [net_loads $net]
  if {$loads > $max_fanout} {
    fail "net $net_name: $loads loads, over the Liberty limit of $max_fanout"
  }
  if {$loads == 0 && ![is_tie_net $net]} {
    fail "net $net_name: no load"
  }
  set high [high_layers $net]
  if {[llength $high]} {
    fail "net $net_name: wired on [join $high {, }], which the change may not touch"
  }
  puts [format "changed net %-40s loads %d" $net_name $loads]
}
puts "spare_connect: [llength $spares] spares, [llength $connections] pins, [llength $moves] moved inputs,\
  [llength $gate_moves] spare clock gates opened, [llength $changed] changed nets, [llength $new_nets] new"
if {$failures} {
  puts "spare_connect: $failures failures after the change"
  exit 1
}
if {$check_only} {
  exit 0
}

write_db $flow_dir/6_1_connect.odb
write_def $flow_dir/6_1_connect.def
set channel [open $flow_dir/6_1_changed_nets.txt w]
puts $channel [join $changed "\n"]
close $channel
