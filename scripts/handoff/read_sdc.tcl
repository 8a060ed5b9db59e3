# one mode's hand-off constraints on the hand-off netlist at one corner, as the chip team reads them
source scripts/handoff/kit.tcl

set views $::env(CHECK_VIEWS)
set corner $::env(CHECK_CORNER)
foreach library [kit_liberty $corner] {
  read_liberty $library
}
read_verilog $views/$design.v
link_design $design
read_sdc $views/${design}_$::env(CHECK_MODE).sdc
puts "sdc: clocks [join [lmap clock [all_clocks] {get_name $clock}] {, }]"
