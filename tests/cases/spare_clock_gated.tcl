# one spare flop's clock moved onto the branch of a clock gate, which the floorplan check must refuse
source flow/settings.tcl
foreach name {CASE_DEF CASE_BAD_DEF CASE_FLOP} {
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

set flop [$block findInst $::env(CASE_FLOP)]
if {$flop eq "NULL"} {
  error "no flop $::env(CASE_FLOP) in $::env(CASE_DEF)"
}
set gate ""
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  set output [$inst findITerm GCLK]
  if {$output ne "NULL" && [$output getNet] ne "NULL" && ![regexp {^u_clock_divider[./]} [$inst getName]]} {
    set gate $inst
    break
  }
}
if {$gate eq ""} {
  error "no clock gate with a branch in $::env(CASE_DEF)"
}
set clock [$flop findITerm CLK]
$clock disconnect
$clock connect [[$gate findITerm GCLK] getNet]
write_def $::env(CASE_BAD_DEF)
puts "[$flop getName] clocked from [$gate getName]/GCLK"
