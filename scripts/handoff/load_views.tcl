# the abstract and the three models in the router, beside the kit's views, bound into one wrapper
source scripts/handoff/kit.tcl

set views $::env(CHECK_VIEWS)
read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
  read_lef $sram_dir/lef/$master.lef
}
read_lef $views/$design.lef

set corners $::env(CHECK_CORNERS)
define_corners {*}$corners
foreach corner $corners {
  foreach library [kit_liberty $corner] {
    read_liberty -corner $corner $library
  }
  read_liberty -corner $corner $views/${design}_$corner.lib
}

read_verilog $::env(CHECK_WORK)/wrapper.v
link_design ${design}_wrapper

set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  error "no LEF macro $design"
}
set dbu [[ord::get_db] getDbuPerMicron]
set block_inst [[ord::get_db_block] findInst u_block]
if {$block_inst eq "NULL" || [[$block_inst getMaster] getName] ne $design} {
  error "the wrapper's u_block is not bound to the LEF macro $design"
}

# every signal pin of the macro in each model and on the wrapper's instance, and no more
set signal_pins {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    lappend signal_pins [$mterm getName]
  }
}
set connected 0
foreach iterm [$block_inst getITerms] {
  if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
    incr connected
  }
}
if {$connected != [llength $signal_pins]} {
  error "$connected of the macro's [llength $signal_pins] signal pins are connected in the wrapper"
}
puts [format "router: macro %s %.2f x %.2f um, class %s, %d signal pins, all connected in the wrapper" $design \
  [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}] [$master getType] \
  [llength $signal_pins]]

foreach corner $corners {
  set cell [get_lib_cells -quiet ${design}_$corner/$design]
  if {[llength $cell] != 1} {
    error "no Liberty cell $design in library ${design}_$corner"
  }
  # a bus is listed by its bits, and by its own name as well
  set names [lmap pin [get_lib_pins -of_objects $cell] {get_property $pin name}]
  set lib_pins [lmap name $names {expr {[llength [lsearch -all -glob $names "$name\\\[*"]] ? [continue] : $name}}]
  set only_lef [lmap name $signal_pins {expr {$name in $lib_pins ? [continue] : $name}}]
  set only_lib [lmap name $lib_pins {expr {$name in $signal_pins ? [continue] : $name}}]
  if {[llength $only_lef] || [llength $only_lib]} {
    error "corner $corner: pins only in the LEF: $only_lef; only in the Liberty: $only_lib"
  }
  puts "router: corner $corner, Liberty cell ${design}_$corner/$design has the macro's [llength $lib_pins] pins"
}
