# the test input of the first clock gate of the design by name moved from scan_en to test_mode, which the
# floorplan check must refuse
source flow/settings.tcl
foreach name {CASE_DEF CASE_BAD_DEF} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
  read_lef $sram_dir/lef/$master.lef
}
read_def $::env(CASE_DEF)
set block [ord::get_db_block]

set gate ""
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {[$inst findITerm GCLK] ne "NULL" && [$inst findITerm SCE] ne "NULL"
      && ![regexp {^(spare_|u_clock_divider[./])} [$inst getName]]} {
    set gate $inst
    break
  }
}
if {$gate eq ""} {
  error "no clock gate of the design in $::env(CASE_DEF)"
}
set test_mode [[$block findBTerm test_mode] getNet]
set enable [$gate findITerm SCE]
$enable disconnect
$enable connect $test_mode
write_def $::env(CASE_BAD_DEF)
puts "[$gate getName]/SCE moved to [$test_mode getName]"
