if {![info exists pin_layer]} { set pin_layer Metal2 }
if {![info exists pin_pitch]} { set pin_pitch 5.0 }
if {![info exists pin_west_margin]} { set pin_west_margin 20.0 }
if {![info exists pin_group_gap]} { set pin_group_gap 20.0 }
if {![info exists pin_order_file]} { set pin_order_file pin_order.txt }

# port table, west to east; a bus runs from bit 0 upwards
set pin_groups {
  input_stream {
    clk rst_n in_valid in_sof in_eol in_raw0[11:0] in_raw1[11:0] in_raw2[11:0]
  }
  output_stream {
    out_valid out_sof out_eol out_pixel[15:0]
  }
  axi4_lite {
    rst_axi_n clk_axi_en axi_awaddr[13:0] axi_awprot[2:0] axi_awvalid axi_awready
    axi_wdata[31:0] axi_wstrb[3:0] axi_wvalid axi_wready axi_bresp[1:0] axi_bvalid axi_bready
    axi_araddr[13:0] axi_arprot[2:0] axi_arvalid axi_arready axi_rdata[31:0] axi_rresp[1:0]
    axi_rvalid axi_rready
  }
  scan {
    scan_clk test_mode scan_en scan_in[7:0] scan_out[7:0]
  }
}

set pin_block [ord::get_db_block]
set pin_dbu [$pin_block getDbUnitsPerMicron]

set pin_names {}
set pin_group_of {}
foreach {group ports} $pin_groups {
  foreach port $ports {
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $port -> base high low]} {
      for {set bit $low} {$bit <= $high} {incr bit} {
        lappend pin_names "$base\[$bit\]"
        lappend pin_group_of $group
      }
    } else {
      lappend pin_names $port
      lappend pin_group_of $group
    }
  }
}

# every signal port exactly once
set design_ports {}
foreach bterm [$pin_block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend design_ports [$bterm getName]
  }
}
set missing {}
foreach name $design_ports {
  if {$name ni $pin_names} {
    lappend missing $name
  }
}
set extra {}
foreach name $pin_names {
  if {$name ni $design_ports} {
    lappend extra $name
  }
}
if {[llength $missing] || [llength $extra] || [llength [lsort -unique $pin_names]] != [llength $pin_names]} {
  error "pin order does not match the design: not in the table {$missing}, not in the design {$extra}"
}

# west end of the line buffer bounds the pin row
set pin_limit [[$pin_block getDieArea] xMax]
foreach inst [$pin_block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match "*u_linebuf*" [$inst getName]]} {
    set pin_limit [[$inst getBBox] xMin]
  }
}

# pins sit on the layer's tracks, a whole number of tracks apart
set pin_tracks [$pin_block findTrackGrid [[$pin_block getTech] findLayer $pin_layer]]
set pin_track_x [$pin_tracks getGridX]
set pin_track_origin [expr {[lindex $pin_track_x 0] / double($pin_dbu)}]
set pin_track_step [expr {([lindex $pin_track_x 1] - [lindex $pin_track_x 0]) / double($pin_dbu)}]
proc pin_on_track {x} {
  global pin_track_origin pin_track_step
  return [expr {$pin_track_origin + ceil(($x - $pin_track_origin) / $pin_track_step - 1e-6) * $pin_track_step}]
}
set pin_step [expr {ceil($pin_pitch / $pin_track_step - 1e-6) * $pin_track_step}]
set pin_y [expr {[[$pin_block getDieArea] yMin] / double($pin_dbu)}]
set x [pin_on_track [expr {[[$pin_block getCoreArea] xMin] / double($pin_dbu) + $pin_west_margin}]]
set previous_group ""
set channel [open $pin_order_file w]
puts $channel "# index name group x_um layer edge"
set index 0
foreach name $pin_names group $pin_group_of {
  if {$previous_group ne "" && $group ne $previous_group} {
    set x [pin_on_track [expr {$x + $pin_group_gap}]]
  }
  set previous_group $group
  if {$x * $pin_dbu >= $pin_limit} {
    close $channel
    error "pin $name at $x um lies east of the line buffer ([expr {$pin_limit / double($pin_dbu)}] um)"
  }
  place_pin -pin_name $name -layer $pin_layer -location [list $x $pin_y] -force_to_die_boundary
  puts $channel [format "%d %s %s %.3f %s south" $index $name $group $x $pin_layer]
  set x [expr {$x + $pin_step}]
  incr index
}
close $channel
puts "pin order: $index pins written to $pin_order_file"
