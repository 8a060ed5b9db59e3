# The block's own port timing at one corner, from the hand-off netlist, SPEF and functional
# constraints, as the model should give it:
#   input   late data delay from the port + setup - early capture clock latency from the clock
#           port, worst over the registers that capture it, with the constraints' derates
#   output  launch clock latency from the clock port + clock to output + path to the port, worst
#           over the registers that launch it, without derates, since the chip's own derates
#           apply to a model's delay arcs but not to its checks
# Both have ideal edges at the ports and the constraints' output loads.
source scripts/handoff/kit.tcl

set views $::env(CHECK_VIEWS)
set corner $::env(CHECK_CORNER)
foreach library [kit_liberty $corner] {
  read_liberty $library
}
read_verilog $views/$design.v
link_design $design

# The port delays, driving cells and uncertainty are left out, because the model is written without
# them. Clocks, case analysis, loads, derates and exceptions stay.
set lines [read_constraint_lines $views/$::env(CHECK_MODEL_SDC)]
set kept [lsearch -all -inline -not -regexp $lines \
  {^\s*(set_input_delay|set_output_delay|set_driving_cell|set_clock_uncertainty)\s}]
set block_sdc $::env(CHECK_WORK)/block_$corner.sdc
set channel [open $block_sdc w]
puts $channel [join $kept "\n"]
close $channel
read_sdc $block_sdc
read_spef $views/${design}_$corner.spef

# Every input is launched on the master clock at its port, so that each arc counts from the clock
# port's edge as the model's do. An input on the generated AXI clock would start at that clock's
# latency instead.
set port_clocks [port_clocks $lines]
set master [get_clocks $::env(CHECK_CLOCK)]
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
    set_output_delay 0 -clock [get_clocks [dict get $port_clocks [get_full_name $port]]] $port
    lappend outputs $port
  } else {
    puts "output [get_full_name $port] none"
  }
}

# input PORT SETUP ENDPOINT DATA CHECK LATENCY
foreach port $inputs {
  set values {}
  foreach path_end [find_timing_paths -from $port -path_delay max -group_path_count 1 -endpoint_path_count 1] {
    if {[$path_end is_check]} {
      set path [$path_end path]
      set data [expr {[$path arrival] - [[$path start_path] arrival]}]
      set latency [$path_end target_clk_delay]
      set value [expr {$data + [$path_end margin] - $latency}]
      lappend values [list $value [get_full_name [$path_end pin]] [ns $data] [ns [$path_end margin]] [ns $latency]]
    }
  }
  set found [worst $values]
  if {$found eq ""} {
    puts "input [get_full_name $port] none"
  } else {
    puts "input [get_full_name $port] [ns [lindex $found 0]] [join [lrange $found 1 end]]"
  }
}

# output PORT DELAY STARTPOINT
proc launch_time {path} {
  if {![regexp {^\S+ (\S+) \S+ (\S+) ([v^])} [$path tag] -> scene clock_name mark]} {
    return ""
  }
  return [[sta::find_clock $clock_name] time [expr {$mark eq "^" ? "rise" : "fall"}]]
}

set_timing_derate -early 1.0
set_timing_derate -late 1.0

# the model leaves out exceptions to a port, so they are taken off here too
unset_path_exceptions -to [all_outputs]
foreach port $outputs {
  set values {}
  foreach path_end [find_timing_paths -to $port -path_delay max -unconstrained -group_path_count 1 \
      -endpoint_path_count 1] {
    set path [$path_end path]
    set start [$path start_path]
    set edge [launch_time $start]
    if {$edge ne ""} {
      lappend values [list [expr {[$path arrival] - $edge}] [get_full_name [$start pin]]]
    }
  }
  set found [worst $values]
  if {$found eq ""} {
    puts "output [get_full_name $port] none"
  } else {
    puts "output [get_full_name $port] [ns [lindex $found 0]] [lindex $found 1]"
  }
}
