source flow/open.tcl
open_stage 2_floorplan
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer
set_max_fanout $max_fanout [current_design]

# first placement, for the spares and the chains
global_placement -density $place_density -pad_left $place_pad -pad_right $place_pad
source flow/spares.tcl

# the constraints were read before the spares existed; their spare gates are held open as there
set_case_analysis 1 [get_pins spare_*_slgcp_*/GATE]

set scan_step stitch
source flow/scan.tcl

# ports and placement
buffer_ports -inputs -outputs
global_placement -timing_driven -density $place_density -pad_left $place_pad -pad_right $place_pad

# SRAM read registers at the pin edge
# Where the read leaves much slack, timing no longer holds its register at the macro, and global
# placement draws it towards the logic that reads it, with buffers of its own between. A register
# farther than the reach from its A_DOUT pin is put back beside the pin, just beyond the halo, and the
# buffers between are taken out, so that the long wire is driven by the register and not by the macro.
# A pin whose path is not a plain buffer chain to one register is reported and left alone.
proc read_register {net} {
  set buffers {}
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      return {}
    }
    set load [lindex $loads 0]
    set inst [$load getInst]
    if {[[$inst getMaster] isSequential]} {
      return [list $load $buffers]
    }
    if {![regexp {^sg13g2_buf_\d+$} [[$inst getMaster] getName]]} {
      return {}
    }
    lappend buffers $inst
    set net [[$inst findITerm X] getNet]
  }
}

if {$sram_read_reach ne ""} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set halo [expr {round($macro_halo * $dbu)}]
  set read_registers 0
  set read_moves 0
  set read_buffers 0
  set read_farthest 0.0
  set read_untraced {}
  foreach inst [macro_instances] {
    set macro_box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set chain [read_register [$iterm getNet]]
      if {[llength $chain] == 0} {
        lappend read_untraced "[$inst getName]/[[$iterm getMTerm] getName]"
        continue
      }
      lassign $chain load buffers
      set register [$load getInst]
      incr read_registers
      lassign [lrange [$iterm getAvgXY] 1 2] pin_x pin_y
      set box [$register getBBox]
      set distance [expr {(abs(([$box xMin] + [$box xMax]) / 2.0 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2.0 - $pin_y)) / $dbu}]
      set read_farthest [expr {max($read_farthest, $distance)}]
      if {$distance <= $sram_read_reach} {
        continue
      }
      if {[llength $buffers]} {
        $load disconnect
        $load connect [$iterm getNet]
        foreach buffer $buffers {
          set output [[$buffer findITerm X] getNet]
          odb::dbInst_destroy $buffer
          odb::dbNet_destroy $output
          incr read_buffers
        }
      }
      set north [expr {abs($pin_y - [$macro_box yMax]) < abs($pin_y - [$macro_box yMin])}]
      set y [expr {$north ? [$macro_box yMax] + $halo : [$macro_box yMin] - $halo - [$box dy]}]
      $register setLocation [expr {round($pin_x - [$box dx] / 2.0)}] $y
      incr read_moves
    }
  }
  puts [format "sram read registers: %d of %d moved to their pins, %d buffers between taken out, farthest %.1f um before, reach %.1f um" \
    $read_moves $read_registers $read_buffers $read_farthest $sram_read_reach]
  if {[llength $read_untraced]} {
    puts "sram read registers: [llength $read_untraced] A_DOUT pins reach other logic than buffers and one register, left as placed: [lrange $read_untraced 0 4]"
  }
}

estimate_parasitics -placement
repair_design

# clock gates at the centre of their registers, so that the tree puts them ahead of the leaf buffers of
# their own branch; the spare groups' gates stay in their groups
set block [ord::get_db_block]
set gate_moves {}
foreach inst [$block getInsts] {
  set output [$inst findITerm GCLK]
  if {$output eq "NULL" || [$output getNet] eq "NULL" || [$inst getPlacementStatus] in {FIRM LOCKED}} {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  set sinks 0
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set box [[$iterm getInst] getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
      incr sinks
    }
  }
  if {$sinks == 0} {
    continue
  }
  set master [$inst getMaster]
  lassign [$inst getLocation] old_x old_y
  set x [expr {round($sum_x / $sinks - [$master getWidth] / 2.0)}]
  set y [expr {round($sum_y / $sinks - [$master getHeight] / 2.0)}]
  $inst setLocation $x $y
  lappend gate_moves [expr {(abs($x - $old_x) + abs($y - $old_y)) / double([$block getDbUnitsPerMicron])}]
}
if {[llength $gate_moves]} {
  puts [format "clock gates: %d moved to their registers' centre, %.1f um on average, at most %.1f um" \
    [llength $gate_moves] [expr {[tcl::mathop::+ {*}$gate_moves] / [llength $gate_moves]}] \
    [tcl::mathfunc::max {*}$gate_moves]]
}

set_placement_padding -global -left $place_pad -right $place_pad
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# gates of the CI flow: constraints as signed off, and every supply pin on its net
file mkdir $flow_dir/reports
set_case_analysis 0 [get_ports scan_en]
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops > $flow_dir/reports/3_place_check_setup.rpt
unset_case_analysis [get_ports scan_en]

if {[file size $flow_dir/reports/3_place_check_setup.rpt] > 0} {
  error "constraints leave gaps, see $flow_dir/reports/3_place_check_setup.rpt"
}
check_supply_pins

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
save_stage 3_place
write_verilog $flow_dir/3_place.v
