source flow/open.tcl

set timing_corners slow
read_views
read_db $flow_dir/7_final.odb
set block [ord::get_db_block]
set chain_file $::env(SCAN_CHAIN_FILE)
set chain_report [expr {[info exists ::env(SCAN_CHAIN_REPORT)] ? $::env(SCAN_CHAIN_REPORT) \
  : "$flow_dir/logs/3_place.log"}]

proc plain {name} {
  return [string map {\\ ""} $name]
}

# buffers and inverters, which the chains may pass through
set master_kinds {}
proc master_kind {master} {
  global master_kinds scan_flop_masters
  set name [$master getName]
  if {![dict exists $master_kinds $name]} {
    set kind other
    if {[lsearch $scan_flop_masters $name] >= 0} {
      set kind scan_flop
    } elseif {![$master isBlock]} {
      set cell [get_lib_cells -quiet */$name]
      if {[llength $cell] && [get_property $cell is_buffer]} {
        set kind buffer
      } elseif {[llength $cell] && [get_property $cell is_inverter]} {
        set kind inverter
      }
    }
    dict set master_kinds $name $kind
  }
  return [dict get $master_kinds $name]
}

# the scan data pins and scan outputs that a net reaches through buffers and inverters, with their polarity
proc scan_loads {net} {
  set found {}
  set seen {}
  set queue [list [list $net 0]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net inverted
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out\[*\]} [$bterm getName]]} {
        lappend found [list port [$bterm getName] $inverted]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set kind [master_kind [$inst getMaster]]
      if {$kind eq "scan_flop" && [[$iterm getMTerm] getName] eq "SCD"} {
        lappend found [list flop $inst $inverted]
      } elseif {$kind eq "buffer" || $kind eq "inverter"} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [list [$output getNet] [expr {$kind eq "inverter" ? !$inverted : $inverted}]]
          }
        }
      }
    }
  }
  return $found
}

# chain lines that the flow printed when it stitched them
set reported {}
set channel [open $chain_report]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^scan chain (\d+): (\d+) flops, ends on (\S+)\s*$} $line -> chain length last]} {
    dict set reported $chain [list $length [plain $last]]
  }
}
close $channel

set faults {}
set scan_inputs [lsort -dictionary [lmap bterm [$block getBTerms] {
  expr {[string match {scan_in\[*\]} [$bterm getName]] ? [$bterm getName] : [continue]}
}]]
if {[llength $scan_inputs] != $scan_chain_count} {
  lappend faults "[llength $scan_inputs] scan inputs, the flow builds $scan_chain_count chains"
}
if {[dict size $reported] != $scan_chain_count} {
  lappend faults "[dict size $reported] chains in $chain_report, the flow builds $scan_chain_count"
}

# walk each chain from its scan input
set on_chain {}
set lines {}
foreach scan_in $scan_inputs {
  regexp {\[(\d+)\]} $scan_in -> chain
  set net [[$block findBTerm $scan_in] getNet]
  set order {}
  set scan_out ""
  while {$net ne "NULL"} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      set names [lmap load $loads {
        expr {[lindex $load 0] eq "port" ? [lindex $load 1] : [plain [[lindex $load 1] getName]]}
      }]
      lappend faults "chain $chain: net [plain [$net getName]] reaches [llength $loads] scan loads ($names)"
      break
    }
    lassign [lindex $loads 0] kind target inverted
    if {$kind eq "port"} {
      set scan_out $target
      break
    }
    set name [plain [$target getName]]
    if {[dict exists $on_chain $name]} {
      lappend faults "chain $chain: $name is already on chain [dict get $on_chain $name]"
      break
    }
    dict set on_chain $name $chain
    lappend order [list $name $inverted]
    set net [[$target findITerm Q] getNet]
  }

  if {$scan_out ne "scan_out\[$chain\]"} {
    lappend faults "chain $chain: ends on [expr {$scan_out eq "" ? "no port" : $scan_out}], not scan_out\[$chain\]"
  }
  if {[dict exists $reported $chain]} {
    lassign [dict get $reported $chain] length last
    if {$length != [llength $order]} {
      lappend faults "chain $chain: [llength $order] flops traced, the flow stitched $length"
    }
    if {[llength $order] && $last ne [lindex $order end 0]} {
      lappend faults "chain $chain: ends on [lindex $order end 0], the flow stitched it to end on $last"
    }
  } else {
    lappend faults "chain $chain: not among the flow's chains"
  }
  set inversions [llength [lsearch -all -index 1 $order 1]]
  puts "scan chain $chain: $scan_in to $scan_out, [llength $order] flops, $inversions inverted"
  set position 0
  foreach item $order {
    lappend lines [join [list $chain $position [lindex $item 0] $scan_in $scan_out [lindex $item 1]] "\t"]
    incr position
  }
}

# every scan flop lies on exactly one chain
set flops 0
foreach inst [$block getInsts] {
  if {[master_kind [$inst getMaster]] eq "scan_flop"} {
    incr flops
    if {![dict exists $on_chain [plain [$inst getName]]]} {
      lappend faults "scan flop [plain [$inst getName]] is on no chain"
    }
  }
}
puts "scan chains: [dict size $on_chain] of $flops scan flops on [llength $scan_inputs] chains"

set channel [open $chain_file w]
puts $channel [join {chain position instance scan_in scan_out inverted} "\t"]
puts $channel [join $lines "\n"]
close $channel

foreach fault [lrange $faults 0 19] {
  puts "scan chains: FAIL $fault"
}
if {[llength $faults]} {
  error "scan chains: [llength $faults] faults"
}
puts "scan chains: PASS"
