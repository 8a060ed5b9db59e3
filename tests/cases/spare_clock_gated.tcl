# one spare flop's clock moved onto the clock gate of another group, which the floorplan check must refuse
source flow/settings.tcl
foreach name {CASE_DEF CASE_BAD_DEF CASE_FLOP CASE_GATE} {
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
set gate [$block findInst $::env(CASE_GATE)]
if {$gate eq "NULL" || [[$gate getMaster] getName] ne $spare_clock_gate} {
  error "no spare clock gate $::env(CASE_GATE) in $::env(CASE_DEF)"
}
set clock [$flop findITerm CLK]
$clock disconnect
$clock connect [[$gate findITerm GCLK] getNet]
write_def $::env(CASE_BAD_DEF)
puts "[$flop getName] clocked from [$gate getName]/GCLK"
