source flow/open.tcl

# slow corner alone, as signed off
set stage [expr {[info exists ::env(OFFSET_STAGE)] ? $::env(OFFSET_STAGE) : "7_final"}]
set timing_corners slow
read_views
if {![file exists $flow_dir/$stage.odb]} {
  puts "FAIL sram clock offset: $flow_dir/$stage.odb is missing"
  exit 1
}
read_db $flow_dir/$stage.odb
# before the tree is built the clocks are ideal, so every macro is clocked with its registers
read_constraints [expr {$stage ni {2_floorplan 3_place}}]
if {[file exists $flow_dir/$stage.spef]} {
  read_spef $flow_dir/$stage.spef
  set parasitics "extracted"
} elseif {$stage in {3_place 4_cts 5_1_groute}} {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
} else {
  puts "FAIL sram clock offset: $flow_dir/$stage.spef is missing"
  exit 1
}

# bad-input case: one macro's clock wire annotated slower, so that its lead falls 0.025 ns under the
# window's low end (0.825 ns in the product, inside the 0.8 to 1.0 ns window of release 1.1)
if {[info exists ::env(OFFSET_CASE_SLOW)]} {
  set case_lead [expr {$sram_clock_advance_min - 0.025}]
  set case_inst [find_macro $::env(OFFSET_CASE_SLOW)]
  set case_pin [cell_pin [get_cells [$case_inst getName]] $sram_clock_pin]
  set case_driver [get_pins -of_objects [get_nets -of_objects $case_pin] -filter "direction == output"]
  set case_wire [expr {[pin_arrival $case_pin] - [pin_arrival $case_driver]}]
  for {set round 0} {$round < 3} {incr round} {
    set case_wire [expr {$case_wire + [sram_advance $case_inst] - $case_lead}]
    set_assigned_delay -net -from $case_driver -to $case_pin $case_wire
  }
  puts [format "case: clock wire of %s annotated at %.3f ns, lead now %.3f ns, aimed at %.3f ns" [$case_inst getName] \
    $case_wire [sram_advance $case_inst] $case_lead]
}

set failures 0
puts [format "%-22s %9s %12s %12s %9s" macro registers "registers ns" "pin ns" "ahead ns"]
foreach inst [macro_instances] {
  set name [$inst getName]
  set registers [sram_registers $inst]
  set clock_pin [cell_pin [get_cells $name] $sram_clock_pin]
  if {[llength $registers] == 0 || $clock_pin eq ""} {
    puts "FAIL $name: no registers or no clock pin found"
    incr failures
    continue
  }
  set register_arrival [mean_arrival $registers]
  set pin_arrival [pin_arrival $clock_pin]
  set ahead [expr {$register_arrival - $pin_arrival}]
  set passed [expr {$ahead >= $sram_clock_advance_min && $ahead <= $sram_clock_advance_max}]
  if {!$passed} {
    incr failures
  }
  puts [format "%-22s %9d %12.3f %12.3f %9.3f %s" $name [llength $registers] $register_arrival $pin_arrival $ahead \
    [expr {$passed ? "pass" : "FAIL"}]]
}
puts [format "sram clock offset at the slow corner, %s parasitics, stage %s: limits %.2f to %.2f ns, %d failed" \
  $parasitics $stage $sram_clock_advance_min $sram_clock_advance_max $failures]
exit [expr {$failures ? 1 : 0}]
