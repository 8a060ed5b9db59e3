set block [ord::get_db_block]
set db [ord::get_db]

proc net_of {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || $iterm eq ""} {
    return "NULL"
  }
  return [$iterm getNet]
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
  if {$near ne ""} {
    lassign [$near getLocation] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  return $inst
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [new_net $name]
    $bterm connect $net
  }
  return $net
}

if {$scan_step eq "swap"} {
  # flop swap
  set enable_net [port_net scan_en]
  set swapped 0
  set inverted 0
  foreach inst [$block getInsts] {
    set old_master [[$inst getMaster] getName]
    if {![dict exists $scan_flop_map $old_master]} {
      continue
    }
    set name [$inst getName]
    set location [$inst getLocation]
    set pins {}
    foreach pin {D CLK RESET_B Q Q_N} {
      set net [net_of $inst $pin]
      if {$net ne "NULL"} {
        dict set pins $pin $net
      }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [$db findMaster [dict get $scan_flop_map $old_master]] $name]
    dict for {pin net} $pins {
      if {$pin ne "Q_N"} {
        [$flop findITerm $pin] connect $net
      }
    }
    [$flop findITerm SCE] connect $enable_net

    # an inverted output is rebuilt from Q, since the scan flop has none
    if {[dict exists $pins Q_N]} {
      if {![dict exists $pins Q]} {
        set q_net [new_net ${name}_q]
        [$flop findITerm Q] connect $q_net
        dict set pins Q $q_net
      }
      set inverter [new_inst sg13g2_inv_1 ${name}_qn ""]
      [$inverter findITerm A] connect [dict get $pins Q]
      [$inverter findITerm Y] connect [dict get $pins Q_N]
      incr inverted
    }
    incr swapped
  }
  set plain 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && [lsearch $scan_flop_masters [$master getName]] < 0
        && ![string match *gcp* [$master getName]]} {
      puts "no scan twin for [$inst getName] ([$master getName])"
      incr plain
    }
  }
  if {$plain} {
    error "$plain flops have no scan twin"
  }
  puts "scan swap: $swapped flops, $inverted inverted outputs rebuilt"
}

if {$scan_step eq "stitch"} {
  # chains by location
  set flops {}
  foreach inst [$block getInsts] {
    if {[lsearch $scan_flop_masters [[$inst getMaster] getName]] >= 0} {
      lassign [$inst getLocation] x y
      lappend flops [list $inst $x $y]
    }
  }
  set total [llength $flops]
  if {$total < $scan_chain_count} {
    error "only $total scan flops for $scan_chain_count chains"
  }
  set flops [lsort -integer -index 1 $flops]

  set first 0
  for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set last [expr {($chain + 1) * $total / $scan_chain_count}]
    set stripe [lrange $flops $first [expr {$last - 1}]]
    set first $last

    # up the west half of the stripe and back down the east half, so both ends lie near the south pins
    set half [expr {[llength $stripe] / 2}]
    set order [concat \
      [lsort -integer -index 2 [lrange $stripe 0 [expr {$half - 1}]]] \
      [lsort -integer -decreasing -index 2 [lrange $stripe $half end]]]
    set order [lmap item $order {lindex $item 0}]

    set end [expr {[llength $order] - 1}]
    while {$end > 0} {
      set excluded 0
      foreach pattern $scan_end_excluded {
        if {[string match $pattern [[lindex $order $end] getName]]} {
          set excluded 1
        }
      }
      if {!$excluded} {
        break
      }
      incr end -1
    }
    if {$end != [llength $order] - 1} {
      set tail [lindex $order $end]
      set order [concat [lreplace $order $end $end] [list $tail]]
    }

    set previous [port_net "scan_in\[$chain\]"]
    foreach flop $order {
      set scd [$flop findITerm SCD]
      if {[$scd getNet] ne "NULL"} {
        $scd disconnect
      }
      $scd connect $previous
      set previous [net_of $flop Q]
      if {$previous eq "NULL"} {
        set previous [new_net [$flop getName]_q]
        [$flop findITerm Q] connect $previous
      }
    }

    # the RTL ties the scan outputs low until now
    set out_net [port_net "scan_out\[$chain\]"]
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        $iterm disconnect
        set used 0
        foreach other [$driver getITerms] {
          if {[$other getNet] ne "NULL" && ![[$other getNet] isSpecial]} {
            incr used
          }
        }
        if {[string match *tie* [[$driver getMaster] getName]] && $used == 0} {
          odb::dbInst_destroy $driver
        }
      }
    }
    set buffer [new_inst sg13g2_buf_2 scan_out_buffer_$chain [lindex $order end]]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $out_net
    puts "scan chain $chain: [llength $order] flops, ends on [[lindex $order end] getName]"
  }
}
