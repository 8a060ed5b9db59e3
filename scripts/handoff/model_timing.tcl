# The same port timing as a chip reads it from the block's model at one corner: the model alone in
# a wrapper, with ideal edges at the ports and the loads of the hand-off constraints. Lines as in
# block_timing.tcl.
source scripts/handoff/kit.tcl

set views $::env(CHECK_VIEWS)
set corner $::env(CHECK_CORNER)
foreach library [kit_liberty $corner] {
  read_liberty $library
}
read_liberty $views/${design}_$corner.lib
read_verilog $::env(CHECK_WORK)/wrapper.v
link_design ${design}_wrapper

set lines [read_constraint_lines $views/$::env(CHECK_MODEL_SDC)]
foreach line $lines {
  if {[regexp {^set_load -pin_load (\S+) \[get_ports \{(\S+)\}\]$} $line -> load port_name]} {
    set_load -pin_load $load [get_ports $port_name]
  }
}

# the model gives the delay of its clock tree as arcs on the clock pin, which count only on a
# propagated clock
create_clock -name $::env(CHECK_CLOCK) -period 10.0 [get_ports $::env(CHECK_CLOCK)]
set master [get_clocks $::env(CHECK_CLOCK)]
set_propagated_clock $master

set port_clocks [port_clocks $lines]
set inputs {}
foreach port [all_inputs] {
  if {[dict exists $port_clocks [get_full_name $port]]} {
    set_input_delay 0 -clock $master $port
    lappend inputs $port
  } else {
    puts "input [get_full_name $port] none"
  }
}
set outputs {}
foreach port [all_outputs] {
  if {[dict exists $port_clocks [get_full_name $port]]} {
    set_output_delay 0 -clock $master $port
    lappend outputs $port
  } else {
    puts "output [get_full_name $port] none"
  }
}

foreach port $inputs {
  set values {}
  foreach path_end [find_timing_paths -from $port -path_delay max -group_path_count 1 -endpoint_path_count 1] {
    if {[$path_end is_check]} {
      set path [$path_end path]
      set value [expr {[$path arrival] - [[$path start_path] arrival] + [$path_end margin] \
        - [$path_end target_clk_delay]}]
      lappend values [list $value [get_full_name [$path_end pin]]]
    }
  }
  set found [worst $values]
  if {$found eq ""} {
    puts "input [get_full_name $port] none"
  } else {
    puts "input [get_full_name $port] [ns [lindex $found 0]] [lindex $found 1]"
  }
}

foreach port $outputs {
  set values {}
  foreach path_end [find_timing_paths -to $port -path_delay max -unconstrained -group_path_count 1 \
      -endpoint_path_count 1] {
    set path [$path_end path]
    lappend values [list [$path arrival] [get_full_name [[$path start_path] pin]]]
  }
  set found [worst $values]
  if {$found eq ""} {
    puts "output [get_full_name $port] none"
  } else {
    puts "output [get_full_name $port] [ns [lindex $found 0]] [lindex $found 1]"
  }
}
