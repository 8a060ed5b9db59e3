source flow/settings.tcl

# the kit's Liberty of one corner: cells, then the SRAMs
proc kit_liberty {corner} {
  global platform_dir sram_dir corner_tags macro_masters
  lassign [dict get $corner_tags $corner] cell_tag macro_tag
  set files [list $platform_dir/lib/sg13g2_stdcell_$cell_tag.lib]
  foreach master $macro_masters {
    lappend files $sram_dir/lib/${master}_$macro_tag.lib
  }
  return $files
}

# the hand-off constraints: lines, and the clock of each port that has a delay
proc read_constraint_lines {path} {
  set channel [open $path]
  set lines [split [read $channel] "\n"]
  close $channel
  return $lines
}

proc port_clocks {lines} {
  set clocks {}
  foreach line $lines {
    if {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].*\[get_ports \{(\S+)\}\]$} $line \
        -> direction clock_name port_name]} {
      dict set clocks $port_name $clock_name
    }
  }
  return $clocks
}

proc worst {values} {
  set best ""
  foreach value $values {
    if {$best eq "" || [lindex $value 0] > [lindex $best 0]} {
      set best $value
    }
  }
  return $best
}

proc ns {seconds} {
  return [format %.4f [sta::time_sta_ui $seconds]]
}
