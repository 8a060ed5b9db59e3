# one grade's and mode's hand-off constraints on the hand-off netlist at one corner, as the chip team reads them
source scripts/handoff/kit.tcl

set views $::env(CHECK_VIEWS)
set corner $::env(CHECK_CORNER)
foreach library [kit_liberty $corner] {
  read_liberty $library
}
read_verilog $views/$design.v
link_design $design
read_sdc $views/$::env(CHECK_SDC)
# the generated clocks take their periods from their masters once timing is brought up to date
sta::update_generated_clks
puts "sdc: clocks [join [lmap clock [all_clocks] {format {%s %.4f ns} [get_name $clock] [get_property $clock period]}] {, }]"
